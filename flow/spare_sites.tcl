# ==============================================================================
# spare_sites.tcl : free sites for spare groups
# ==============================================================================
# Sourced by spares.tcl and spare_keepouts.tcl.

set spare_cells {
  nand2_0 NAND2xp33_ASAP7_75t_L  nand2_1 NAND2xp33_ASAP7_75t_L
  nor2_0  NOR2xp33_ASAP7_75t_L   nor2_1  NOR2xp33_ASAP7_75t_L
  inv_0   INVxp33_ASAP7_75t_L    inv_1   INVxp33_ASAP7_75t_L
  aoi22   AOI22xp33_ASAP7_75t_L  oai21   OAI21xp33_ASAP7_75t_L
  xor2    XOR2xp5_ASAP7_75t_L    buf     BUFx2_ASAP7_75t_L
  flop    SDFHx1_ASAP7_75t_L     tielo   TIELOx1_ASAP7_75t_L
}

proc spare_edges {inst} {
  set box [$inst getBBox]
  set unit [expr {double([$::block getDbUnitsPerMicron])}]
  list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]
}

proc spare_box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, $ax0 - $bx1, $bx0 - $ax1) + max(0.0, $ay0 - $by1, $by0 - $ay1)}
}

# ------------------------------------------------------------------------------
# Guarded cells
# ------------------------------------------------------------------------------
# The handshake is what the cones from the request inputs and to req_ready
# share; the credit counters keep their registers and the gates within
# eight cells of their D pins. The result is their boxes in um.
proc spare_guarded_boxes {} {
  set block [ord::get_db_block]
  set guarded [dict create]
  set reached [dict create]
  foreach cell [get_fanout -from [get_ports {req_valid[*] req_page[0] req_page[36] req_page[72] req_page[108]}] \
                  -only_cells -flat] {
    dict set reached [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [get_ports {req_ready[*]}] -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name ne "" && [dict exists $reached $name]} { dict set guarded $name 1 }
  }
  set counters [get_cells -quiet {u_req_port_*.credit_base*}]
  if {![llength $counters]} { error "spare_sites.tcl: no credit counter registers found" }
  foreach cell $counters { dict set guarded [get_full_name $cell] 1 }
  if {!$::spare_guard_reset} {
    foreach name [spare_credit_fanin [lmap cell $counters { $block findInst [get_full_name $cell] }] 8] {
      dict set guarded $name 1
    }
  } else {
    foreach cell [get_fanin -to [get_pins -of_objects $counters -filter "direction == input && name == D"] \
                    -only_cells -flat -levels 8] {
      set name [get_full_name $cell]
      if {$name eq ""} continue
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} { dict set guarded $name 1 }
    }
  }
  set boxes {}
  dict for {name flag} $guarded {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match spare_* $name]} { lappend boxes [spare_edges $inst] }
  }
  return $boxes
}

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }
proc dbu {value} { expr {int(round($value * [$::block getDbUnitsPerMicron]))} }

# ------------------------------------------------------------------------------
# Barred bins
# ------------------------------------------------------------------------------
# A 1 um map marks the strip and what the caller bars, macros with their halo
# are kept as boxes, and occupied spans are kept by row. spare_sites_map
# builds the maps, or builds them again.
proc bar_box {x0 y0 x1 y1} {
  for {set x [expr {max(0, int(floor($x0)))}]} {$x <= min($::bins_x - 1, int(floor($x1)))} {incr x} {
    for {set y [expr {max(0, int(floor($y0)))}]} {$y <= min($::bins_y - 1, int(floor($y1)))} {incr y} {
      set ::barred($x,$y) 1
    }
  }
}

proc is_barred {x0 y0 x1 y1} {
  for {set x [expr {int(floor($x0))}]} {$x <= int(floor($x1))} {incr x} {
    for {set y [expr {int(floor($y0))}]} {$y <= int(floor($y1))} {incr y} {
      if {[info exists ::barred($x,$y)]} { return 1 }
    }
  }
  return 0
}

proc occupy {y x0 x1} {
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    lappend ::occupied($y,$bin) [list $x0 $x1]
  }
}

proc release {y x0 x1} {
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    set ::occupied($y,$bin) [lsearch -all -inline -not -exact $::occupied($y,$bin) [list $x0 $x1]]
  }
}

proc spare_sites_map {} {
  uplevel #0 {
    array unset barred
    array unset occupied
    array unset guard_bins
    set die [$block getDieArea]
    set bins_x [expr {int(ceil([um [$die xMax]])) + 1}]
    set bins_y [expr {int(ceil([um [$die yMax]])) + 1}]

    bar_box 0 0 [um [$die xMax]] [expr {$strip_top + 0.5}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set halo [dbu $macro_halo]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    # Occupied spans of every placed cell but the spares named in
    # spare_sites_free are kept by row in 10 um bins.
    set bin_width [dbu 10.0]
    set row_segments [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
      set row_height [expr {[$box yMax] - [$box yMin]}]
    }
    set row_bottom [tcl::mathfunc::min {*}[dict keys $row_segments]]

    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      occupy [$box yMin] [$box xMin] [$box xMax]
    }
    if {![info exists spare_sites_free]} { set spare_sites_free {} }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [lsearch -exact $spare_sites_free [$inst getName]] >= 0} continue
      set box [$inst getBBox]
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { occupy $y [$box xMin] [$box xMax] }
    }
  }
}
spare_sites_map

set walker_edge [dbu $walker_right]
proc site_free {y x0 x1} {
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    if {![info exists ::occupied($y,$bin)]} continue
    foreach span $::occupied($y,$bin) {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} { return 0 }
    }
  }
  set y1 [expr {$y + $::row_height}]
  if {$x0 < $::walker_edge && $x1 > $::walker_edge} { return 0 }
  foreach box $::macro_boxes {
    if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y} { return 0 }
  }
  if {[is_barred [um $x0] [um $y] [um $x1] [um [expr {$y1 - 1}]]]} { return 0 }
  return [expr {![near_guarded [list [um $x0] [um $y] [um $x1] [um $y1]]]}]
}

# Guarded cells keep spares out to the keep-out distance, measured between
# boxes as the spare check measures it. Boxes are kept in 10 um bins.
proc spare_guard {boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {int($x0 / 10)}]} {$i <= int($x1 / 10)} {incr i} {
      for {set j [expr {int($y0 / 10)}]} {$j <= int($y1 / 10)} {incr j} { lappend ::guard_bins($i,$j) $box }
    }
  }
}
proc near_guarded {box} {
  lassign $box x0 y0 x1 y1
  set reach [expr {int(ceil($::spare_keepout / 10.0))}]
  for {set i [expr {int($x0 / 10) - $reach}]} {$i <= int($x1 / 10) + $reach} {incr i} {
    for {set j [expr {int($y0 / 10) - $reach}]} {$j <= int($y1 / 10) + $reach} {incr j} {
      if {![info exists ::guard_bins($i,$j)]} continue
      foreach other $::guard_bins($i,$j) {
        if {[spare_box_distance $box $other] < $::spare_keepout} { return 1 }
      }
    }
  }
  return 0
}

# The nearest free place for a master to a target, row by row within a radius
proc free_place {master tx ty radius {x_low ""} {x_high ""}} {
  set width [$master getWidth]
  set reach [dbu $radius]
  set best {}
  set best_cost $reach
  set first [expr {$::row_bottom + max(0, ($ty - $reach - $::row_bottom) / $::row_height) * $::row_height}]
  for {set y $first} {$y <= $ty + $reach} {incr y $::row_height} {
    if {![dict exists $::row_segments $y]} continue
    set dy [expr {abs($y + $::row_height / 2 - $ty)}]
    if {$dy >= $best_cost} continue
    foreach segment [dict get $::row_segments $y] {
      lassign $segment x_min x_max orient site
      set x [expr {$x_min + (($tx - $width / 2 - $x_min) / $site) * $site}]
      for {set step 0} {$step < 2 * $reach / $site} {incr step} {
        set cx [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        set cost [expr {$dy + abs($cx + $width / 2 - $tx)}]
        if {$cost >= $best_cost} continue
        if {$cx < $x_min || $cx + $width > $x_max} continue
        if {$x_low ne "" && ($cx < $x_low || $cx + $width > $x_high)} continue
        if {[site_free $y $cx [expr {$cx + $width}]]} {
          set best [list $cx $y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
proc place_group {x y radius {x_low ""} {x_high ""}} {
  set placed {}
  foreach {suffix master_name} $::spare_cells {
    set master [$::db findMaster $master_name]
    set place [free_place $master [dbu $x] [dbu $y] $radius $x_low $x_high]
    if {![llength $place]} {
      unplace_group $placed
      return {}
    }
    lappend placed $suffix $master $place
    occupy [lindex $place 1] [lindex $place 0] [expr {[lindex $place 0] + [$master getWidth]}]
  }
  return $placed
}

proc unplace_group {placed} {
  foreach {suffix master place} $placed {
    release [lindex $place 1] [lindex $place 0] [expr {[lindex $place 0] + [$master getWidth]}]
  }
}

proc group_centre_y {placed} {
  set ys [lmap {suffix master place} $placed { lindex $place 1 }]
  um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] + $::row_height) / 2}]
}

# ------------------------------------------------------------------------------
# Way channels
# ------------------------------------------------------------------------------
# Stacked slices whose channels meet form one stretch, which takes groups no
# more than 30 um apart and from either end.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channels {}
foreach left $macros {
  if {![regexp {u_(tag|data)_way_} [$left getName]]} continue
  set lb [$left getBBox]
  foreach right $macros {
    set rb [$right getBBox]
    set gap [um [expr {[$rb xMin] - [$lb xMax]}]]
    if {abs($gap - $channel_width) > 0.5 || [$rb yMin] >= [$lb yMax] || [$rb yMax] <= [$lb yMin]} continue
    lappend channels [list [um [$lb xMax]] [um [$rb xMin]] [um [expr {max([$lb yMin], [$rb yMin])}]] \
                           [um [expr {min([$lb yMax], [$rb yMax])}]]]
  }
}
set channels [lsort -real -index 0 [lsort -real -index 2 $channels]]
set stretches {}
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set last [lindex $stretches end]
  if {[llength $last] && abs([lindex $last 0] - $x0) < 0.01 && $y0 - [lindex $last 3] < 2.0} {
    lset stretches end 3 $y1
  } else {
    lappend stretches $channel
  }
}

# ------------------------------------------------------------------------------
# Hold rows
# ------------------------------------------------------------------------------
# Buffers and delay cells in series behind each SRAM input but the clock, by
# name
proc spare_macro_hold_cells {} {
  set cells [dict create]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach terminal [$macro getITerms] {
      if {![$terminal isInputSignal] || [[$terminal getMTerm] getSigType] eq "CLOCK"} continue
      set net [$terminal getNet]
      while {$net ne "NULL"} {
        set source ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set source [$other getInst] }
        }
        if {$source eq "" || ![regexp {^(HB\d+xp67|BUF)} [[$source getMaster] getName]]} break
        dict set cells [$source getName] $source
        set net [[$source findITerm A] getNet]
      }
    }
  }
  return $cells
}

# A channel row with one of them is taken across the channel's width.
proc spare_occupy_hold_rows {cells} {
  dict for {name cell} $cells {
    lassign [spare_edges $cell] x0 y0 x1 y1
    foreach stretch $::stretches {
      lassign $stretch sx0 sx1 sy0 sy1
      if {($x0 + $x1) / 2 > $sx0 && ($x0 + $x1) / 2 < $sx1 && $y0 >= $sy0 && $y0 < $sy1} {
        occupy [lindex [$cell getLocation] 1] [dbu $sx0] [dbu $sx1]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Channel rows
# ------------------------------------------------------------------------------
# Places of the groups along a stretch: evenly, 8 um inside the pitch, since
# channels filled up where two stacked slices meet and pushed a group 15 um
# off its place (1.25 GHz grade).
proc spare_channel_targets {stretch} {
  lassign $stretch x0 x1 y0 y1
  set count [expr {int(ceil(($y1 - $y0) / ($::spare_channel_pitch - 8.0)))}]
  set targets {}
  for {set index 0} {$index < $count} {incr index} {
    lappend targets [expr {$y0 + ($index + 0.5) * ($y1 - $y0) / $count}]
  }
  return $targets
}

# A blockage over the free sites of a row between two x, since the placer's
# check refuses a fixed cell under one
proc block_row_gaps {y x_low x_high} {
  set spans {}
  for {set bin [expr {$x_low / $::bin_width}]} {$bin <= $x_high / $::bin_width} {incr bin} {
    if {[info exists ::occupied($y,$bin)]} { lappend spans {*}$::occupied($y,$bin) }
  }
  set x $x_low
  foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
    lassign $span x0 x1
    if {$x1 <= $x_low || $x0 >= $x_high} continue
    if {$x0 > $x} { odb::dbBlockage_create $::block $x $y $x0 [expr {$y + $::row_height}] }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $x_high} { odb::dbBlockage_create $::block $x $y $x_high [expr {$y + $::row_height}] }
}
