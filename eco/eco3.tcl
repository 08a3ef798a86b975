# ==============================================================================
# eco3.tcl : context-write interrupt wired from spare cells
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]
set mode [flow_env ECO3_MODE layout]
if {$mode ni {dry splice layout}} { error "eco3.tcl: ECO3_MODE must be dry, splice or layout" }
load_design [flow_env ECO_BASE_DB]
set block [ord::get_db_block]
set script_dir [file dirname [info script]]
set cell_list [flow_env ECO3_CELLS $script_dir/eco3_cells.tsv]
set tap_list  [flow_env ECO3_TAPS $script_dir/eco3_taps.tsv]
set xp33_reach 40.0

# Deliberate fault for the rejected case
if {[info exists ::env(ECO3_CASE)] && $::env(ECO3_CASE) ne ""} { source $::env(ECO3_CASE) }

proc um {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }
proc plain {name} { string map {\\ {}} $name }

proc stop {message} {
  puts "eco3.tcl: STOP $message"
  exit 1
}

proc read_rows {file} {
  set rows {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend rows [split $line \t]
  }
  close $stream
  return $rows
}

proc driver {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} { return $terminal }
  }
  return NULL
}

proc pin_xy {terminal} {
  set box [$terminal getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Registers by their RTL names
# ------------------------------------------------------------------------------
# Synthesis appends the register's kind after a dollar sign, and the database
# escapes brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match spare_* $name]} {
    dict lappend registers $name $inst
  } elseif {[regexp {^([^$]+)\$_[A-Z]+} $name -> rtl_name] && [[$inst getMaster] isSequential]} {
    dict lappend registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { stop "no register $name" }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} { stop "[llength $found] registers named $name" }
  return [lindex $found 0]
}

# A net that only buffers from a port, followed back to the port
proc port_behind {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} { return "" }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# The released control reset, ~ctl_reset, from the reset synchronizer:
# stage2 -> NOR2 with test_mode -> AO21 with ctl_rst_n and test_mode
proc reset_nets {} {
  set stage2 [register u_ctl_reset_sync.stage2]
  set qn [[$stage2 findITerm QN] getNet]
  set loads [lmap t [$qn getITerms] { if {[$t isInputSignal]} { set t } else continue }]
  if {[llength $loads] != 1 || ![string match NOR2* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    stop "stage2 does not feed one NOR2"
  }
  set nor [[lindex $loads 0] getInst]
  set other [expr {[[lindex $loads 0] getMTerm] eq [[$nor findITerm A] getMTerm] ? "B" : "A"}]
  if {[port_behind [[$nor findITerm $other] getNet]] ne "test_mode"} { stop "the NOR2 after stage2 does not read test_mode" }
  set nor_out [[$nor findITerm Y] getNet]
  set loads [lmap t [$nor_out getITerms] { if {[$t isInputSignal]} { set t } else continue }]
  if {[llength $loads] != 1} { stop "the NOR2 after stage2 has [llength $loads] loads" }
  set ao [[lindex $loads 0] getInst]
  if {![string match AO21* [[$ao getMaster] getName]] || [[$ao findITerm B] getNet] ne $nor_out} {
    stop "the NOR2 after stage2 does not feed an AO21 at B"
  }
  if {[port_behind [[$ao findITerm A1] getNet]] ne "ctl_rst_n" || [port_behind [[$ao findITerm A2] getNet]] ne "test_mode"} {
    stop "the AO21 does not read ctl_rst_n and test_mode"
  }
  # The AO21's output and every copy of it behind buffers
  set nets [list [[$ao findITerm Y] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach t [[lindex $nets $index] getITerms] {
      if {![$t isInputSignal] || ![string match BUF* [[[$t getInst] getMaster] getName]]} continue
      lappend nets [[[$t getInst] findITerm Y] getNet]
    }
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set cells [read_rows $cell_list]
set taps [dict create]
set tap_rows [read_rows $tap_list]
foreach row $tap_rows {
  lassign $row key name pin value
  if {$pin eq "structure"} continue
  set inst [register $name]
  set terminal [$inst findITerm $pin]
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} { stop "$name has no net on $pin" }
  dict set taps $key [$terminal getNet]
}

# The reset copy nearest to the cells that read it
set readers {}
foreach row $cells {
  if {[string first =tap:rstn [lindex $row 4]] >= 0} { lappend readers [[$block findInst [lindex $row 0]] getLocation] }
}
set best ""
foreach net [reset_nets] {
  set reach 0
  foreach reader $readers {
    set nearest 1e12
    foreach t [$net getITerms] {
      lassign [[$t getInst] getLocation] x y
      set nearest [expr {min($nearest, abs($x - [lindex $reader 0]) + abs($y - [lindex $reader 1]))}]
    }
    set reach [expr {$reach + $nearest}]
  }
  if {$best eq "" || $reach < $best_reach} { set best $net; set best_reach $reach }
}
dict set taps rstn $best

set tap_report [open $results_dir/eco3_taps.txt w]
puts $tap_report "# Written by eco/eco3.tcl: each tap's net in [file tail [flow_env ECO_BASE_DB]]"
foreach row $tap_rows {
  lassign $row key name pin value
  set net [dict get $taps $key]
  puts $tap_report [format "%-10s %-32s %-9s %-24s %s" $key $name $pin [$net getName] $value]
}
close $tap_report
puts "eco3.tcl: [dict size $taps] taps found, the reset on [$best getName]"
if {$mode eq "dry"} { exit 0 }

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
if {$mode eq "layout"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

set touched [dict create]
set new_nets [dict create]
set used {}
proc target_net {spec group} {
  if {$spec eq "tie"} {
    set net [$::block findNet ${group}_tie]
    if {$net eq "NULL"} { stop "no tie net ${group}_tie" }
    return $net
  }
  if {[dict exists $::taps $spec]} { return [dict get $::taps $spec] }
  if {[regexp {^tap:(.+)$} $spec -> key] && [dict exists $::taps $key]} { return [dict get $::taps $key] }
  if {[string match eco3_* $spec]} {
    set net [$::block findNet $spec]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $spec] }
    dict set ::new_nets $spec $net
    return $net
  }
  stop "no net for $spec"
}

foreach row $cells {
  lassign $row name type function description pins
  if {[string match spare_* $name]} {
    set inst [$block findInst $name]
    set group [join [lrange [split $name _] 0 1] _]
  } else {
    set inst [register $name]
    set group ""
  }
  if {$inst eq "NULL"} { stop "no cell $name" }
  if {![string match ${type}_* [[$inst getMaster] getName]]} { stop "$name is [[$inst getMaster] getName], not $type" }
  lappend used $inst
  foreach pin_spec [split $pins " "] {
    lassign [split $pin_spec =] pin spec
    set terminal [$inst findITerm $pin]
    if {$terminal eq "NULL"} { stop "$name has no pin $pin" }
    set net [target_net $spec $group]
    set old [$terminal getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $terminal disconnect
    }
    $terminal connect $net
    dict set touched [$net getName] $net
  }
}

# Every new net has one driver and a load; every spare input outside the list
# stays on its group's tie net.
foreach {name net} $new_nets {
  set drivers [llength [lmap t [$net getITerms] { if {[$t isOutputSignal]} { set t } else continue }]]
  set loads [llength [lmap t [$net getITerms] { if {[$t isInputSignal]} { set t } else continue }]]
  if {$drivers != 1 || $loads < 1} { stop "$name has $drivers drivers and $loads loads" }
}
set tied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_} $name -> group] || [lsearch -exact $used $inst] >= 0} continue
  foreach terminal [$inst getITerms] {
    if {![$terminal isInputSignal] || [[$terminal getMTerm] getName] in {CLK SE SI}} continue
    if {[$terminal getNet] eq "NULL" || [[$terminal getNet] getName] ne "${group}_tie"} { stop "$name/[[$terminal getMTerm] getName] left its tie" }
    incr tied
  }
}
puts "eco3.tcl: [llength $used] cells connected, [dict size $new_nets] new nets, $tied unused spare inputs on their ties"

if {$mode eq "splice"} {
  write_db $results_dir/eco3_splice.odb
  exit 0
}

# ------------------------------------------------------------------------------
# Wires to route again
# ------------------------------------------------------------------------------
# A net that lost a pin loses its wires, or they would still reach the pin; a
# tapped net that only gains a pin keeps them, and the router adds the stub.
set gains_only [dict create]
foreach key [dict keys $taps] {
  if {![string match old:* $key]} { dict set gains_only [[dict get $taps $key] getName] 1 }
}
set rerouted 0
foreach {name net} $touched {
  if {[dict exists $gains_only $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco3.tcl: [dict size $touched] nets touched, $rerouted routed again whole, [expr {[dict size $touched] - $rerouted}] gain a stub"

global_connect
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco3.rpt
write_db $results_dir/5_1_global_route.odb

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations -output_drc $reports_dir/route_drc.rpt -verbose 0
check_antennas -report_file $reports_dir/antenna_eco3.rpt

# ------------------------------------------------------------------------------
# Drive of the new nets
# ------------------------------------------------------------------------------
set over 0
set stream [open $results_dir/eco3_nets.tsv w]
puts $stream "# Written by eco/eco3.tcl: driver and routed length of each new net"
puts $stream "net\tdriver\tcell\tlength_um\tloads"
foreach name [lsort [dict keys $new_nets]] {
  set net [$block findNet $name]
  set source [driver $net]
  set master [[[$source getInst] getMaster] getName]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts $stream [format "%s\t%s\t%s\t%.1f\t%d" $name [[$source getInst] getName] $master $length $loads]
  if {$wire eq "NULL"} { puts "eco3.tcl: $name is not routed"; incr over }
  if {[string match *xp33* $master] && $length > $xp33_reach} {
    puts [format "eco3.tcl: %s from %s is %.1f um, over %.0f um" $name $master $length $xp33_reach]
    incr over
  }
}
close $stream
if {$over} { error "eco3.tcl: $over new nets unrouted or over the reach of their driver" }

write_db $results_dir/5_3_antenna.odb
write_db $results_dir/6_1_fill.odb
