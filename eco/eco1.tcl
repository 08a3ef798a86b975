# ==============================================================================
# eco1.tcl : access type of the fault record, on a routed 1.0 database
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]
load_design [flow_env ECO_BASE_DB]
constrain_behind_tree
set block [ord::get_db_block]
set db [ord::get_db]
set patch_cells {}
set touched_nets {}
set new_count 0
set released [dict create]
foreach inst [$block getInsts] { dict set released [$inst getName] 1 }

# Nets that the patch changes are routed again once it is done.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist access
# ------------------------------------------------------------------------------
# The database keeps the netlist's escaped brackets in instance names.
proc find_flop {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco1.tcl: $pattern matches [llength $found] cells" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1.tcl: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} { return $terminal }
  }
  return NULL
}

proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

proc new_net {} {
  set name "eco1_net_[incr ::new_count]"
  set net [odb::dbNet_create $::block $name]
  lappend ::touched_nets $net
  return $net
}

# A cell of the patch: PINS pairs each input with its net, and the output pin
# gets a new net, which is returned.
proc new_cell {master_name pins {output Y} {name ""}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco1.tcl: no cell $master_name" }
  if {$name eq ""} { set name "eco1_cell_[incr ::new_count]" }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  lappend ::patch_cells $inst
  if {$output eq ""} { return $inst }
  set net [new_net]
  [$inst findITerm $output] connect $net
  return $net
}

# Nets that carry a register's QN through buffers and inverters, each with
# its number of inversions
proc driven_copies {net} {
  set copies [list [list $net 0]]
  set queue $copies
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach terminal [$current getITerms] {
      if {![$terminal isInputSignal]} continue
      set inst [$terminal getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set item [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
      lappend copies $item
      lappend queue $item
    }
  }
  return $copies
}

# ------------------------------------------------------------------------------
# Cone copies
# ------------------------------------------------------------------------------
# A new bit is built as a copy of a released bit of the same record: every
# gate of the released bit's input cone that depends on that bit's data is
# copied, with the data replaced by the new bit's (buffered and inverted
# copies of the data by the new register's QN or one inverter of it), and every gate that does
# not (the entry selects and enables) is shared. The copy therefore adds no
# load to selection logic beyond one input per shared net.
proc copy_net {net} {
  set key [$net getId]
  if {[dict exists $::cone_map $key]} { return [dict get $::cone_map $key] }
  set source [driver $net]
  if {$source eq "NULL" || [is_storage [$source getInst]]} {
    dict set ::cone_map $key $net
    return $net
  }
  set inst [$source getInst]
  set inputs {}
  set changed 0
  foreach terminal [$inst getITerms] {
    if {![$terminal isInputSignal] || [$terminal getNet] eq "NULL"} continue
    set copy [copy_net [$terminal getNet]]
    if {$copy ne [$terminal getNet]} { set changed 1 }
    lappend inputs [[$terminal getMTerm] getName] $copy
  }
  if {!$changed} {
    dict set ::cone_map $key $net
    return $net
  }
  set copy [new_cell [[$inst getMaster] getName] $inputs [[$source getMTerm] getName]]
  dict set ::copied_from [[lindex $::patch_cells end] getName] $inst
  if {[info exists ::env(ECO_TRACE)]} { puts "copy [$inst getName] [[$inst getMaster] getName] -> [$copy getName]" }
  dict set ::cone_map $key $copy
  return $copy
}

set inverse_of [dict create]
set copied_from [dict create]

# Start a copy: DATA pairs each released register with the register that
# takes its place. Nets of one copy are shared by every bit built in it.
proc start_copy {data} {
  set ::cone_map [dict create]
  foreach {released replacement} $data {
    set target [pin_net $replacement QN]
    foreach item [driven_copies [pin_net $released QN]] {
      lassign $item copy inverted
      if {$inverted && ![dict exists $::inverse_of [$target getId]]} {
        dict set ::inverse_of [$target getId] [new_cell INVx1_ASAP7_75t_L [list A $target]]
      }
      dict set ::cone_map [$copy getId] [expr {$inverted ? [dict get $::inverse_of [$target getId]] : $target}]
    }
  }
}

# A new scan flop beside NEIGHBOUR
proc new_flop {name neighbour} {
  set inst [new_cell SDFHx1_ASAP7_75t_L {} "" [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm QN] connect [new_net]
  lappend ::new_flops [list $inst $neighbour]
  return $inst
}

# Names of the nets in a list, less those that the sweep destroyed
proc live_names {nets} {
  set names {}
  foreach net $nets {
    if {![catch {$net getName} name]} { lappend names $name }
  }
  return [lsort -unique $names]
}

proc connect_input {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::touched_nets $net
}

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
      if {$inst eq "NULL"} { error "eco1.tcl: limit report names $name, which is not found" }
      set net [[$inst findITerm $pin] getNet]
    } else {
      set net [[$::block findBTerm $name] getNet]
    }
    dict set misses [$net getName] 1
    if {[info exists ::env(ECO_TRACE)]} { puts "limit: $line" }
  }
  return $misses
}


# Limit misses of the released design under the layout tool's estimate
estimate_parasitics -placement
set released_misses [limit_misses]
puts "eco1.tcl: [dict size $released_misses] released nets miss a limit under the estimate"

set new_flops {}

# ------------------------------------------------------------------------------
# Drain record
# ------------------------------------------------------------------------------
# The drain's access type copies the drain's status bit 0, with each pending
# entry's status bit replaced by that entry's access type, and stands beside
# that status register.
set drain_status [find_flop "u_miss_handler.dr_status\\\[0\\\]*"]
set drain_flop   [new_flop "u_miss_handler.flt_write\$_DFFE_PP_" $drain_status]

set data [list $drain_status $drain_flop]
for {set entry 0} {$entry < 32} {incr entry} {
  lappend data [find_flop "u_miss_handler.entry_status\\\[$entry\\\]\\\[0\\\]*"] \
               [find_flop "u_miss_handler.entry_write\\\[$entry\\\]*"]
}
start_copy $data
connect_input $drain_flop D [copy_net [pin_net $drain_status D]]
set drain_cells [llength $patch_cells]
puts "eco1.tcl: drain access type, [expr {$drain_cells - 1}] gates"

# ------------------------------------------------------------------------------
# Fault log entries
# ------------------------------------------------------------------------------
# Each entry's new bit copies the same page bit of that entry, with the three
# records' page bits replaced by their access types: each bank's miss record
# register and the drain's new register.
set template_bit 20
set log_data {}
foreach bank {0 1} {
  lappend log_data [find_flop "u_lookup_pipe_$bank.mr_page\\\[$template_bit\\\]*"] \
                   [find_flop "u_lookup_pipe_$bank.mr_write*"]
}
lappend log_data [find_flop "u_miss_handler.flt_page\\\[$template_bit\\\]*"] $drain_flop

set log_flops {}
for {set entry 0} {$entry < 16} {incr entry} {
  set template [find_flop "u_fault_log.entry\\\[$entry\\\]\\\[$template_bit\\\]*"]
  set flop [new_flop "u_fault_log.entry\[$entry\]\[72\]\$_DFFE_PP_" $template]
  start_copy [concat $log_data [list $template $flop]]
  connect_input $flop D [copy_net [pin_net $template D]]
  lappend log_flops $flop
}
puts "eco1.tcl: fault log access types, [expr {[llength $patch_cells] - $drain_cells - 16}] gates"

# ------------------------------------------------------------------------------
# Read path and version
# ------------------------------------------------------------------------------
# Registers give only QN, so the head entry's bit is selected inverted by a
# tree of AO22 on the read pointer. A read loads the data register when the
# valid register's next state and the held address are both high, which also
# excludes a control reset.
set read_start [llength $patch_cells]
set pointer_n {}
set pointer {}
for {set bit 0} {$bit < 4} {incr bit} {
  set net [pin_net [find_flop "u_fault_log.read_pointer\\\[$bit\\\]*"] QN]
  lappend pointer_n $net
  lappend pointer [new_cell INVx1_ASAP7_75t_L [list A $net]]
}
set level [lmap flop $log_flops { pin_net $flop QN }]
for {set bit 0} {$bit < 4} {incr bit} {
  set next {}
  foreach {even odd} $level {
    lappend next [new_cell AO22x1_ASAP7_75t_L [list A1 $odd A2 [lindex $pointer $bit] B1 $even B2 [lindex $pointer_n $bit]]]
  }
  set level $next
}
set head_n [lindex $level 0]

set count_n [lmap bit {0 1 2 3 4} { pin_net [find_flop "u_fault_log.count\\\[$bit\\\]*"] QN }]
set word_n  [lmap bit {0 1 2 3 4 5 6 7 8 9} { pin_net [find_flop "u_csr_slave.ar_word\\\[$bit\\\]*"] QN }]
set held    [new_cell INVx1_ASAP7_75t_L [list A [pin_net [find_flop "u_csr_slave.ar_held*"] QN]]]
set load    [new_cell AND2x2_ASAP7_75t_L [list A [pin_net [find_flop "u_csr_slave.csr_rvalid*"] D] B $held]]

# FAULT_INFO is word 0x011
set empty   [new_cell AND5x1_ASAP7_75t_L [list A [lindex $count_n 0] B [lindex $count_n 1] C [lindex $count_n 2] \
                                            D [lindex $count_n 3] E [lindex $count_n 4]]]
set head    [new_cell NOR2x1_ASAP7_75t_L [list A $empty B $head_n]]
set zeros_low  [new_cell AND4x1_ASAP7_75t_L [list A [lindex $word_n 1] B [lindex $word_n 2] C [lindex $word_n 3] D [lindex $word_n 5]]]
set zeros_high [new_cell AND4x1_ASAP7_75t_L [list A [lindex $word_n 6] B [lindex $word_n 7] C [lindex $word_n 8] D [lindex $word_n 9]]]
set ones    [new_cell NOR2x1_ASAP7_75t_L [list A [lindex $word_n 0] B [lindex $word_n 4]]]
set info    [new_cell AND5x1_ASAP7_75t_L [list A $zeros_low B $zeros_high C $ones D $load E $head]]

# ID is word 0: the version's bit 8 falls and bit 9 rises
set zeros_first [new_cell AND5x1_ASAP7_75t_L [list A [lindex $word_n 0] B [lindex $word_n 1] C [lindex $word_n 2] \
                                                D [lindex $word_n 3] E [lindex $word_n 4]]]
set id      [new_cell AND4x1_ASAP7_75t_L [list A $zeros_first B $zeros_high C [lindex $word_n 5] D $load]]
set id_n    [new_cell INVx1_ASAP7_75t_L [list A $id]]

# Data register inputs: each released next state joins its term
foreach {bit master term} [list 4 OR2x2_ASAP7_75t_L $info 8 AND2x2_ASAP7_75t_L $id_n 9 OR2x2_ASAP7_75t_L $id] {
  set flop [find_flop "u_csr_slave.csr_rdata\\\[$bit\\\]*"]
  set terminal [$flop findITerm D]
  set released_net [$terminal getNet]
  $terminal disconnect
  connect_input $flop D [new_cell $master [list A $released_net B $term]]
}
puts "eco1.tcl: read path and version, [expr {[llength $patch_cells] - $read_start}] gates"

# ------------------------------------------------------------------------------
# Clock and scan enable
# ------------------------------------------------------------------------------
# Each new flop hangs on the leaf net of its neighbour. Both must trace to the
# same clock gate or clock port through buffers alone.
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

foreach pair $new_flops {
  lassign $pair flop neighbour
  connect_input $flop CLK [pin_net $neighbour CLK]
  connect_input $flop SE [pin_net $neighbour SE]
}
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} { source $::env(ECO_EDIT) }
foreach pair $new_flops {
  lassign $pair flop neighbour
  set root [clock_root [pin_net $flop CLK]]
  if {$root ne [clock_root [pin_net $neighbour CLK]]} {
    error "eco1.tcl: [$flop getName] is clocked from $root, its neighbour [$neighbour getName] is not"
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Fill goes and comes back at the end. A new flop starts on its neighbour, a
# copied gate on the gate it copies, and any other new gate amid the drivers
# of its inputs and the loads of its output; the legalizer then moves only new
# cells, every released cell being locked.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco1.tcl: $removed fill and decap cells removed"

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach pair $new_flops {
  lassign $pair flop neighbour
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
  set placed([$flop getName]) 1
}
set gates [lmap inst $patch_cells { expr {[info exists placed([$inst getName])] ? [continue] : $inst} }]
set free_gates {}
foreach inst $gates {
  if {[dict exists $copied_from [$inst getName]]} {
    $inst setLocation {*}[[dict get $copied_from [$inst getName]] getLocation]
  } else {
    $inst setLocation {*}[cell_centre $drain_status]
    lappend free_gates $inst
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $free_gates {
    set xs {}
    set ys {}
    foreach terminal [$inst getITerms] {
      set net [$terminal getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ([$terminal isInputSignal] && ![$other isOutputSignal])} continue
        lassign [cell_centre [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
}
foreach inst $gates { $inst setPlacementStatus PLACED }

# Released cells are locked around each legalization, so that only the
# patch's cells and its repair cells move.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::released [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize

foreach pair $new_flops {
  lassign $pair flop neighbour
  lassign [cell_centre $flop] x y
  lassign [cell_centre $neighbour] nx ny
  puts [format "eco1.tcl: %-40s %6.2f um from %s" [$flop getName] \
    [ord::dbu_to_microns [expr {abs($x - $nx) + abs($y - $ny)}]] [$neighbour getName]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A link runs from a flop's QN or a scan input, through buffers and inverters
# that hold repair added, to the next flop's SI. Each new flop goes into one of
# the shortest chains, in front of the flop whose link passes nearest, so the
# chains stay within one flop of each other.
proc link_source {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set source [driver $net]
    if {$source eq "NULL"} { error "eco1.tcl: scan link [$net getName] is not driven" }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop [$inst getName]] }
    if {![regexp {^(BUF|HB|INV)} $master]} { error "eco1.tcl: scan link [$net getName] reaches $master" }
    set net [pin_net $inst A]
  }
}

set successor [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $patch_cells $inst] >= 0} continue
  dict set successor [lindex [link_source [pin_net $inst SI]] 1] $inst
}
set chain_of [dict create]
set length [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set current "scan_in\[$chain\]"
  set count 0
  while {[dict exists $successor $current]} {
    set current [dict get $successor $current]
    dict set chain_of [$current getName] $chain
    set current [$current getName]
    incr count
  }
  dict set length $chain $count
}
puts "eco1.tcl: chains of [lsort -integer -unique [dict values $length]] flops before the patch"

# The shortest chains take one or two new flops and the others at most one,
# so that every chain ends one or two longer than the shortest was. Pairs of
# a new flop and a chain are taken nearest first, as long as the flops left
# can still reach every chain that needs one.
set shortest [tcl::mathfunc::min {*}[dict values $length]]
set room [dict create]
dict for {chain count} $length { dict set room $chain [expr {$shortest + 2 - $count}] }
set choices {}
foreach pair $new_flops {
  lassign $pair flop neighbour
  lassign [cell_centre $flop] x y
  set best [dict create]
  foreach {name chain} $chain_of {
    set next [$block findInst $name]
    set source [driver [pin_net $next SI]]
    if {$source eq "NULL"} continue
    lassign [cell_centre $next] nx ny
    lassign [cell_centre [$source getInst]] sx sy
    set cost [expr {abs($x - $nx) + abs($y - $ny) + abs($x - $sx) + abs($y - $sy)}]
    if {![dict exists $best $chain] || $cost < [lindex [dict get $best $chain] 0]} { dict set best $chain [list $cost $next] }
  }
  dict for {chain choice} $best { lappend choices [list {*}$choice $chain $flop] }
}
set choices [lsort -integer -index 0 $choices]
set placed_flops [dict create]
while {[dict size $placed_flops] < [llength $new_flops]} {
  set left [expr {[llength $new_flops] - [dict size $placed_flops]}]
  set needy [llength [lmap {chain count} $length { expr {$count == $shortest ? $chain : [continue]} }]]
  set taken ""
  foreach choice $choices {
    lassign $choice cost next chain flop
    if {[dict exists $placed_flops [$flop getName]] || [dict get $room $chain] == 0} continue
    set fills [expr {[dict get $length $chain] == $shortest}]
    if {$left - 1 < $needy - $fills} continue
    set taken $choice
    break
  }
  if {$taken eq ""} { error "eco1.tcl: no chain can take the remaining new flops" }
  lassign $taken cost next chain flop
  # the link may have changed since the choice was listed
  set link [pin_net $next SI]
  [$next findITerm SI] disconnect
  connect_input $flop SI $link
  connect_input $next SI [pin_net $flop QN]
  dict set placed_flops [$flop getName] 1
  dict set chain_of [$flop getName] $chain
  dict incr length $chain
  dict incr room $chain -1
  puts [format "eco1.tcl: %-40s chain %2d, in front of %s, link %.1f um" [$flop getName] $chain [$next getName] \
    [ord::dbu_to_microns $cost]]
}
set stream [open $results_dir/eco1_chains.txt w]
dict for {chain count} $length { puts $stream "chain $chain $count" }
close $stream
puts "eco1.tcl: chains of [lsort -integer -unique [dict values $length]] flops after the patch"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------
set swept 0
set queue [live_names $touched_nets]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set source [driver $net]
  if {$source eq "NULL" || [llength [$net getITerms]] > 1 || [is_storage [$source getInst]]} continue
  set inst [$source getInst]
  foreach terminal [$inst getITerms] {
    if {[$terminal isInputSignal] && [$terminal getNet] ne "NULL"} { lappend queue [[$terminal getNet] getName] }
  }
  set patch_cells [lsearch -all -inline -not -exact $patch_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr swept
}
puts "eco1.tcl: $swept dead gates swept"

# ------------------------------------------------------------------------------
# Patch area
# ------------------------------------------------------------------------------
# The patch's own cells, before any repair, count toward utilization as the
# placed content of release 1.0 does.
set patch_area 0.0
foreach inst $patch_cells {
  set master [$inst getMaster]
  set patch_area [expr {$patch_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set stream [open $results_dir/eco1_patch.txt w]
puts $stream [format "patch_cells %d\npatch_flops %d\npatch_area_um2 %.4f" [llength $patch_cells] [llength $new_flops] $patch_area]
close $stream
puts [format "eco1.tcl: %d cells of the patch, %d flops, %.2f um2" [llength $patch_cells] [llength $new_flops] $patch_area]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only what the patch broke is repaired: limits on the nets it loaded, and
# hold at the ends it created or rewired. Setup repair is not run, since the
# layout tool reads the request handshake about 35 ps worse than sign-off and
# would rebuild it.
# Limits are checked against the estimate that the layout tool gives the
# released design, whose own misses (estimated where sign-off extracts) are
# left alone: every released cell and every net that the patch did not load
# is held, so that the repair buffers and sizes only the patch's nets.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { lappend held_nets [$net getName] }
}
set loaded [live_names $touched_nets]
foreach name $loaded { set loaded_net($name) 1 }
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists loaded_net([$net getName])] && [llength [$net getITerms]] > 0} {
    set source [driver $net]
    if {$source ne "NULL" && [dict exists $released [[$source getInst] getName]]} { $net setDoNotTouch 1 }
  }
}
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design
legalize
estimate_parasitics -placement
set misses {}
foreach name [dict keys [limit_misses]] {
  if {![dict exists $released_misses $name]} { lappend misses $name }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
puts "eco1.tcl: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the limits' repair"
if {[llength $misses]} { error "eco1.tcl: nets still missing a limit: $misses" }

set ends {}
foreach pair $new_flops {
  lassign $pair flop neighbour
  lappend ends "[$flop getName]/D" "[$flop getName]/SI"
  foreach terminal [[pin_net $flop QN] getITerms] {
    if {[[$terminal getMTerm] getName] eq "SI"} { lappend ends "[[$terminal getInst] getName]/SI" }
  }
}
foreach bit {4 8 9} { lappend ends "[[find_flop "u_csr_slave.csr_rdata\\\[$bit\\\]*"] getName]/D" }
set hold_cell [lindex $hold_cells 0]
set padded 0
foreach end $ends {
  for {set round 0} {$round < 4} {incr round} {
    set path [find_timing_paths -to [get_pins $end] -path_delay min]
    if {$path eq "" || [get_property $path slack] >= $hold_margin} break
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $end] -buffer_name eco1_hold -net_name eco1_hold_net
    incr padded
  }
}
puts "eco1.tcl: $padded hold cells at [llength $ends] new or rewired ends"
legalize

foreach end $ends {
  foreach kind {max min} {
    set path [find_timing_paths -to [get_pins $end] -path_delay $kind]
    if {$path ne ""} { puts [format "eco1.tcl: %s %-50s %7.1f ps" $kind $end [get_property $path slack]] }
  }
}

# ------------------------------------------------------------------------------
# Wires to route again
# ------------------------------------------------------------------------------
# Every net with a new, moved or rewired pin loses its wire and is routed
# again whole.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  foreach terminal [$inst getITerms] {
    if {[$terminal getNet] ne "NULL" && ![[$terminal getNet] isSpecial]} { lappend touched_nets [$terminal getNet] }
  }
}
set rerouted {}
foreach name [live_names $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
set added [expr {[llength [$block getInsts]] - [dict size $released] + $removed}]
puts "eco1.tcl: [llength $rerouted] nets to route again, $added cells added in all"

global_connect
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco1.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 5_1_global_route
