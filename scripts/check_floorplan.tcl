# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================
# Run in the layout tool with CHECK_DB set to a placed or routed database;
# CHECK_EDIT may name a script that alters the design first (tests/cases/).
source [file join [file dirname [info script]] .. flow settings.tcl]
set database [flow_env CHECK_DB]
set utilization_target [flow_env UTILIZATION_TARGET 58.0]
set revision [flow_env CHECK_REVISION a]
read_db $database
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} { incr ::passed; set word PASS } else { incr ::failed; set word FAIL }
  puts [format "%-4s %-24s %s" $word $name $detail]
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
# Revision B keeps revision A's frame and starts at the top of the strip.
set die [$block getDieArea]
set die_bottom [expr {$revision eq "b" ? $strip_top : 0.0}]
set core_bottom [expr {$revision eq "b" ? [um [[$block getCoreArea] yMin]] : $core_margin}]
set outline_ok [expr {abs([um [$die xMax]] - $die_width) < 0.01 && abs([um [$die yMax]] - $die_height) < 0.01
                      && abs([um [$die yMin]] - $die_bottom) < 0.01 && $core_bottom - $die_bottom >= $core_margin - 0.01}]
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > $notch_x + 0.01 && [um [$box yMax]] > $notch_y + 0.01} { incr rows_in_notch }
}
result outline [expr {$outline_ok && $rows_in_notch == 0}] \
  "die x 0 to [um [$die xMax]] um, y [um [$die yMin]] to [um [$die yMax]] um, core from y $core_bottom um, $rows_in_notch rows in the notch"

set m $core_margin
set core_area [expr {($die_width - 2 * $m) * ($die_height - $m - $core_bottom) - $notch_width * $notch_height}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set content [expr {$cell_area + $macro_area}]

# The placed design's cells and sizes, which an ECO's recovery is credited
# against
if {[info exists ::env(PLACED_CELLS_OUT)] && $::env(PLACED_CELLS_OUT) ne ""} {
  set stream [open $::env(PLACED_CELLS_OUT) w]
  puts $stream "# Written by scripts/check_floorplan.tcl from $database: cell, master, area in um2"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    puts $stream [format "%s %s %.5f" [$inst getName] [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
  }
  close $stream
}
set utilization [expr {100.0 * $content / $core_area}]

# The targets count the placed design, before the clock tree and the
# repairs add about 2% of cells. Revision B and the ECOs have no placement
# of their own, so revision A's placed content, read by this check on
# revision A's placed database, plus the ECO's own cells, is counted over
# the revision's core, and the routed share is printed beside it.
if {$revision eq "b" || [info exists ::env(PLACED_CONTENT_UM2)]} {
  set placed_content [flow_env PLACED_CONTENT_UM2]

  # An ECO's area file lists the area it adds and the cells it downsized; the
  # files of two ECOs may be read as one.
  # Each downsized cell is credited with its drop below its size in revision
  # A's placed database, and a cell that database lacks earns nothing.
  if {[info exists ::env(AREA_FILE)] && $::env(AREA_FILE) ne ""} {
    set placed_masters [dict create]
    set stream [open [flow_env PLACED_CELLS]]
    while {[gets $stream line] >= 0} {
      if {[string match #* $line] || $line eq ""} continue
      if {[llength $line] != 3} { error "check_floorplan.tcl: unparsed placed cell line: $line" }
      dict set placed_masters [lindex $line 0] [lindex $line 1]
    }
    close $stream
    set added ""
    set credit 0.0
    set resized 0
    set refused {}
    set listed {}
    set stream [open [flow_env AREA_FILE]]
    while {[gets $stream line] >= 0} {
      if {[string match #* $line] || $line eq ""} continue
      switch -- [lindex $line 0] {
        added_area_um2 { set added [expr {($added eq "" ? 0.0 : $added) + [lindex $line 1]}] }
        added { lappend listed [lindex $line 1] }
        spare_groups - recovered_um2 {}
        resized {
          lassign $line key name original target
          incr resized
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [[$inst getMaster] getName] ne $target || ![dict exists $placed_masters $name]} {
            lappend refused $name
            continue
          }
          set before [[ord::get_db] findMaster [dict get $placed_masters $name]]
          set drop [expr {[um [$before getWidth]] * [um [$before getHeight]] - [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
          if {$drop <= 0} { lappend refused $name; continue }
          set credit [expr {$credit + $drop}]
        }
        default { error "check_floorplan.tcl: unparsed area file line: $line" }
      }
    }
    close $stream
    if {$added eq ""} { error "check_floorplan.tcl: the area file gives no added area" }
    # The added area must be what the database holds beyond the released
    # cells: ECO 2's spares and hold cells by name, later cells as listed.
    set counted 0.0
    foreach inst [$block getInsts] {
      if {![regexp {^(spare_|eco2_hold)} [$inst getName]]} continue
      set master [$inst getMaster]
      set counted [expr {$counted + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    foreach name $listed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "check_floorplan.tcl: the area file lists $name, which the database lacks" }
      set master [$inst getMaster]
      set counted [expr {$counted + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    result recovery [expr {![llength $refused] && abs($counted - $added) < 0.01}] \
      [format "%.2f um2 credited for %d downsized cells, %d refused %s; %.2f um2 added (%.2f um2 in the database)" \
        $credit $resized [llength $refused] [lrange $refused 0 2] $added $counted]
    set placed_content [expr {$placed_content + $counted - $credit}]
  }
  set placed_utilization [expr {100.0 * $placed_content / $core_area}]
  result utilization [expr {$placed_utilization <= $utilization_target}] \
    [format "%.2f%% placed of the %s core (%.1f um2 over %.0f um2), target %.1f%%, %.1f%% routed (%.0f um2)" \
      $placed_utilization [expr {$notch_width > 0 ? "L-shaped" : "rectangular"}] $placed_content $core_area \
      $utilization_target $utilization $content]
} else {
  result utilization [expr {$utilization <= $utilization_target}] \
    [format "%.1f%% of the %s core (%.0f um2 over %.0f um2), target %.1f%%" \
      $utilization [expr {$notch_width > 0 ? "L-shaped" : "rectangular"}] $content $core_area $utilization_target]
}

# ------------------------------------------------------------------------------
# Keep-outs and regions
# ------------------------------------------------------------------------------
set strip_group [$block findGroup revision_b_strip]
set walker_group [$block findGroup walker_strip]
set in_strip 0
set strip_members 0
set outside_walker 0
set in_halo 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set physical [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
  if {$revision eq "b"} {
    if {$y0 < $core_bottom - 0.01} { incr in_strip }
  } elseif {$y0 < $strip_top - 0.01 && !$physical} {
    if {$strip_group ne "NULL" && [$inst getGroup] eq $strip_group} { incr strip_members } else { incr in_strip }
  }
  if {$walker_group ne "NULL" && [$inst getGroup] eq $walker_group} {
    if {$x1 > $walker_right + 0.01 || $y0 < $strip_top - 0.01 || $y1 > $north_band_y + 0.01} { incr outside_walker }
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $macro_halo + 0.01}]
  set y0 [expr {[um [$box yMin]] - $macro_halo + 0.01}]
  set x1 [expr {[um [$box xMax]] + $macro_halo - 0.01}]
  set y1 [expr {[um [$box yMax]] + $macro_halo - 0.01}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[um [$other xMax]] > $x0 && [um [$other xMin]] < $x1 && [um [$other yMax]] > $y0 && [um [$other yMin]] < $y1} {
      incr in_halo
    }
  }
  if {[um [$box yMin]] < ($revision eq "b" ? $core_bottom : $strip_top)} { incr in_strip }
}
if {$revision eq "b"} {
  result revision_b_strip [expr {$strip_group eq "NULL" && $in_strip == 0}] \
    "strip given up, $in_strip cells or macros below the core edge at y $core_bottom um"
} elseif {!$strip_region} {
  # A grade that frees the strip may place logic there, so the cells are
  # counted and only a leftover strip group fails.
  set group_left [expr {$strip_group eq "NULL" ? "no strip group" : "a strip group of [llength [$strip_group getInsts]] cells remains"}]
  result revision_b_strip [expr {$strip_group eq "NULL"}] \
    "N/A, revision B is not cut from this grade (strip_region 0): $group_left, $in_strip cells or macros below y $strip_top um"
} else {
  result revision_b_strip [expr {$strip_group ne "NULL" && $in_strip == 0 && $strip_members > 0}] \
    "$strip_members cells of the strip group, $in_strip other cells or macros below y $strip_top um"
}
result walker_strip [expr {$walker_group ne "NULL" && $outside_walker == 0}] \
  "[expr {$walker_group eq "NULL" ? 0 : [llength [$walker_group getInsts]]}] cells, $outside_walker outside x 0..$walker_right um"
result macro_keepout [expr {$in_halo == 0}] "$in_halo cells within $macro_halo um of a macro"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Edge of each port: south, west, north, east or the notch's two edges
proc pin_edge {x y} {
  set tolerance 0.25
  if {abs($y - $::die_bottom) < $tolerance} { return south }
  if {$x < $tolerance} { return west }
  if {abs($y - $::die_height) < $tolerance && $x <= $::notch_x} { return north }
  if {abs($y - $::notch_y) < $tolerance && $x >= $::notch_x} { return notch_south }
  if {abs($x - $::notch_x) < $tolerance && $y >= $::notch_y} { return notch_west }
  if {abs($x - $::die_width) < $tolerance} { return east }
  return inside
}

proc expected_edge {name} {
  if {[regexp {^rsp_[a-z]+\[(\d+)\]$} $name -> bit]} {
    if {$::response_edge eq "east"} { return east }
    set width [dict get {rsp_valid 1 rsp_ready 1 rsp_tag 8 rsp_ppage 40 rsp_status 2} [regsub {\[.*} $name ""]]
    return [expr {$bit / $width < 2 ? "notch_south" : "notch_west"}]
  }
  if {[string match req_* $name]} { return south }
  if {[string match mem_* $name]} { return west }
  return north
}

set misplaced {}
set low_pins {}
set middle_far {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[[$port getNet] isSpecial]} continue
  set pins [$port getBPins]
  if {![llength $pins]} { lappend misplaced "$name:unplaced"; continue }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [pin_edge $x $y]
  if {$edge ne [expected_edge $name]} { lappend misplaced "$name:$edge" }
  if {$edge in {west north notch_south notch_west} && $y < $strip_top} { lappend low_pins $name }
  if {[regexp {^req_(valid|ready)\[\d\]$} $name] || [regexp {^req_page\[(\d+)\]$} $name -> bit] && $bit % 36 == 0} {
    if {abs($x - $request_middle_x) > 10.0} { lappend middle_far $name }
  }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
result pins_above_strip [expr {![llength $low_pins]}] "[llength $low_pins] west, north or notch pins below y $strip_top um"
result request_middle [expr {![llength $middle_far]}] "[llength $middle_far] handshake or bank pins over 10 um from x $request_middle_x"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set wrong {}
set channels {}
foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  if {[regexp {\.u_tag_way_\d\.} $name]} {
    set want MY
  } elseif {[regexp {\.u_data_way_\d\.} $name]} {
    set want R0
  } elseif {[regexp {\.u_context\.} $name]} {
    set want R0
  } else {
    set want $orientation
  }
  if {$orientation ne $want} { lappend wrong "$name:$orientation" }
  if {[regexp {^(.*)\.u_tag_way_(\d)\.u_macro$} $name -> pipe way]} {
    set data [$block findInst "$pipe.u_data_way_$way.u_macro"]
    if {$data ne "NULL"} {
      set gap [expr {[um [[$data getBBox] xMin]] - [um [[$macro getBBox] xMax]]}]
      if {abs($gap - $channel_width) > 0.05} { lappend channels "$pipe.$way:[format %.2f $gap]" }
    }
  }
}
result macro_count [expr {[llength $macros] == 36}] "[llength $macros] macros"
result macro_orientation [expr {![llength $wrong]}] "[llength $wrong] wrong [lrange $wrong 0 3]"
result way_channels [expr {![llength $channels]}] "[llength $channels] tag and data pairs not $channel_width um apart [lrange $channels 0 3]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from scan_in through buffer trees and SI pins to
# scan_out. Exactly one SI pin or scan output may lie behind each link.
proc next_scan_flop {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [dict size $seen] < 4096} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port $port] }
    }
    foreach terminal [$net getITerms] {
      if {![$terminal isInputSignal]} continue
      set inst [$terminal getInst]
      if {[[$terminal getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  if {[llength $found] != 1} { return {} }
  return [lindex $found 0]
}

set lengths {}
set broken {}
set chained {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend broken "$chain:no_input"; lappend lengths 0; continue }
  set net [$port getNet]
  set length 0
  set last {}
  while 1 {
    set step [next_scan_flop $net]
    if {![llength $step]} { lappend broken "$chain:open_after_$length"; break }
    lassign $step kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { lappend broken "$chain:ends_at_[$object getName]" }
      break
    }
    if {[dict exists $chained [$object getName]]} { lappend broken "$chain:loop"; break }
    dict set chained [$object getName] $chain
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { lappend broken "$chain:no_output_after_$length"; break }
  }
  if {$last ne "" && [string match *reset_sync* [$last getName]]} { lappend broken "$chain:ends_on_synchronizer" }
  lappend lengths $length
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[regexp {^(DFF|ASYNC)} $master] && ![string match *reset_sync* [$inst getName]]} { lappend plain_flops [$inst getName] }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result scan_chains [expr {![llength $broken] && [llength $lengths] == $scan_chain_count}] \
  "[llength $lengths] chains, [llength $broken] broken [lrange $broken 0 3]"
result scan_balance [expr {$longest - $shortest <= 1 && $shortest > 0}] "lengths $shortest to $longest"
result scan_coverage [expr {[dict size $chained] == $scan_flops && ![llength $plain_flops]}] \
  "[dict size $chained] of $scan_flops scan flops chained, [llength $plain_flops] other flops outside the synchronizers"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Routed nets are judged by their routing guides, which bound the router.
set top_signal [lindex [split $signal_layers -] 1]
set high_wires 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides [$net getGuides]
  if {[llength $guides]} { incr guided }
  foreach guide $guides {
    if {[[$guide getLayer] getName] in {M8 M9 Pad}} { incr high_wires; break }
  }
}
result routing_layers [expr {$top_signal eq "M7" && $high_wires == 0}] \
  "signals up to $top_signal, $high_wires of $guided routed nets above M7"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
