# ==============================================================================
# eco2.tcl : spare cell groups on a routed 1.1 database
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]
load_design [flow_env ECO_BASE_DB]
constrain_behind_tree
foreach corner {slow fast} { read_spef -corner $corner [flow_env ECO_BASE_SPEF] }
set block [ord::get_db_block]
set db [ord::get_db]
set revision [flow_env ECO_REVISION]
set recovery_wanted [expr {$revision eq "b"}]
set released [dict create]
foreach inst [$block getInsts] { dict set released [$inst getName] 1 }
set touched_nets {}
set stub_nets {}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Spare group
# ------------------------------------------------------------------------------
set grid_pitch      20.0
set channel_spacing 30.0
set keepout_reach   10.0
set group_cells {
  nand2_0 NAND2xp33_ASAP7_75t_L  nand2_1 NAND2xp33_ASAP7_75t_L
  nor2_0  NOR2xp33_ASAP7_75t_L   nor2_1  NOR2xp33_ASAP7_75t_L
  inv_0   INVxp33_ASAP7_75t_L    inv_1   INVxp33_ASAP7_75t_L
  aoi22   AOI22xp33_ASAP7_75t_L  oai21   OAI21xp33_ASAP7_75t_L
  xor2    XOR2xp5_ASAP7_75t_L    buf     BUFx2_ASAP7_75t_L
  flop    SDFHx1_ASAP7_75t_L     tielo   TIELOx1_ASAP7_75t_L
}

# Timing names carry no escapes; database names escape their brackets.
proc plain {name} { string map {\\ {}} $name }

proc um {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }
proc dbu {value} { expr {int(round($value * [$::block getDbUnitsPerMicron]))} }

proc driver {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} { return $terminal }
  }
  return NULL
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco2.tcl: [$inst getName]/$pin is not connected" }
  return $net
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Root of a clock net through buffers: the clock port or the cell that gates it
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set source [driver $net]
    if {$source eq "NULL"} { return "undriven [$net getName]" }
    set inst [$source getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "cell [$inst getName]" }
    set net [pin_net $inst A]
  }
}

# ------------------------------------------------------------------------------
# Cells to stay away from
# ------------------------------------------------------------------------------
# The request handshake is every cell on a path from req_valid or req_page[0]
# to req_ready; the credit counters are their registers and the gates of
# their next state. The drain paths start at the write queues' ready registers.
proc cell_names {cells} {
  set names [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} { dict set names $name 1 }
  }
  return $names
}
set handshake_from [get_fanout -from [get_ports {req_valid[*] req_page[0]}] -only_cells -flat]
set handshake_to   [get_fanin -to [get_ports {req_ready[*]}] -only_cells -flat]
set handshake [dict create]
set reaches_ready [cell_names $handshake_to]
foreach cell $handshake_from {
  if {[dict exists $reaches_ready [get_full_name $cell]]} { dict set handshake [get_full_name $cell] 1 }
}
set credit_flops [get_cells {u_req_port_*.credit_base*}]
if {[llength $credit_flops] == 0} { error "eco2.tcl: no credit counter registers found" }
set instance_of [dict create]
foreach inst [$block getInsts] { dict set instance_of [plain [$inst getName]] $inst }
# The counters' adders and selects lie within eight cells of their next
# state; the cone beyond belongs to the response ports and lookup pipes.
# One repair buffer nine cells back stands beside a lookup pipe's miss
# register in a way channel, and its reach would leave a 41 um gap there.
set credit_levels 8
set credit [cell_names $credit_flops]
foreach cell [get_fanin -to [get_pins -of_objects $credit_flops -filter "direction == input && name == D"] -only_cells -flat -levels $credit_levels] {
  set name [get_full_name $cell]
  if {$name eq ""} continue
  if {![[[dict get $instance_of $name] getMaster] isSequential]} { dict set credit $name 1 }
}
set write_queue [get_cells {g_rsp[*].u_rsp_port.wq_ready*}]
if {[llength $write_queue] == 0} { error "eco2.tcl: no write queue ready registers found" }
set drain [cell_names [get_fanout -from [get_pins -of_objects $write_queue -filter "direction == output"] -only_cells -flat]]
set keepout_cells [dict merge $handshake $credit]
puts "eco2.tcl: [dict size $handshake] handshake cells, [dict size $credit] credit counter cells, [dict size $drain] drain path cells"

# Hold buffers on macro inputs: the buffers and delay cells behind each SRAM
# input pin
set macro_hold [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach terminal [$inst getITerms] {
    if {![$terminal isInputSignal] || [$terminal getNet] eq "NULL"} continue
    set net [$terminal getNet]
    while 1 {
      set source [driver $net]
      if {$source eq "NULL"} break
      set cell [$source getInst]
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
      dict set macro_hold [plain [$cell getName]] 1
      set net [pin_net $cell A]
    }
  }
}
puts "eco2.tcl: [dict size $macro_hold] hold buffers on macro inputs"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Fill goes, and fill.tcl places it again once the spares are routed.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco2.tcl: $removed fill and decap cells removed"

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Macros with their halo bar their boxes; a map of 1 um bins marks the strip
# and the reach of every handshake and credit counter cell.
set macro_boxes {}
set die [$block getDieArea]
set bins_x [expr {int(ceil([um [$die xMax]])) + 1}]
set bins_y [expr {int(ceil([um [$die yMax]])) + 1}]
proc bar_box {x0 y0 x1 y1 kind} {
  for {set x [expr {max(0, int(floor($x0)))}]} {$x <= min($::bins_x - 1, int(floor($x1)))} {incr x} {
    for {set y [expr {max(0, int(floor($y0)))}]} {$y <= min($::bins_y - 1, int(floor($y1)))} {incr y} {
      if {![info exists ::barred($x,$y)]} { set ::barred($x,$y) $kind }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $macro_halo]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[dict exists $keepout_cells $name]} {
    bar_box [expr {[um [$box xMin]] - $keepout_reach}] [expr {[um [$box yMin]] - $keepout_reach}] \
            [expr {[um [$box xMax]] + $keepout_reach}] [expr {[um [$box yMax]] + $keepout_reach}] keepout
  }
}
bar_box 0 0 [um [$die xMax]] [expr {$strip_top + 0.5}] strip

proc is_barred {x0 y0 x1 y1} {
  for {set x [expr {int(floor($x0))}]} {$x <= int(floor($x1))} {incr x} {
    for {set y [expr {int(floor($y0))}]} {$y <= int(floor($y1))} {incr y} {
      if {[info exists ::barred($x,$y)]} { return 1 }
    }
  }
  return 0
}

# Occupied sites of each row, kept in 10 um bins, and the rows that hold a
# macro-input hold buffer, which no spare may share within 8 um of it
set bin_width [dbu 10.0]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $row_segments]]

proc occupy {y x0 x1 {kind occupied}} {
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    lappend ::${kind}($y,$bin) [list $x0 $x1]
  }
}
proc release {y x0 x1} {
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    set ::occupied($y,$bin) [lsearch -all -inline -not -exact $::occupied($y,$bin) [list $x0 $x1]]
  }
}
set hold_reach [dbu 8.0]
set walker_edge [dbu $walker_right]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    occupy $y [$box xMin] [$box xMax]
    if {[dict exists $macro_hold [plain [$inst getName]]]} {
      occupy $y [expr {[$box xMin] - $hold_reach}] [expr {[$box xMax] + $hold_reach}] hold_rows
    }
  }
}

proc site_free {y x0 x1} {
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    foreach kind {occupied hold_rows} {
      if {![info exists ::${kind}($y,$bin)]} continue
      foreach span [set ::${kind}($y,$bin)] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} { return 0 }
      }
    }
  }
  set y1 [expr {$y + $::row_height}]
  # no cell straddles the walker strip's edge
  if {$x0 < $::walker_edge && $x1 > $::walker_edge} { return 0 }
  foreach box $::macro_boxes {
    if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y} { return 0 }
  }
  return [expr {![is_barred [um $x0] [um $y] [um $x1] [um [expr {$y1 - 1}]]]}]
}

# The nearest free place for MASTER to a target, searched outwards row by row
# up to RADIUS um; the result is x, y and orientation, or empty.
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
        set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        set cx [expr {$x + $offset}]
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
# Control registers
# ------------------------------------------------------------------------------
set control_gate ""
set core_flops {}
set control_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} continue
  set terminal [$inst findITerm CLK]
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} continue
  set root [clock_root [$terminal getNet]]
  if {$root eq "port clk"} {
    lappend core_flops $inst
  } elseif {[regexp {^cell (.*u_clock_divider.*)$} $root -> gate]} {
    set control_gate $gate
    lappend control_flops $inst
  }
}
puts "eco2.tcl: [llength $core_flops] core clock registers, [llength $control_flops] behind $control_gate"

# ------------------------------------------------------------------------------
# Group placement
# ------------------------------------------------------------------------------
# Cells of a group stand as near its point as free sites allow, the flop
# first; the group is held only when every cell fits within the radius.
proc place_group {x y radius {x_low ""} {x_high ""}} {
  set placed {}
  foreach {suffix master_name} $::group_cells {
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

set groups {}
proc commit_group {placed x y kind} {
  set group [format spare_%03d [llength $::groups]]
  set members [dict create]
  foreach {suffix master place} $placed {
    set inst [odb::dbInst_create $::block $master ${group}_$suffix]
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    dict set members $suffix $inst
  }
  lappend ::groups [list $group $x $y $kind $members]
  # Spares in the walker strip's exclusive region join its group.
  set walker [$::block findGroup walker_strip]
  if {$walker ne "NULL"} {
    dict for {suffix inst} $members {
      set box [$inst getBBox]
      if {[$box xMax] <= $::walker_edge && [um [$box yMin]] >= $::strip_top && [um [$box yMax]] <= $::north_band_y} {
        $walker addInst $inst
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Way channels
# ------------------------------------------------------------------------------
# Each unbroken stretch of a way channel between a tag and a data array gets
# groups inside the channel, no more than 30 um apart and from either end.
# Rows with hold buffers are barred there, so a stretch takes one more group
# until the spacing holds.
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
# Stacked slices whose channels meet form one stretch.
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
set channel_groups 0
set channel_misses 0
foreach stretch $stretches {
  lassign $stretch x0 x1 y0 y1
  set xc [expr {($x0 + $x1) / 2}]
  set x_low [dbu [expr {$x0 + $macro_halo}]]
  set x_high [dbu [expr {$x1 - $macro_halo}]]
  set length [expr {$y1 - $y0}]
  set count [expr {int(ceil($length / $channel_spacing))}]
  set held {}
  for {set index 0} {$index < $count} {incr index} {
    set placed [place_group $xc [expr {$y0 + ($index + 0.5) * $length / $count}] [expr {0.5 * $length / $count}] $x_low $x_high]
    if {[llength $placed]} { lappend held [list [group_centre_y $placed] $placed] }
  }
  # A gap wider than the spacing takes one more group, tried from its middle
  # outwards at each 0.5 um, within 5 um.
  while 1 {
    set held [lsort -real -index 0 $held]
    set ys [concat $y0 [lmap item $held { lindex $item 0 }] $y1]
    set gap {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
      if {$high - $low > $channel_spacing} { set gap [list $low $high]; break }
    }
    if {![llength $gap]} break
    lassign $gap low high
    set middle [expr {($low + $high) / 2}]
    set added 0
    for {set step 0} {$step <= ($high - $low) * 2} {incr step} {
      set ty [expr {$middle + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * 0.5}]
      if {$ty <= $low || $ty >= $high} continue
      set placed [place_group $xc $ty 5.0 $x_low $x_high]
      if {[llength $placed]} {
        lappend held [list [group_centre_y $placed] $placed]
        set added 1
        break
      }
    }
    if {!$added} {
      puts [format "eco2.tcl: channel at x %.1f keeps a gap of %.1f um between y %.1f and %.1f" $x0 [expr {$high - $low}] $low $high]
      incr channel_misses
      break
    }
  }
  foreach item $held { commit_group [lindex $item 1] $xc [lindex $item 0] channel }
  incr channel_groups [llength $held]
  if {[info exists ::env(ECO_TRACE)]} { puts [format "eco2.tcl: channel %.1f: %s" $x0 [lmap item $held { lindex $item 0 }]] }
}
puts "eco2.tcl: [llength $stretches] channel stretches, $channel_groups groups in them"

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# A 20 um grid over the rest of the core. A point on a macro or in a channel
# is skipped; one in the reach of the handshake or the credit counters takes
# the nearest room within 10 um, or none.
set core [$block getCoreArea]
for {set y [expr {$grid_pitch / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $grid_pitch}]} {
  for {set x [expr {$grid_pitch / 2}]} {$x < [um [$core xMax]]} {set x [expr {$x + $grid_pitch}]} {
    if {$y < [um [$core yMin]] || $y < $strip_top || $x < [um [$core xMin]]} continue
    if {$x > $notch_x && $y > $notch_y} continue
    set on_macro 0
    foreach box $macro_boxes {
      if {[dbu $x] > [lindex $box 0] && [dbu $x] < [lindex $box 2] && [dbu $y] > [lindex $box 1] && [dbu $y] < [lindex $box 3]} {
        set on_macro 1
      }
    }
    if {$on_macro} continue
    set in_channel 0
    foreach stretch $stretches {
      lassign $stretch x0 x1 y0 y1
      if {$x > $x0 - $macro_halo && $x < $x1 + $macro_halo && $y > $y0 && $y < $y1} { set in_channel 1 }
    }
    if {$in_channel} continue
    set placed [place_group $x $y 10.0]
    if {![llength $placed]} {
      puts [format "eco2.tcl: no room for a group at %.1f %.1f" $x $y]
      continue
    }
    commit_group $placed $x $y grid
  }
}
set spare_area 0.0
foreach group $groups {
  dict for {suffix inst} [lindex $group 4] { set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}] }
}
puts [format "eco2.tcl: %d groups placed, %.2f um2" [llength $groups] $spare_area]


# ------------------------------------------------------------------------------
# Clock domain of each flop
# ------------------------------------------------------------------------------
# The groups nearest the control registers take a control clock flop: each
# control register marks the group nearest to it. The control registers
# stand in the north band and in the east leg, beside the response ports.
proc group_flop {group} { dict get [lindex $group 4] flop }
proc distance {a b} {
  lassign [cell_centre $a] ax ay
  lassign [cell_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set control_groups [dict create]
foreach register $control_flops {
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set reach [distance $register [group_flop [lindex $groups $index]]]
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $index] }
  }
  if {$best ne ""} { dict incr control_groups [lindex $best 1] }
}
puts "eco2.tcl: [dict size $control_groups] groups with a control clock flop"

# ------------------------------------------------------------------------------
# Clock tree cells
# ------------------------------------------------------------------------------
set clock_cells [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach terminal [$net getITerms] {
    if {![$terminal isInputSignal]} continue
    set inst [$terminal getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] || [dict exists $clock_cells [plain [$inst getName]]]} continue
    dict set clock_cells [plain [$inst getName]] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
puts "eco2.tcl: [dict size $clock_cells] clock tree cells"

# ------------------------------------------------------------------------------
# Area recovery
# ------------------------------------------------------------------------------
# Revision B pays for its spares by downsizing placed cells where they stand.
# Only a drop below the cell's size in revision A's placed database counts,
# so a cell is taken only if it still has that size. A downsized cell must
# keep 50 ps of setup slack at the slow corner on every path through it and
# 10 ps of hold slack on its own pins and on the drivers of its inputs. At
# 50 ps a resized path stays far from the worst paths (+12.3 ps in sign-off)
# whatever its rerouted nets add.
set recovery_setup_margin 50.0
set recovery_hold_margin  10.0
set smaller {
  OAI22x1 OAI22xp5  AOI22x1 AOI22xp5  NOR2x1 NOR2xp33  NAND2x1 NAND2xp5
  BUFx5 BUFx2  BUFx4 BUFx2  BUFx3 BUFx2
}
set resized {}
set recovered 0.0
set recovery_needed 0.0

# Nets that miss a slew or capacitance limit
proc limit_misses {} {
  set misses [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco2.tcl: limit report names $name, which is not found" }
      set net [[$inst findITerm $pin] getNet]
    } else {
      set net [[$::block findBTerm $name] getNet]
    }
    if {$net ne "NULL"} { dict set misses [$net getName] 1 }
  }
  return $misses
}

proc core_area_um2 {} {
  set core_bottom [um [[$::block getCoreArea] yMin]]
  expr {($::die_width - 2 * $::core_margin) * ($::die_height - $::core_margin - $core_bottom) - $::notch_width * $::notch_height}
}

# A flipped cell keeps its origin through a change of master, so its left
# edge would move: the placed corner is set again after each swap.
proc resize {inst master} {
  set location [$inst getLocation]
  $inst swapMaster $master
  $inst setLocation {*}$location
}

proc pin_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach terminal [$inst getITerms] {
    if {[$terminal getNet] eq "NULL" || [[$terminal getNet] isSpecial]} continue
    set pin [get_pins -quiet [$inst getName]/[[$terminal getMTerm] getName]]
    if {$pin eq ""} continue
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && $max < $setup} { set setup $max }
    if {$min ne "" && $min < $hold} { set hold $min }
    if {[$terminal isInputSignal]} {
      set source [driver [$terminal getNet]]
      if {$source ne "NULL"} {
        set min [get_property [get_pins -quiet [[$source getInst] getName]/[[$source getMTerm] getName]] slack_min]
        if {$min ne "" && $min < $hold} { set hold $min }
      }
    }
  }
  list $setup $hold
}

if {$recovery_wanted} {
  set placed_size [dict create]
  set stream [open [flow_env ECO_PLACED_CELLS]]
  while {[gets $stream line] >= 0} {
    if {[regexp {^#} $line] || $line eq ""} continue
    if {[llength $line] != 3} { error "eco2.tcl: unparsed line in the placed cell list: $line" }
    dict set placed_size [lindex $line 0] [lindex $line 1]
  }
  close $stream
  set content [flow_env ECO_CONTENT_UM2]
  set limit [expr {[flow_env UTILIZATION_TARGET] / 100.0 * [core_area_um2]}]
  # 2 um2 beyond the spares leaves room for delay cells on the new links.
  set recovery_needed [expr {$content + $spare_area + 2.0 - $limit}]
  puts [format "eco2.tcl: content %.2f um2 and spares %.2f um2 against %.2f um2 at %s%%, %.2f um2 to recover" \
    $content $spare_area $limit [flow_env UTILIZATION_TARGET] $recovery_needed]

  set barred_names [dict merge $clock_cells $macro_hold $handshake $credit $drain]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9a-z]+)_(ASAP7_75t_S?L)$} $master -> kind flavour]} continue
    if {![dict exists $smaller $kind] || [dict exists $barred_names [plain $name]]} continue
    if {![dict exists $placed_size $name] || [dict get $placed_size $name] ne $master} continue
    set target [$db findMaster "[dict get $smaller $kind]_$flavour"]
    if {$target eq "NULL"} continue
    lassign [pin_slacks $inst] setup hold
    if {$setup < $recovery_setup_margin + 20.0 || $hold < $recovery_hold_margin} continue
    set saving [expr {[master_area [$inst getMaster]] - [master_area $target]}]
    lappend candidates [list $saving $setup $inst $target]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $candidates]]
  puts "eco2.tcl: [llength $candidates] cells may be downsized"

  # Batches of 200: each swap is kept only if the cell keeps its margins
  # once the batch is timed again.
  set misses_before [limit_misses]
  set position 0
  while {$recovered < $recovery_needed && $position < [llength $candidates]} {
    set batch {}
    while {[llength $batch] < 200 && $position < [llength $candidates]} {
      set candidate [lindex $candidates $position]
      incr position
      lassign $candidate saving setup inst target
      lappend batch [list $inst [$inst getMaster] $target $saving]
      resize $inst $target
    }
    foreach item $batch {
      lassign $item inst original target saving
      lassign [pin_slacks $inst] setup hold
      if {$setup < $recovery_setup_margin || $hold < $recovery_hold_margin || $recovered >= $recovery_needed} {
        resize $inst $original
        continue
      }
      lappend resized [list [$inst getName] [$original getName] [$target getName] $saving]
      set recovered [expr {$recovered + $saving}]
    }
  }
  # A downsized cell that leaves a net over a slew or capacitance limit, its
  # own or its driver's, takes its size back.
  set misses {}
  dict for {name value} [limit_misses] {
    if {![dict exists $misses_before $name]} { lappend misses $name }
  }
  set undone 0
  foreach name $misses {
    set net [$block findNet $name]
    foreach terminal [$net getITerms] {
      set index [lsearch -index 0 -exact $resized [[$terminal getInst] getName]]
      if {$index < 0} continue
      lassign [lindex $resized $index] cell original target saving
      resize [$block findInst $cell] [$db findMaster $original]
      set resized [lreplace $resized $index $index]
      set recovered [expr {$recovered - $saving}]
      incr undone
    }
  }
  set misses {}
  dict for {name value} [limit_misses] {
    if {![dict exists $misses_before $name]} { lappend misses $name }
  }
  if {[llength $misses]} { error "eco2.tcl: nets over a limit after recovery: [lrange $misses 0 9]" }
  puts [format "eco2.tcl: %d cells downsized, %.2f um2 recovered, %d undone for limits" [llength $resized] $recovered $undone]
  if {$recovered < $recovery_needed} {
    error [format "eco2.tcl: recovery reaches %.2f of %.2f um2" $recovered $recovery_needed]
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A link runs from a flop's QN or a scan input, through buffers and inverters
# that hold repair added, to the next flop's SI. Each spare flop goes in front
# of a flop of its own clock domain whose link comes from one too, so no
# chain gains a crossing, and never behind a scan input. The chains end within one flop of each other: each
# chain has room up to its share of the new total, the flops take the
# cheapest rooms first, and then pairs trade chains while that shortens
# their links.
proc link_source {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set source [driver $net]
    if {$source eq "NULL"} { error "eco2.tcl: scan link [$net getName] is not driven" }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop [$inst getName]] }
    if {![regexp {^(BUF|HB|INV)} $master]} { error "eco2.tcl: scan link [$net getName] reaches $master" }
    set net [pin_net $inst A]
  }
}

set successor [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  dict set successor [lindex [link_source [pin_net $inst SI]] 1] $inst
}
set domain_of [dict create]
foreach register $core_flops { dict set domain_of [$register getName] core }
foreach register $control_flops { dict set domain_of [$register getName] control }
set chain_of [dict create]
set length [dict create]
set links {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set current "scan_in\[$chain\]"
  set count 0
  while {[dict exists $successor $current]} {
    set next [dict get $successor $current]
    set from_domain [expr {[dict exists $domain_of $current] ? [dict get $domain_of $current] : "port"}]
    set to_domain [expr {[dict exists $domain_of [$next getName]] ? [dict get $domain_of [$next getName]] : "other"}]
    if {$from_domain eq $to_domain} {
      lassign [cell_centre $next] nx ny
      set source [driver [pin_net $next SI]]
      lassign [cell_centre [$source getInst]] sx sy
      lappend links [list $chain $to_domain $nx $ny $sx $sy]
    }
    dict set chain_of [$next getName] $chain
    set current [$next getName]
    incr count
  }
  dict set length $chain $count
}
puts "eco2.tcl: chains of [lsort -integer -unique [dict values $length]] flops before the spares"

set total [expr {[tcl::mathop::+ {*}[dict values $length]] + [llength $groups]}]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set room [dict create]
foreach {chain count} [lsort -stride 2 -index 1 -integer -decreasing $length] {
  dict set room $chain [expr {$base + ($extra > 0 ? 1 : 0) - $count}]
  incr extra -1
  if {[dict get $room $chain] < 0} { error "eco2.tcl: chain $chain is already longer than its share" }
}

# Control flops go only where a control register's link comes from another,
# so the groups that serve the most control registers keep them while the
# chains have room.
set control_room 0
dict for {chain free} $room {
  if {[llength [lsearch -all -index 0 [lsearch -all -inline -index 1 $links control] $chain]]} { incr control_room $free }
}
if {[dict size $control_groups] > $control_room} {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $control_groups]
  set control_groups [lrange $ranked 0 [expr {2 * $control_room - 1}]]
}

# ------------------------------------------------------------------------------
# Ties, clocks and scan enable
# ------------------------------------------------------------------------------
# One tie cell holds every input of its group low.
proc connect_input {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::touched_nets $net
}

set spare_flops {}
set index 0
foreach group $groups {
  lassign $group name x y kind members
  set tie [odb::dbNet_create $block ${name}_tie]
  lappend touched_nets $tie
  [[dict get $members tielo] findITerm L] connect $tie
  dict for {suffix inst} $members {
    if {$suffix eq "tielo"} continue
    foreach terminal [$inst getITerms] {
      set pin [[$terminal getMTerm] getName]
      if {![$terminal isInputSignal] || $pin in {CLK SE SI}} continue
      $terminal connect $tie
    }
  }
  set flop [dict get $members flop]
  set domain [expr {[dict exists $control_groups $index] ? "control" : "core"}]
  lappend spare_flops [list $flop $domain $name]
  incr index
}
puts "eco2.tcl: [llength $spare_flops] spare flops, [llength [lsearch -all -index 1 $spare_flops control]] on the control clock"

# Cheapest link of each chain for each spare flop
set cost [dict create]
foreach item $spare_flops {
  lassign $item flop domain
  lassign [cell_centre $flop] x y
  foreach link $links {
    lassign $link chain link_domain nx ny sx sy
    if {$link_domain ne $domain} continue
    set value [expr {abs($x - $nx) + abs($y - $ny) + abs($x - $sx) + abs($y - $sy)}]
    set key [$flop getName],$chain
    if {![dict exists $cost $key] || $value < [dict get $cost $key]} { dict set cost $key $value }
  }
}
set choices {}
dict for {key value} $cost { lappend choices [list $value {*}[split $key ,]] }
set control_names [lmap item $spare_flops { expr {[lindex $item 1] eq "control" ? [[lindex $item 0] getName] : [continue]} }]
set choices [lsort -integer -index 0 $choices]
set choices [concat [lmap choice $choices { expr {[lindex $choice 1] in $control_names ? $choice : [continue]} }] \
                    [lmap choice $choices { expr {[lindex $choice 1] in $control_names ? [continue] : $choice} }]]
set assigned [dict create]
foreach choice $choices {
  lassign $choice value name chain
  if {[dict exists $assigned $name] || [dict get $room $chain] == 0} continue
  dict set assigned $name $chain
  dict incr room $chain -1
}
if {[dict size $assigned] != [llength $spare_flops]} { error "eco2.tcl: no chain has room for every spare flop" }
set improved 1
while {$improved} {
  set improved 0
  set names [dict keys $assigned]
  foreach first $names {
    foreach second $names {
      set a [dict get $assigned $first]
      set b [dict get $assigned $second]
      if {$a == $b || ![dict exists $cost $first,$b] || ![dict exists $cost $second,$a]} continue
      if {[dict get $cost $first,$b] + [dict get $cost $second,$a] < [dict get $cost $first,$a] + [dict get $cost $second,$b]} {
        dict set assigned $first $b
        dict set assigned $second $a
        set improved 1
      }
    }
  }
}

# Insertion in front of the nearest flop of the chain, with the links as they
# stand after the flops inserted before. The spare flop joins that flop's
# scan enable net, and the clock leaf of the nearest register of its domain
# as a new sink. A leaf takes one spare flop at most, and never one that
# clocks a handshake or credit counter register: five stubs on one leaf
# slowed its sinks by 9 ps and cost their scan links 12 ps of hold.
set new_ends {}
set used_leaves [dict create]
foreach name [dict keys [dict merge $handshake $credit]] {
  set terminal [[dict get $instance_of $name] findITerm CLK]
  if {$terminal ne "NULL" && [$terminal getNet] ne "NULL"} { dict set used_leaves [[$terminal getNet] getName] 1 }
}
foreach register $core_flops {
  lassign [cell_centre $register] x y
  lappend register_bins(core,[expr {int([um $x]) / 20}],[expr {int([um $y]) / 20}]) $register
}
foreach register $control_flops {
  lassign [cell_centre $register] x y
  lappend register_bins(control,[expr {int([um $x]) / 20}],[expr {int([um $y]) / 20}]) $register
}
# The nearest register of a domain whose leaf has no spare flop yet, searched
# in rings of 20 um bins
proc nearest_register {inst domain} {
  lassign [cell_centre $inst] x y
  set bx [expr {int([um $x]) / 20}]
  set by [expr {int([um $y]) / 20}]
  set best ""
  for {set ring 0} {$ring < 16} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![info exists ::register_bins($domain,$i,$j)]} continue
        foreach register $::register_bins($domain,$i,$j) {
          if {[dict exists $::used_leaves [[pin_net $register CLK] getName]]} continue
          set reach [distance $inst $register]
          if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $register] }
        }
      }
    }
    # a register found in ring r is nearer than any beyond ring r + 1
    if {$best ne "" && [lindex $best 0] < [dbu [expr {20.0 * $ring}]]} break
  }
  if {$best eq ""} { error "eco2.tcl: no free $domain clock leaf near [$inst getName]" }
  return [lindex $best 1]
}
foreach item $spare_flops {
  lassign $item flop domain
  set chain [dict get $assigned [$flop getName]]
  lassign [cell_centre $flop] x y
  set best ""
  foreach {name next_chain} $chain_of {
    if {$next_chain != $chain || ![dict exists $domain_of $name] || [dict get $domain_of $name] ne $domain} continue
    set next [$block findInst $name]
    set source [driver [pin_net $next SI]]
    lassign [link_source [pin_net $next SI]] source_kind source_name
    if {$source_kind eq "port" || ![dict exists $domain_of $source_name] || [dict get $domain_of $source_name] ne $domain} continue
    lassign [cell_centre $next] nx ny
    lassign [cell_centre [$source getInst]] sx sy
    set value [expr {abs($x - $nx) + abs($y - $ny) + abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $value < [lindex $best 0]} { set best [list $value $next] }
  }
  if {$best eq ""} { error "eco2.tcl: chain $chain has no link for [$flop getName]" }
  lassign $best value next
  set neighbour [nearest_register $flop $domain]
  set leaf [pin_net $neighbour CLK]
  dict set used_leaves [$leaf getName] 1
  [$flop findITerm CLK] connect $leaf
  lappend stub_nets $leaf
  set enable [pin_net $next SE]
  [$flop findITerm SE] connect $enable
  lappend stub_nets $enable
  set link [pin_net $next SI]
  [$next findITerm SI] disconnect
  connect_input $flop SI $link
  set output [odb::dbNet_create $block "[$flop getName]_scan"]
  [$flop findITerm QN] connect $output
  connect_input $next SI $output
  dict set chain_of [$flop getName] $chain
  dict set domain_of [$flop getName] $domain
  dict incr length $chain
  lappend new_ends "[$flop getName]/SI" "[$next getName]/SI"
  dict set link_length [$flop getName] [ord::dbu_to_microns $value]
}
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} { source $::env(ECO_EDIT) }
foreach item $spare_flops {
  lassign $item flop domain
  set root [clock_root [pin_net $flop CLK]]
  if {($domain eq "core" && $root ne "port clk") || ($domain eq "control" && $root ne "cell $control_gate")} {
    error "eco2.tcl: [$flop getName] is clocked from $root, not the $domain clock"
  }
}
set stream [open $results_dir/eco2_chains.txt w]
dict for {chain count} $length { puts $stream "chain $chain $count" }
close $stream
set longest_link [tcl::mathfunc::max {*}[dict values $link_length]]
puts [format "eco2.tcl: chains of %s flops with the spares, longest new link %.1f um" \
  [lsort -integer -unique [dict values $length]] $longest_link]

# ------------------------------------------------------------------------------
# Hold on the new links
# ------------------------------------------------------------------------------
# Shift paths are timed with scan enable free, on the released parasitics,
# where a new net has no wire yet. A link with less than 10 ps of hold slack
# gets a delay cell at its SI pin, which leaves 5 ps beyond the flow's hold
# margin for what the router's wires change.
set hold_cell [lindex $hold_cells 0]
set padded 0
foreach end $new_ends {
  for {set round 0} {$round < 4} {incr round} {
    set path [find_timing_paths -to [get_pins $end] -path_delay min]
    if {[info exists ::env(ECO_TRACE)] && $path ne ""} { puts [format "eco2.tcl: hold %s %.1f" $end [get_property $path slack]] }
    if {$path eq "" || [get_property $path slack] >= 10.0} break
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $end] -buffer_name eco2_hold -net_name eco2_hold_net
    incr padded
  }
}
puts "eco2.tcl: $padded delay cells at [llength $new_ends] new or rewired links"
# Only the delay cells move in legalization.
if {$padded} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match eco2_hold* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------------------
# Inventory and area
# ------------------------------------------------------------------------------
proc region_of {x y kind} {
  if {$kind eq "channel"} { return way_channel }
  if {$x < $::walker_right} { return walker_strip }
  if {$y >= $::north_band_y - $::grid_pitch / 2} { return north_band }
  if {$y < $::south_band_top} { return south_band }
  if {$x >= $::notch_x - 6.0 && $x < $::notch_x && $y >= $::notch_y} { return notch_channel }
  if {$x >= $::notch_x - 6.0} { return east_leg }
  return banks
}
set stream [open $results_dir/eco2_spares.tsv w]
puts $stream "# Written by eco/eco2.tcl: the spare cells of this layout"
puts $stream "name\tcell\tx_um\ty_um\tgroup\tregion\tclock\tchain"
foreach group $groups {
  lassign $group name x y kind members
  set region [region_of $x $y $kind]
  set item [lsearch -inline -index 2 $spare_flops $name]
  set domain [lindex $item 1]
  set chain [dict get $chain_of [[dict get $members flop] getName]]
  dict for {suffix inst} $members {
    lassign [$inst getLocation] px py
    puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] [um $px] [um $py] \
      $name $region [expr {$suffix eq "flop" ? $domain : "-"}] [expr {$suffix eq "flop" ? $chain : "-"}]]
  }
}
close $stream

# The floorplan check credits each downsized cell against revision A's
# placed database itself, and counts the spare and delay cells as added.
set added_area $spare_area
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && [string match eco2_hold* [$inst getName]]} {
    set added_area [expr {$added_area + [master_area [$inst getMaster]]}]
  }
}
set stream [open $results_dir/eco2_area.txt w]
puts $stream "# Written by eco/eco2.tcl: area that the change adds and the cells it downsizes"
puts $stream [format "spare_groups %d" [llength $groups]]
puts $stream [format "added_area_um2 %.4f" $added_area]
puts $stream [format "recovered_um2 %.4f" $recovered]
foreach item $resized {
  lassign $item name original target saving
  puts $stream "resized $name $original $target"
}
close $stream
puts [format "eco2.tcl: %d groups, %.2f um2 added, %d cells downsized, %.2f um2 recovered" \
  [llength $groups] $added_area [llength $resized] $recovered]
if {$recovery_wanted && $content + $added_area - $recovered > $limit} {
  error [format "eco2.tcl: %.2f um2 added and %.2f um2 recovered leave the content over %.2f um2" $added_area $recovered $limit]
}

# ------------------------------------------------------------------------------
# Wires to route again
# ------------------------------------------------------------------------------
# New and rewired nets and every net of a downsized cell lose their wires and
# are routed again whole. A clock leaf or scan enable net that only gains a
# spare flop's pin keeps its wires, and the router adds the stub.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  foreach terminal [$inst getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $stub_nets $net] < 0} { lappend touched_nets $net }
  }
}
foreach item $resized {
  foreach terminal [[$block findInst [lindex $item 0]] getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets $net }
  }
}
set rerouted [dict create]
foreach net $touched_nets {
  if {[dict exists $rerouted [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set rerouted [$net getName] 1
}
set stubs [llength [lsort -unique [lmap net $stub_nets { $net getName }]]]
puts "eco2.tcl: [dict size $rerouted] nets to route again, $stubs clock and scan enable nets gain a stub"

global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco2.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 5_1_global_route
