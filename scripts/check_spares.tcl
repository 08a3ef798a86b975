# ==============================================================================
# check_spares.tcl : spare-cell groups of a routed database
# ==============================================================================
# Run in the layout tool with CHECK_DB set to a routed database and
# SPARE_GROUPS_MIN to the number of groups it must hold. CHECK_EDIT may name a
# script that alters the design first (tests/cases/). SPARES_USED may name a
# cell list of a change made on the spares (eco/eco3_cells.tsv): its cells
# are held to the list's ties and left out of the reach. SPARE_CONTROL_REACH,
# where set, bounds the control reach; without it the figure is reported.
# Distances are Manhattan, as routing runs.
source [file join [file dirname [info script]] .. flow settings.tcl]
set database      [flow_env CHECK_DB]
set groups_min    [flow_env SPARE_GROUPS_MIN]
set control_reach [expr {[info exists ::env(SPARE_CONTROL_REACH)] ? $::env(SPARE_CONTROL_REACH) : ""}]

# Cells of a change made on the spares, and the pins that the list ties
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set stream [open $::env(SPARES_USED)]
  while {[gets $stream line] >= 0} {
    if {![string match spare_* $line]} continue
    set fields [split $line \t]
    set pins [dict create]
    foreach pin_spec [split [lindex $fields 4] " "] {
      lassign [split $pin_spec =] pin spec
      dict set pins $pin $spec
    }
    dict set used [lindex $fields 0] $pins
  }
  close $stream
  if {![dict size $used]} { error "check_spares.tcl: no spare cell in $::env(SPARES_USED)" }
}
set keepout       10.0
set channel_pitch 30.0
load_design $database
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set passed 0
set failed 0
# A key that signoff/pending lists (without a colon) is reported as PEND.
set pending {}
set pending_file [flow_env CHECK_PENDING signoff/pending]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0} { dict set pending $key 1 }
  }
  close $stream
}
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    set word PASS
  } elseif {[dict exists $::pending $name]} {
    set word PEND
  } else {
    incr ::failed
    set word FAIL
  }
  puts [string trimright [format "%-4s %-24s %s" $word $name $detail]]
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc edges {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, $ax0 - $bx1, $bx0 - $ax1) + max(0.0, $ay0 - $by1, $by0 - $ay1)}
}
proc short_list {items} {
  if {[llength $items] <= 4} { return $items }
  return "[lrange $items 0 3] ..."
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
set group_cells {
  nand2_0 NAND2xp33_ASAP7_75t_L  nand2_1 NAND2xp33_ASAP7_75t_L
  nor2_0  NOR2xp33_ASAP7_75t_L   nor2_1  NOR2xp33_ASAP7_75t_L
  inv_0   INVxp33_ASAP7_75t_L    inv_1   INVxp33_ASAP7_75t_L
  aoi22   AOI22xp33_ASAP7_75t_L  oai21   OAI21xp33_ASAP7_75t_L
  xor2    XOR2xp5_ASAP7_75t_L    buf     BUFx2_ASAP7_75t_L
  flop    SDFHx1_ASAP7_75t_L     tielo   TIELOx1_ASAP7_75t_L
}
set spare_types {nand2 nor2 inv aoi22 oai21 xor2 buf flop tielo}

set groups [dict create]
set spares [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare* $name]} continue
  dict set spares $name $inst
  if {[regexp {^spare_(\d{3})_([a-z0-9_]+)$} $name -> number kind]} {
    dict set groups $number $kind $inst
  } else {
    lappend strays $name
  }
}
set malformed $strays
dict for {number cells} $groups {
  set wrong {}
  dict for {kind master} $group_cells {
    if {![dict exists $cells $kind]} { lappend wrong "no $kind"; continue }
    set inst [dict get $cells $kind]
    if {[[$inst getMaster] getName] ne $master} { lappend wrong "$kind is [[$inst getMaster] getName]" }
    if {![$inst isPlaced]} { lappend wrong "$kind unplaced" }
  }
  dict for {kind inst} $cells {
    if {![dict exists $group_cells $kind]} { lappend wrong "extra $kind" }
  }
  if {[llength $wrong]} { lappend malformed "spare_$number ([join $wrong {, }])" }
}
set group_count [dict size $groups]
result spare_groups [expr {$group_count >= $groups_min && ![llength $malformed]}] \
  "$group_count groups, minimum $groups_min, [llength $malformed] not of the 12 cells [short_list $malformed]"

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# Everything behind a scan link, through the buffers and inverters that hold
# repair adds: scan inputs, scan outputs and any other load
proc follow_link {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [dict size $seen] < 4096} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port $port] } else { lappend found [list load $port] }
    }
    foreach terminal [$net getITerms] {
      if {![$terminal isInputSignal]} continue
      set inst [$terminal getInst]
      if {[[$terminal getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend found [list load $terminal]
      }
    }
  }
  return $found
}

set untied {}
set open_outputs 0
dict for {number cells} $groups {
  set group spare_$number
  set tie NULL
  if {[dict exists $cells tielo]} { set tie [[[dict get $cells tielo] findITerm L] getNet] }
  if {$tie eq "NULL" || [$tie getName] ne "${group}_tie"} {
    lappend untied "$group:no ${group}_tie"
    continue
  }
  set expected 1
  dict for {kind inst} $cells {
    if {$kind eq "tielo"} continue
    set listed [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : {}}]
    foreach terminal [$inst getITerms] {
      set pin [[$terminal getMTerm] getName]
      set net [$terminal getNet]
      # A pin that the list connects must have left the tie
      if {[dict exists $listed $pin] && [dict get $listed $pin] ne "tie"} {
        if {$net eq "NULL" || $net eq $tie} { lappend untied "[$inst getName]/$pin not connected as listed" }
        if {$kind ne "flop" || $pin ne "QN"} continue
      }
      if {$kind eq "flop"} {
        if {$pin eq "D"} {
          incr expected
          if {$net ne $tie} { lappend untied "[$inst getName]/D" }
        } elseif {$pin eq "QN"} {
          if {$net eq "NULL"} { lappend untied "[$inst getName]/QN open"; continue }
          set behind [follow_link $net]
          set links [llength [lsearch -all -inline -not -index 0 $behind load]]
          set others [llength [lsearch -all -inline -index 0 $behind load]]
          if {$links != 1 || ($others && ![dict size $listed])} { lappend untied "[$inst getName]/QN to [llength $behind] loads" }
        }
        continue
      }
      if {[$terminal isInputSignal]} {
        incr expected
        if {$net ne $tie} { lappend untied "[$inst getName]/$pin" }
      } elseif {[$terminal isOutputSignal]} {
        if {$net eq "NULL"} {
          if {[dict size $listed]} { lappend untied "[$inst getName]/$pin open" } else { incr open_outputs }
        } elseif {![dict size $listed]} {
          lappend untied "[$inst getName]/$pin drives [$net getName]"
        }
      }
    }
  }
  set tie_pins [llength [$tie getITerms]]
  if {$tie_pins != $expected || [llength [$tie getBTerms]]} { lappend untied "[$tie getName] holds $tie_pins pins, $expected expected" }
}
set missing_used [lmap name [dict keys $used] { expr {[dict exists $spares $name] ? [continue] : $name} }]
foreach name $missing_used { lappend untied "$name of the list missing" }
result spare_ties [expr {![llength $untied] && $group_count > 0}] \
  "$group_count groups, [dict size $used] cells used as listed, $open_outputs gate outputs open, [llength $untied] faults [short_list $untied]"

# ------------------------------------------------------------------------------
# Clock and scan-enable trees
# ------------------------------------------------------------------------------
# Nets reached from a root through buffers alone
proc buffer_tree {net} {
  set reached [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $reached [$net getName]]} continue
    dict set reached [$net getName] 1
    foreach terminal [$net getITerms] {
      if {![$terminal isInputSignal]} continue
      set inst [$terminal getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return $reached
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_divider.* [$inst getName]]} { lappend gates $inst }
}
set core_nets [buffer_tree [[$block findBTerm clk] getNet]]
set control_nets [dict create]
if {[llength $gates] == 1} { set control_nets [buffer_tree [[[lindex $gates 0] findITerm GCLK] getNet]] }
set enable_nets [buffer_tree [[$block findBTerm scan_en] getNet]]

proc is_register {inst} {
  expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]}
}
proc clock_net {inst} {
  foreach terminal [$inst getITerms] {
    if {[$terminal isInputSignal] && [[$terminal getMTerm] getSigType] eq "CLOCK"} { return [$terminal getNet] }
  }
  return NULL
}
set control_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $spares [$inst getName]]} continue
  set net [clock_net $inst]
  if {$net ne "NULL" && [dict exists $control_nets [$net getName]]} { lappend control_registers $inst }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from scan_in through SI pins to scan_out. Exactly one
# SI pin or scan output may lie behind each link.
set lengths {}
set broken {}
set chained [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend broken "$chain:no_input"; lappend lengths 0; continue }
  set net [$port getNet]
  set length 0
  while 1 {
    set behind [lsearch -all -inline -index 0 -not [follow_link $net] load]
    if {[llength $behind] != 1} { lappend broken "$chain:[llength $behind]_links_after_$length"; break }
    lassign [lindex $behind 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { lappend broken "$chain:ends_at_[$object getName]" }
      break
    }
    if {[dict exists $chained [$object getName]]} {
      lappend broken "$chain:[$object getName]_also_in_[dict get $chained [$object getName]]"
      break
    }
    dict set chained [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { lappend broken "$chain:no_output_after_$length"; break }
  }
  lappend lengths $length
}

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------
set domains {core 0 control 0}
set wrong {}
set flop_chains {}
dict for {number cells} $groups {
  if {![dict exists $cells flop]} continue
  set flop [dict get $cells flop]
  set name [$flop getName]
  set clock [[$flop findITerm CLK] getNet]
  set enable [[$flop findITerm SE] getNet]
  if {$clock eq "NULL"} {
    lappend wrong "$name:unclocked"
  } else {
    if {[dict exists $core_nets [$clock getName]]} {
      dict incr domains core
    } elseif {[dict exists $control_nets [$clock getName]]} {
      dict incr domains control
    } else {
      lappend wrong "$name:clock [$clock getName]"
    }
    set leaf 0
    foreach terminal [$clock getITerms] {
      set other [$terminal getInst]
      if {[is_register $other] && ![dict exists $spares [$other getName]]} { set leaf 1; break }
    }
    if {!$leaf} { lappend wrong "$name:no register on [$clock getName]" }
  }
  if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
    lappend wrong "$name:scan enable [expr {$enable eq "NULL" ? "open" : [$enable getName]}]"
  } else {
    set shared 0
    foreach terminal [$enable getITerms] {
      if {[[$terminal getMTerm] getName] eq "SE" && ![dict exists $spares [[$terminal getInst] getName]]} { set shared 1; break }
    }
    if {!$shared} { lappend wrong "$name:scan enable [$enable getName] feeds no other flop" }
  }
  if {[dict exists $chained $name]} {
    dict incr flop_chains [dict get $chained $name]
  } else {
    lappend wrong "$name:unchained"
  }
}
foreach item $broken {
  if {[regexp {_also_in_} $item]} { lappend wrong "in two chains $item" }
}
if {[llength $gates] != 1} { lappend wrong "[llength $gates] clock gates in u_clock_divider" }
set flop_count [expr {[dict get $domains core] + [dict get $domains control]}]
result spare_flops [expr {![llength $wrong] && $flop_count > 0}] \
  "$flop_count flops, [dict get $domains core] core and [dict get $domains control] control, in [dict size $flop_chains] chains, [llength $wrong] wrong [short_list $wrong]"

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# A way channel lies between a tag array (MY) and the data array (R0) that
# faces it across channel_width. Stacked arrays closer than two halos leave no
# room between them, so the channels of stacked slices meet and are measured
# as one stretch. Cells are assigned by their centre, way channels first.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set slices {}
set bank_east 0.0
foreach tag $macros {
  if {[$tag getOrient] ne "MY"} continue
  lassign [edges $tag] tx0 ty0 tx1 ty1
  foreach data $macros {
    lassign [edges $data] dx0 dy0 dx1 dy1
    if {[$data getOrient] ne "R0" || abs($dx0 - $tx1 - $channel_width) > 0.05 || abs($dy0 - $ty0) > 0.05} continue
    lappend slices [list $tx1 [expr {max($ty0, $dy0)}] $dx0 [expr {min($ty1, $dy1)}]]
    set bank_east [expr {max($bank_east, $dx1)}]
  }
}
set slice_count [expr {2 * [llength $bank_x] * [llength $slice_rows_y]}]
set channels {}
foreach slice [lsort -real -index 0 [lsort -real -index 1 $slices]] {
  lassign $slice x0 y0 x1 y1
  set last [lindex $channels end]
  if {[llength $last] && abs([lindex $last 0] - $x0) < 0.01 && $y0 - [lindex $last 3] < 2 * $macro_halo} {
    lset channels end 3 $y1
  } else {
    lappend channels $slice
  }
}

if {$notch_width > 0} {
  set region_names {"way channels" "south band" "north band" "walker strip" "east leg" "notch channel" other}
  set region_boxes [list \
    "walker strip"  0.0           $strip_top $walker_right $north_band_y \
    "south band"    $walker_right $strip_top $notch_x      $south_band_top \
    "north band"    0.0           $north_band_y $notch_x   $die_height \
    "notch channel" $bank_east    $notch_y   $notch_x      $north_band_y \
    "east leg"      $notch_x      $strip_top $die_width    $notch_y]
} else {
  # A rectangle: the east column east of the banks runs the full height.
  set region_names {"way channels" "south band" "north band" "walker strip" "east column" other}
  set region_boxes [list \
    "walker strip"  0.0           $strip_top $walker_right $north_band_y \
    "south band"    $walker_right 0.0        $bank_east    $south_band_top \
    "north band"    0.0           $north_band_y $bank_east $die_height \
    "east column"   $bank_east    0.0        $die_width    $die_height]
}

proc channel_of {x y} {
  set index 0
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $index }
    incr index
  }
  return -1
}
proc region_of {x y} {
  if {[channel_of $x $y] >= 0} { return "way channels" }
  foreach {name x0 y0 x1 y1} $::region_boxes {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
  }
  return other
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# The handshake is every cell that the two cones share, the registers that
# end one of its paths and start another included. The credit counters keep
# their own registers and the gates within eight cells of their D pins, which
# hold their adders and selects.
proc db_cells {cells} {
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ne ""} { dict set found [$inst getName] $inst }
  }
  return $found
}
set fanout [db_cells [get_fanout -from [get_ports {req_valid[*] req_page[0]}] -only_cells -flat]]
set fanin [db_cells [get_fanin -to [get_ports {req_ready[*]}] -only_cells -flat]]
set guarded [dict create]
set shared_registers 0
dict for {name inst} $fanin {
  if {![dict exists $fanout $name]} continue
  if {[is_register $inst]} { incr shared_registers }
  dict set guarded $name $inst
}
set handshake_count [dict size $guarded]

set counters {}
foreach inst [$block getInsts] {
  if {[regexp {^u_req_port_\d+\.credit_base\\?\[\d+\\?\]} [$inst getName]] && [is_register $inst]} { lappend counters $inst }
}
set credit_pins [lmap inst $counters { sta::db_to_sta_pin [$inst findITerm D] }]
set credit_count 0
# Where the revision sets spare_guard_reset to 0, the reset's distribution
# is left out: the cells fed only from the reset pins, the synchronizers'
# outputs and test_mode.
proc reset_tree {} {
  set nets [dict create]
  set queue {}
  foreach name {rst_n ctl_rst_n test_mode} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "check_spares.tcl: no port $name" }
    lappend queue [$port getNet]
  }
  set synchronizers 0
  foreach inst [$::block getInsts] {
    if {![regexp {^u_(core|ctl)_reset_sync\.stage2} [$inst getName]] || ![is_register $inst]} continue
    incr synchronizers
    foreach terminal [$inst getITerms] {
      if {[$terminal isOutputSignal] && [$terminal getNet] ne "NULL"} { lappend queue [$terminal getNet] }
    }
  }
  if {$synchronizers != 2} { error "check_spares.tcl: $synchronizers reset synchronizers found, 2 expected" }
  foreach net $queue { dict set nets [$net getName] 1 }
  set cells [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach terminal [$net getITerms] {
      set inst [$terminal getInst]
      if {![$terminal isInputSignal] || [dict exists $cells [$inst getName]] || [is_register $inst]
          || [[$inst getMaster] isBlock]} continue
      set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? [$input getNet] : [continue]} }]
      if {[lsearch -exact $inputs NULL] >= 0} continue
      if {[llength [lmap other $inputs { expr {[dict exists $nets [$other getName]] ? [continue] : $other} }]]} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        dict set nets [[$output getNet] getName] 1
        lappend queue [$output getNet]
      }
    }
  }
  return $cells
}
set credit_fanin [dict create]
if {[llength $credit_pins]} {
  set credit_fanin [db_cells [get_fanin -to $credit_pins -only_cells -flat -levels 8]]
}
set reset_cells 0
if {[llength $credit_pins] && !$spare_guard_reset} {
  # Traced again with the reset tree as a stop, so that nothing behind it counts
  set stops [reset_tree]
  set reset_cells [dict size $stops]
  set kept [dict create]
  set front [lmap inst $counters { $inst findITerm D }]
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach terminal $front {
      set net [$terminal getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {[dict exists $stops [$driver getName]] || [dict exists $kept [$driver getName]]} continue
        dict set kept [$driver getName] $driver
        if {[is_register $driver] || [[$driver getMaster] isBlock]} continue
        foreach input [$driver getITerms] { if {[$input isInputSignal]} { lappend next $input } }
      }
    }
    set front $next
  }
  set credit_fanin $kept
}
if {[llength $credit_pins]} {
  dict for {name inst} $credit_fanin {
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [dict exists $guarded $name]} continue
    dict set guarded $name $inst
    incr credit_count
  }
}
foreach inst $counters {
  if {![dict exists $guarded [$inst getName]]} { dict set guarded [$inst getName] $inst; incr credit_count }
}

# Hold buffers of macro inputs are the HB and BUF cells in series behind each
# SRAM input other than the clock, whose buffers belong to the tree. The
# placement rows of a way channel that hold one are counted.
set hold_rows [dict create]
foreach macro $macros {
  foreach terminal [$macro getITerms] {
    if {![$terminal isInputSignal] || [[$terminal getMTerm] getSigType] eq "CLOCK"} continue
    set net [$terminal getNet]
    while {$net ne "NULL"} {
      set source ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set source [$other getInst] }
      }
      if {$source eq "" || ![regexp {^(HB\d+xp67|BUF)} [[$source getMaster] getName]]} break
      set channel [channel_of {*}[centre $source]]
      if {$channel >= 0} { dict set hold_rows "$channel,[lindex [$source getLocation] 1]" [$source getName] }
      set net [[$source findITerm A] getNet]
    }
  }
}

set floor [expr {max($strip_top, [um [[$block getCoreArea] yMin]])}]
set low {}
set over_macro {}
set near {}
set in_hold_row {}
set nearest 1e9
set nearest_pair "no spare cell"
set guarded_boxes [dict create]
dict for {name inst} $guarded { dict set guarded_boxes $name [edges $inst] }
set macro_boxes [lmap macro $macros { edges $macro }]
dict for {name inst} $spares {
  set box [edges $inst]
  lassign $box x0 y0 x1 y1
  if {$y0 < $floor - 0.01} { lappend low $name }
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 > $mx0 - $macro_halo + 0.01 && $x0 < $mx1 + $macro_halo - 0.01 &&
        $y1 > $my0 - $macro_halo + 0.01 && $y0 < $my1 + $macro_halo - 0.01} { lappend over_macro $name; break }
  }
  set closest 1e9
  dict for {other other_box} $guarded_boxes {
    set distance [box_distance $box $other_box]
    if {$distance < $closest} { set closest $distance }
    if {$distance < $nearest} { set nearest $distance; set nearest_pair "$name to $other" }
  }
  if {$closest < $keepout} { lappend near $name }
  set channel [channel_of {*}[centre $inst]]
  if {$channel >= 0 && [dict exists $hold_rows "$channel,[lindex [$inst getLocation] 1]"]} { lappend in_hold_row $name }
}
set evaluable [expr {[llength $slices] == $slice_count && $handshake_count > 0 && $credit_count > 0 && [dict size $spares] > 0}]
result spare_keepouts [expr {$evaluable && ![llength $low] && ![llength $over_macro] && ![llength $near] && ![llength $in_hold_row]}] \
  [format "%d cells below y %.2f um, %d within %.1f um of a macro, %d within %.0f um of %d handshake or %d credit cells (nearest %s, %s), %d in %d channel rows of %d channels with a hold buffer" \
    [llength $low] $floor [llength $over_macro] $macro_halo [llength $near] $keepout $handshake_count $credit_count \
    [expr {[dict size $spares] ? [format "%.2f um" $nearest] : "none"}] $nearest_pair [llength $in_hold_row] \
    [dict size $hold_rows] [llength $channels]]
foreach {label names} [list below $low macro $over_macro near $near hold_row $in_hold_row] {
  if {[llength $names]} { puts "  $label: [short_list $names]" }
}
puts "  handshake $handshake_count cells ($shared_registers registers), credit counters $credit_count cells ([llength $counters] registers)[expr {$spare_guard_reset ? "" : ", reset distribution of $reset_cells cells left out"}]"

# ------------------------------------------------------------------------------
# Chain balance
# ------------------------------------------------------------------------------
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result spare_scan_balance [expr {![llength $broken] && $longest - $shortest <= 1 && $shortest > 0}] \
  "[llength $lengths] chains of $shortest to $longest flops, [llength $broken] broken [short_list $broken]"

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
# Spares are binned on a 10 um grid. Rings of bins are searched outward until
# no spare in the next ring can be nearer than the one found.
set bin_size 10.0
set group_centres [dict create]
foreach type $spare_types { set spare_count($type) 0 }
dict for {number cells} $groups {
  set xs {}
  set ys {}
  dict for {kind inst} $cells {
    lassign [centre $inst] x y
    set type [regsub {_[01]$} $kind ""]
    if {[info exists spare_count($type)] && ![dict exists $used [$inst getName]]} {
      lappend bins($type,[expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]) [list $x $y [$inst getName]]
      incr spare_count($type)
    }
    lappend xs $x
    lappend ys $y
  }
  dict set group_centres $number [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set ring_limit [expr {int(max($die_width, $die_height) / $bin_size) + 1}]

proc nearest_spare {type x y} {
  set column [expr {int($x / $::bin_size)}]
  set row [expr {int($y / $::bin_size)}]
  set best 1e9
  set best_name ""
  for {set ring 0} {$ring <= $::ring_limit} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
        if {![info exists ::bins($type,$i,$j)]} continue
        foreach spare $::bins($type,$i,$j) {
          lassign $spare sx sy name
          set distance [expr {abs($sx - $x) + abs($sy - $y)}]
          if {$distance < $best} { set best $distance; set best_name $name }
        }
      }
    }
    if {$best <= $ring * $::bin_size} break
  }
  return [list $best $best_name]
}

set start [clock milliseconds]
set reach [dict create]
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[dict exists $spares [$inst getName]]} continue
  lassign [centre $inst] x y
  set region [region_of $x $y]
  dict incr region_cells $region
  foreach type $spare_types {
    if {!$spare_count($type)} continue
    lassign [nearest_spare $type $x $y] distance spare
    if {![dict exists $reach $region $type] || $distance > [lindex [dict get $reach $region $type] 0]} {
      dict set reach $region $type [list $distance [$inst getName] $spare]
    }
  }
}
set reach_time [expr {([clock milliseconds] - $start) / 1000.0}]

# Control registers and control-domain spare flops
set control_flops {}
dict for {number cells} $groups {
  if {![dict exists $cells flop]} continue
  set clock [[[dict get $cells flop] findITerm CLK] getNet]
  if {[dict exists $used [[dict get $cells flop] getName]]} continue
  if {$clock ne "NULL" && [dict exists $control_nets [$clock getName]]} { lappend control_flops [dict get $cells flop] }
}
set control_far 0.0
set control_far_pair "no control spare flop"
set flop_centres [lmap flop $control_flops { list {*}[centre $flop] [$flop getName] }]
foreach register [expr {[llength $control_flops] ? $control_registers : {}}] {
  lassign [centre $register] x y
  set best 1e9
  set best_name ""
  foreach flop $flop_centres {
    lassign $flop fx fy name
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} { set best $distance; set best_name $name }
  }
  if {$best > $control_far} { set control_far $best; set control_far_pair "[$register getName] to $best_name" }
}
set bound [expr {$control_reach eq "" ? "no limit set" : [format "limit %.1f um" $control_reach]}]
result spare_control_reach [expr {[llength $control_flops] && [llength $control_registers] \
  && ($control_reach eq "" || $control_far <= $control_reach)}] \
  [format "%d control registers, %d free control spare flops, farthest %.1f um (%s), %s" \
    [llength $control_registers] [llength $control_flops] $control_far $control_far_pair $bound]

# Way channels: groups by their centre, gaps along each channel including
# its two ends
set channel_gap 0.0
set channel_gap_at ""
set per_channel {}
set index 0
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set ys {}
  dict for {number position} $group_centres {
    if {[channel_of {*}$position] == $index} { lappend ys [lindex $position 1] }
  }
  set ys [lsort -real $ys]
  lappend per_channel [llength $ys]
  set previous $y0
  foreach y [concat $ys $y1] {
    if {$y - $previous > $channel_gap} {
      set channel_gap [expr {$y - $previous}]
      set channel_gap_at [format "channel at x %.2f, y %.1f to %.1f um" $x0 $previous $y]
    }
    set previous $y
  }
  incr index
}
if {![llength $per_channel]} { set per_channel 0 }
result spare_channel_pitch [expr {[llength $slices] == $slice_count && [llength $channels] && $channel_gap <= $channel_pitch}] \
  [format "%d of %d slices in %d channels, %d to %d groups each, largest gap %.1f um (%s), limit %.0f um" \
    [llength $slices] $slice_count [llength $channels] [tcl::mathfunc::min {*}$per_channel] \
    [tcl::mathfunc::max {*}$per_channel] $channel_gap $channel_gap_at $channel_pitch]

# ------------------------------------------------------------------------------
# Reach table
# ------------------------------------------------------------------------------
set lines {}
lappend lines "Reach of spare cells, $database"
lappend lines "Largest Manhattan distance (um) from the centre of a standard cell of the region to the nearest spare of the type"
lappend lines ""
set header [format "%-14s %7s" region cells]
foreach type $spare_types { append header [format " %7s" $type] }
lappend lines $header
foreach region $region_names {
  set count [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0}]
  set line [format "%-14s %7d" $region $count]
  foreach type $spare_types {
    if {[dict exists $reach $region $type]} {
      append line [format " %7.1f" [lindex [dict get $reach $region $type] 0]]
    } else {
      append line [format " %7s" -]
    }
  }
  lappend lines $line
}
lappend lines ""
lappend lines [format "%-14s %-6s %7s  %-44s %s" region type um "farthest cell" "nearest spare"]
foreach region $region_names {
  foreach type $spare_types {
    if {![dict exists $reach $region $type]} continue
    lassign [dict get $reach $region $type] distance cell spare
    lappend lines [format "%-14s %-6s %7.1f  %-44s %s" $region $type $distance $cell $spare]
  }
}
lappend lines ""
lappend lines [format "Control registers to the nearest control-domain spare flop: %.1f um (%s)" $control_far $control_far_pair]
set stream [open $reports_dir/spares_reach.txt w]
puts $stream [join $lines \n]
close $stream
puts [join [lrange $lines 0 [expr {[llength $region_names] + 3}]] \n]
puts [format "check_spares: reach of %d cells in %.1f s, table in %s" [tcl::mathop::+ {*}[dict values $region_cells]] \
  $reach_time $reports_dir/spares_reach.txt]

set missing [lmap type $spare_types { expr {$spare_count($type) ? [continue] : $type} }]
if {[llength $missing]} { result spare_reach 0 "no spare [join $missing {, }] to measure reach from" }
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
