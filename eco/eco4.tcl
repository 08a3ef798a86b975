# ==============================================================================
# eco4.tcl : stale-walk requests in the old epoch, on a routed database
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]
load_design [flow_env ECO_BASE_DB]
constrain_behind_tree
set block [ord::get_db_block]
set db [ord::get_db]
set patch_cells {}
set touched_nets {}
set new_count 0
set new_flops {}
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
# The database keeps the netlist's escaped brackets in instance names, and
# registers give only QN.
proc find_flop {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco4.tcl: $pattern matches [llength $found] cells" }
  return [lindex $found 0]
}

proc bit_flop {register bit} {
  return [find_flop "$register\\\[$bit\\\]\$*"]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco4.tcl: [$inst getName]/$pin is not connected" }
  return $net
}

proc inverted {register {bit ""}} {
  if {$bit eq ""} { return [tap [pin_net [find_flop "$register\$*"] QN]] }
  return [tap [pin_net [bit_flop $register $bit] QN]]
}

proc driver {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} { return $terminal }
  }
  return NULL
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { error "eco4.tcl: no port $name" }
  return [$port getNet]
}

proc new_net {} {
  set net [odb::dbNet_create $::block "eco4_net_[incr ::new_count]"]
  lappend ::touched_nets $net
  return $net
}

# A cell of the patch: PINS pairs each input with its net, and the output pin
# gets a new net, which is returned.
proc new_cell {master_name pins {output Y} {name ""}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco4.tcl: no cell $master_name" }
  if {$name eq ""} { set name "eco4_cell_[incr ::new_count]" }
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

# A new scan flop named as synthesis names the register, beside NEIGHBOUR
proc new_flop {name neighbour} {
  set inst [new_cell SDFHx1_ASAP7_75t_L {} "" [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm QN] connect [new_net]
  lappend ::new_flops [list $inst $neighbour]
  return $inst
}

proc connect_input {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::touched_nets $net
}

# The register's D pin takes the net that MAKE returns, given the released
# next state.
proc rewire_d {inst make} {
  set terminal [$inst findITerm D]
  set released_net [$terminal getNet]
  $terminal disconnect
  connect_input $inst D [{*}$make $released_net]
}

proc live_names {nets} {
  set names {}
  foreach net $nets {
    if {![catch {$net getName} name]} { lappend names $name }
  }
  return [lsort -unique $names]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A released net that the patch reads is tapped by a buffer beside its driver,
# so the patch adds one small input and no long wire to the released path.
set taps [dict create]
set tap_cells {}
proc tap {net {master BUFx2_ASAP7_75t_L}} {
  set key "[$net getId] $master"
  if {[dict exists $::taps $key]} { return [dict get $::taps $key] }
  set source [driver $net]
  if {$source eq "NULL"} { error "eco4.tcl: [$net getName] has no driver to tap" }
  set copy [new_cell $master [list A $net]]
  lappend ::tap_cells [list [lindex $::patch_cells end] [$source getInst]]
  dict set ::taps $key $copy
  return $copy
}

# The register's QN moves to a new net with its scan load, and the released
# net keeps the functional loads for the patch to drive. A scan load behind
# buffers or inverters that also drive functional loads moves to the new net,
# through an inverter where the path inverted, and its hold is padded later.
set rewired_scan {}
proc split_loads {flop} {
  set loads_net [pin_net $flop QN]
  set own_net   [new_net]
  [$flop findITerm QN] disconnect
  [$flop findITerm QN] connect $own_net
  set own_inverted ""
  set queue [list [list $loads_net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach terminal [$net getITerms] {
      if {![$terminal isInputSignal]} continue
      set inst [$terminal getInst]
      if {[[$terminal getMTerm] getName] eq "SI"} {
        $terminal disconnect
        if {$parity} {
          if {$own_inverted eq ""} { set own_inverted [new_cell INVx1_ASAP7_75t_L [list A $own_net]] }
          $terminal connect $own_inverted
        } else {
          $terminal connect $own_net
        }
        lappend ::touched_nets $net
        if {$net ne $loads_net} { lappend ::rewired_scan "[$inst getName]/SI" }
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend queue [list $output [expr {$parity ^ [regexp {INV} $master]}]]
    }
  }
  lappend ::touched_nets $loads_net
  return [list $own_net $loads_net]
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
proc limit_misses {} {
  set misses [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco4.tcl: limit report names $name, which is not found" }
      set net [[$inst findITerm $pin] getNet]
    } else {
      set net [[$::block findBTerm $name] getNet]
    }
    dict set misses [$net getName] 1
  }
  return $misses
}

# Misses of the released design under the layout tool's estimate, which are
# left alone
estimate_parasitics -placement
set released_misses [limit_misses]
puts "eco4.tcl: [dict size $released_misses] released nets miss a limit under the estimate"

# ------------------------------------------------------------------------------
# Miss handler
# ------------------------------------------------------------------------------
# A new-epoch request that links to a marked walk, by slot match or behind the
# record before it, moves to the old epoch. The entry takes the moved epoch
# through an XOR on each bank's match_epoch.
set phase_n {}
foreach bit {0 1} { lappend phase_n [inverted u_maintenance.inv_phase $bit] }
set epoch_n [inverted u_maintenance.epoch]
set drain   [new_cell NOR2x1_ASAP7_75t_L [list A [lindex $phase_n 0] B [lindex $phase_n 1]]]
set mark_n  [inverted u_maintenance.mark_stale]

set slot_stale_n {}
for {set slot 0} {$slot < 32} {incr slot} { lappend slot_stale_n [inverted u_miss_handler.slot_stale $slot] }

set moved_flops {}
set hit_side [dict create]
# The stale-slot OR is a tree of two-input gates with strong outputs, since
# the slot registers stand far from the entry registers and multi-input cells
# were too slow there.
foreach bank {0 1} {
  set level {}
  for {set slot 0} {$slot < 32} {incr slot 2} {
    set first [expr {$bank * 32 + $slot}]
    lappend level [new_cell OAI22x1_ASAP7_75t_L [list \
      A1 [inverted u_miss_handler.match_slot_hit $first] A2 [lindex $slot_stale_n $slot] \
      B1 [inverted u_miss_handler.match_slot_hit [expr {$first + 1}]] B2 [lindex $slot_stale_n [expr {$slot + 1}]]]]
    dict set hit_side [[lindex $patch_cells end] getName] {A1 B1}
  }
  foreach master {NOR2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_L} {
    set next {}
    foreach {a b} $level { lappend next [new_cell $master [list A $a B $b]] }
    set level $next
  }

  set match_stale [bit_flop u_miss_handler.match_stale $bank]
  set prior_flop  [new_flop "u_miss_handler.prior_stale\[$bank\]\$_DFF_P_" $match_stale]
  connect_input $prior_flop D [new_cell NAND2x1_ASAP7_75t_L [list A [tap [pin_net $match_stale QN]] B $mark_n]]
  set prior_n [new_cell OR3x1_ASAP7_75t_L [list A [inverted u_miss_handler.match_prior $bank] \
    B [inverted u_miss_handler.prior_created $bank] C [pin_net $prior_flop QN]]]
  set linked [new_cell NAND3x2_ASAP7_75t_L [list A [lindex $level 0] B [lindex $level 1] C $prior_n]]

  set record_n [lmap record {0 1 2 3} { inverted u_miss_handler.match_record_hit [expr {$bank * 4 + $record}] }]
  set no_record [new_cell AND4x1_ASAP7_75t_L [list A [lindex $record_n 0] B [lindex $record_n 1] \
    C [lindex $record_n 2] D [lindex $record_n 3]]]
  set valid [new_cell INVx1_ASAP7_75t_L [list A [inverted u_miss_handler.match_valid $bank]]]

  # The XOR takes the register's functional loads; its scan load stays.
  set epoch_flop [bit_flop u_miss_handler.match_epoch $bank]
  lassign [split_loads $epoch_flop] own_n loads_net
  set same   [new_cell XNOR2x2_ASAP7_75t_L [list A $own_n B $epoch_n]]
  set enable [new_cell AND4x1_ASAP7_75t_L [list A $valid B $no_record C $same D $drain]]
  set moved  [new_cell AND2x4_ASAP7_75t_L [list A $linked B $enable]]
  set xor   [new_cell XOR2x2_ASAP7_75t_L [list A $own_n B $moved] ""]
  [$xor findITerm Y] connect $loads_net
  lappend touched_nets $loads_net

  set moved_flop [new_flop "u_miss_handler.walk_moved\[$bank\]\$_DFF_P_" $epoch_flop]
  connect_input $moved_flop D $moved
  lappend moved_flops $moved_flop
}
puts "eco4.tcl: miss handler, [llength $patch_cells] cells"

# ------------------------------------------------------------------------------
# Outstanding counts
# ------------------------------------------------------------------------------
# The moved requests leave the current epoch's count for the other's. The
# moves are registered again beside the counts, and every functional load of
# each count register reads the count plus or minus m, with m of 0 to 2, so
# the next state and the completion test see it alike. Bit i flips when the bits below it carry or
# borrow, found by AND gates rather than a ripple. Registers give QN, so each
# bit's XOR turns the inverted count into the inverted sum.
set count_start [llength $patch_cells]
set late_flops {}
foreach bank {0 1} {
  set late_flop [new_flop "u_maintenance.moved_late\[$bank\]\$_DFF_P_" [bit_flop u_maintenance.outstanding [expr {$bank * 7}]]]
  connect_input $late_flop D [tap [pin_net [lindex $moved_flops $bank] QN] INVx2_ASAP7_75t_L]
  lappend late_flops $late_flop
}
set first_n  [pin_net [lindex $late_flops 0] QN]
set second_n [pin_net [lindex $late_flops 1] QN]
set one      [new_cell XOR2x2_ASAP7_75t_L [list A $first_n B $second_n]]
set two      [new_cell NOR2x1_ASAP7_75t_L [list A $first_n B $second_n]]
set epoch    [new_cell INVx1_ASAP7_75t_L [list A $epoch_n]]
set one_low  [new_cell AND2x2_ASAP7_75t_L [list A $one B $epoch_n]]
set two_low  [new_cell AND2x2_ASAP7_75t_L [list A $two B $epoch_n]]
set one_high [new_cell AND2x2_ASAP7_75t_L [list A $one B $epoch]]
set two_high [new_cell AND2x2_ASAP7_75t_L [list A $two B $epoch]]

# Count 0 counts down while epoch is 0, count 1 while it is 1.
foreach count {0 1} up [list [list $one_high $two_high] [list $one_low $two_low]] \
                    down [list [list $one_low $two_low] [list $one_high $two_high]] {
  set own   {}
  set loads {}
  for {set bit 0} {$bit < 7} {incr bit} {
    lassign [split_loads [bit_flop u_maintenance.outstanding [expr {$count * 7 + $bit}]]] own_n loads_net
    lappend own $own_n
    lappend loads $loads_net
  }
  set bits   [lmap net [lrange $own 0 5] { new_cell INVx1_ASAP7_75t_L [list A $net] }]
  set carry  [new_cell AO21x1_ASAP7_75t_L [list A1 [lindex $up 0] A2 [lindex $bits 0] B [lindex $up 1]]]
  set borrow [new_cell AO21x1_ASAP7_75t_L [list A1 [lindex $down 0] A2 [lindex $own 0] B [lindex $down 1]]]
  set flips  [list $one [new_cell OR2x2_ASAP7_75t_L [list A $carry B $borrow]]]
  foreach top {1 2 3 4 5} master {"" AND2x2_ASAP7_75t_L AND3x1_ASAP7_75t_L AND4x1_ASAP7_75t_L AND5x1_ASAP7_75t_L} {
    if {$master eq ""} {
      set ones  [lindex $bits 1]
      set zeros [lindex $own 1]
    } else {
      set ones_pins {}
      set zeros_pins {}
      foreach pin {A B C D E} index [lrange {1 2 3 4 5} 0 [expr {$top - 1}]] {
        if {$index eq ""} break
        lappend ones_pins $pin [lindex $bits $index]
        lappend zeros_pins $pin [lindex $own $index]
      }
      set ones  [new_cell $master $ones_pins]
      set zeros [new_cell $master $zeros_pins]
    }
    lappend flips [new_cell AO22x1_ASAP7_75t_L [list A1 $ones A2 $carry B1 $zeros B2 $borrow]]
  }
  foreach own_n $own loads_net $loads flip $flips {
    set xor [new_cell XOR2x2_ASAP7_75t_L [list A $own_n B $flip] ""]
    [$xor findITerm Y] connect $loads_net
  }
}
puts "eco4.tcl: outstanding counts, [expr {[llength $patch_cells] - $count_start}] cells"

# ------------------------------------------------------------------------------
# Version
# ------------------------------------------------------------------------------
# ID is word 0. A read loads the data register when the valid register's next
# state and the held address are both high, which also excludes a control
# reset. Version 0x03 becomes 0x04: bits 8 and 9 fall and bit 10 rises. The
# gate at each data register's D stands beside the register, since on
# revision A the released next state already ends in a weak spare cell.
set version_start [llength $patch_cells]
set word_n [lmap bit {0 1 2 3 4 5 6 7 8 9} { inverted u_csr_slave.ar_word $bit }]
set held   [new_cell INVx1_ASAP7_75t_L [list A [inverted u_csr_slave.ar_held]]]
set load   [new_cell AND2x2_ASAP7_75t_L [list A [tap [pin_net [find_flop "u_csr_slave.csr_rvalid\$*"] D]] B $held]]
set low    [new_cell AND5x1_ASAP7_75t_L [list A [lindex $word_n 0] B [lindex $word_n 1] C [lindex $word_n 2] \
                                          D [lindex $word_n 3] E [lindex $word_n 4]]]
set high   [new_cell AND5x1_ASAP7_75t_L [list A [lindex $word_n 5] B [lindex $word_n 6] C [lindex $word_n 7] \
                                          D [lindex $word_n 8] E [lindex $word_n 9]]]
set id     [new_cell AND3x1_ASAP7_75t_L [list A $low B $high C $load]]
set id_n   [new_cell INVx1_ASAP7_75t_L [list A $id]]
foreach {bit master term} [list 8 AND2x2_ASAP7_75t_L $id_n 9 AND2x2_ASAP7_75t_L $id_n 10 OR2x2_ASAP7_75t_L $id] {
  set flop [bit_flop u_csr_slave.csr_rdata $bit]
  set terminal [$flop findITerm D]
  set released_net [$terminal getNet]
  $terminal disconnect
  connect_input $flop D [new_cell $master [list A $released_net B $term]]
  lappend tap_cells [list [lindex $patch_cells end] $flop]
}
puts "eco4.tcl: version, [expr {[llength $patch_cells] - $version_start}] cells"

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
    error "eco4.tcl: [$flop getName] is clocked from $root, its neighbour [$neighbour getName] is not"
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Fill goes and comes back at the end. A new flop starts on its neighbour, a
# tap on the driver it taps, a gate at a D pin on its register, and any other
# gate amid the drivers of its inputs and the loads of its output; the
# legalizer then moves only new cells, every released cell being locked. With
# ECO4_BY_INPUTS set, a gate stands amid its drivers alone, so each level of a
# tree stays by the registers it reads, and the stale-slot tree stands by the
# match registers: the slot registers stand 65 um west of them, and only the
# 32 stale bits then cross the congested band between.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco4.tcl: $removed fill and decap cells removed"

foreach pair $new_flops {
  lassign $pair flop neighbour
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
  set placed([$flop getName]) 1
}
foreach pair $tap_cells {
  lassign $pair inst source
  $inst setLocation {*}[$source getLocation]
  $inst setPlacementStatus PLACED
  set placed([$inst getName]) 1
}
set gates [lmap inst $patch_cells { expr {[info exists placed([$inst getName])] ? [continue] : $inst} }]
set seed [lindex [lindex $new_flops 0] 1]
foreach inst $gates { $inst setLocation {*}[cell_centre $seed] }
set by_inputs [expr {[info exists ::env(ECO4_BY_INPUTS)] && $::env(ECO4_BY_INPUTS) eq "1"}]
for {set round 0} {$round < 16} {incr round} {
  foreach inst $gates {
    set xs {}
    set ys {}
    set only {}
    if {$by_inputs && [dict exists $hit_side [$inst getName]]} { set only [dict get $hit_side [$inst getName]] }
    foreach terminal [$inst getITerms] {
      set net [$terminal getNet]
      if {$net eq "NULL" || [$net isSpecial] || ($by_inputs && ![$terminal isInputSignal])} continue
      if {[llength $only] && [lsearch -exact $only [[$terminal getMTerm] getName]] < 0} continue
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
  puts [format "eco4.tcl: %-40s %6.2f um from %s" [$flop getName] \
    [ord::dbu_to_microns [expr {abs($x - $nx) + abs($y - $ny)}]] [$neighbour getName]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A link runs from a flop's QN or a scan input, through buffers and inverters
# that hold repair added, to the next flop's SI. Each new flop goes into one of
# the shortest chains, in front of the flop whose link passes nearest, so the
# chains stay as even as they were or within one flop of each other.
proc link_source {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set source [driver $net]
    if {$source eq "NULL"} { error "eco4.tcl: scan link [$net getName] is not driven" }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop [$inst getName]] }
    if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} { error "eco4.tcl: scan link [$net getName] reaches $master" }
    set net [pin_net $inst A]
  }
}

set new_names [lmap pair $new_flops { [lindex $pair 0] getName }]
set successor [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_names [$inst getName]] >= 0} continue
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
puts "eco4.tcl: chains of [lsort -integer -unique [dict values $length]] flops before the patch"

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

# Nearest pair first, among the chains that are shortest at that moment
set choices [lsort -integer -index 0 $choices]
set placed_flops [dict create]
while {[dict size $placed_flops] < [llength $new_flops]} {
  set shortest [tcl::mathfunc::min {*}[dict values $length]]
  set taken ""
  foreach choice $choices {
    lassign $choice cost next chain flop
    if {[dict exists $placed_flops [$flop getName]] || [dict get $length $chain] != $shortest} continue
    set taken $choice
    break
  }
  if {$taken eq ""} { error "eco4.tcl: no chain can take the remaining new flops" }
  lassign $taken cost next chain flop
  # the link may have changed since the choice was listed
  set link [pin_net $next SI]
  [$next findITerm SI] disconnect
  connect_input $flop SI $link
  connect_input $next SI [pin_net $flop QN]
  dict set placed_flops [$flop getName] 1
  dict set chain_of [$flop getName] $chain
  dict incr length $chain
  puts [format "eco4.tcl: %-40s chain %2d, in front of %s, link %.1f um" [$flop getName] $chain [$next getName] \
    [ord::dbu_to_microns $cost]]
}
set stream [open $results_dir/eco4_chains.txt w]
dict for {chain count} $length { puts $stream "chain $chain $count" }
close $stream
puts "eco4.tcl: chains of [lsort -integer -unique [dict values $length]] flops after the patch"

# ------------------------------------------------------------------------------
# Patch area
# ------------------------------------------------------------------------------
# The patch's own cells, before any repair, count toward utilization.
set patch_area 0.0
foreach inst $patch_cells {
  set master [$inst getMaster]
  set patch_area [expr {$patch_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set stream [open $results_dir/eco4_patch.txt w]
puts $stream [format "patch_cells %d\npatch_flops %d\npatch_area_um2 %.4f" [llength $patch_cells] [llength $new_flops] $patch_area]
close $stream
puts [format "eco4.tcl: %d cells of the patch, %d flops, %.2f um2" [llength $patch_cells] [llength $new_flops] $patch_area]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only what the patch broke is repaired: limits on the nets it loaded, and
# hold at the ends it created or rewired. Released cells and every net that
# the patch did not load are held, so the repair buffers and sizes only the
# patch's nets. Setup repair is not run, since it would rebuild the request
# handshake.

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
puts "eco4.tcl: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the limits' repair"
if {[llength $misses]} { error "eco4.tcl: nets still missing a limit: $misses" }

set ends {}
foreach pair $new_flops {
  lassign $pair flop neighbour
  lappend ends "[$flop getName]/D" "[$flop getName]/SI"
  foreach terminal [[pin_net $flop QN] getITerms] {
    if {[[$terminal getMTerm] getName] eq "SI"} { lappend ends "[[$terminal getInst] getName]/SI" }
  }
}
for {set bit 0} {$bit < 14} {incr bit} { lappend ends "[[bit_flop u_maintenance.outstanding $bit] getName]/D" }
set ends [concat $ends $rewired_scan]
foreach register {u_maintenance.inv_busy u_maintenance.inv_done_hold} { lappend ends "[[find_flop "$register\$*"] getName]/D" }
foreach bit {0 1} { lappend ends "[[bit_flop u_maintenance.inv_phase $bit] getName]/D" }
foreach bit {8 9 10} { lappend ends "[[bit_flop u_csr_slave.csr_rdata $bit] getName]/D" }
set hold_cell [lindex $hold_cells 0]
set padded 0
foreach end $ends {
  for {set round 0} {$round < 4} {incr round} {
    set path [find_timing_paths -to [get_pins $end] -path_delay min]
    if {$path eq "" || [get_property [lindex $path 0] slack] >= $hold_margin} break
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $end] -buffer_name eco4_hold -net_name eco4_hold_net
    incr padded
  }
}
puts "eco4.tcl: $padded hold cells at [llength $ends] new or rewired ends"
legalize

set epoch_ends {}
foreach inst [$block getInsts] {
  if {[string match {u_miss_handler.entry_epoch*} [string map {\\ {}} [$inst getName]]]} { lappend epoch_ends "[$inst getName]/D" }
}
foreach end [concat $ends $epoch_ends] {
  foreach kind {max min} {
    set path [find_timing_paths -to [get_pins $end] -path_delay $kind]
    if {$path ne ""} { puts [format "eco4.tcl: %s %-50s %7.1f ps" $kind $end [expr {[get_property [lindex $path 0] slack]}]] }
  }
}

# ------------------------------------------------------------------------------
# Area recovery
# ------------------------------------------------------------------------------
# Revision B has no room left at its 64% target, so it pays for the patch by
# downsizing placed cells where they stand, as ECO 2 did. ECO4_ROOM_UM2 gives
# the room that its floorplan check leaves before the patch. Only a cell that
# still has its size in revision A's placed database earns credit, and a
# downsized cell must keep 50 ps of setup slack on every path through it and
# 10 ps of hold slack on its own pins and on the drivers of its inputs. Clock
# tree cells, hold buffers on macro inputs, and the request handshake, credit
# counter and drain cells of ECO 2's recovery are left as they are.
proc plain {name} { string map {\\ {}} $name }
proc master_area {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }

proc added_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc added_area {} {
  set area 0.0
  foreach inst [added_cells] { set area [expr {$area + [master_area [$inst getMaster]]}] }
  return $area
}

set resized {}
set recovered 0.0
if {[info exists ::env(ECO4_ROOM_UM2)] && $::env(ECO4_ROOM_UM2) ne ""} {
  set recovery_setup_margin 50.0
  set recovery_hold_margin  10.0
  set smaller {
    OAI22x1 OAI22xp5  AOI22x1 AOI22xp5  NOR2x1 NOR2xp33  NAND2x1 NAND2xp5
    BUFx5 BUFx2  BUFx4 BUFx2  BUFx3 BUFx2
  }

  proc cell_names {cells} {
    set names [dict create]
    foreach cell $cells {
      set name [get_full_name $cell]
      if {$name ne ""} { dict set names $name 1 }
    }
    return $names
  }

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

  # Barred cells
  set handshake_from [get_fanout -from [get_ports {req_valid[*] req_page[0]}] -only_cells -flat]
  set reaches_ready  [cell_names [get_fanin -to [get_ports {req_ready[*]}] -only_cells -flat]]
  set barred [dict create]
  foreach cell $handshake_from {
    if {[dict exists $reaches_ready [get_full_name $cell]]} { dict set barred [get_full_name $cell] 1 }
  }
  set credit_flops [get_cells {u_req_port_*.credit_base*}]
  if {[llength $credit_flops] == 0} { error "eco4.tcl: no credit counter registers found" }
  foreach cell [get_fanin -to [get_pins -of_objects $credit_flops -filter "direction == input && name == D"] -only_cells -flat -levels 8] {
    dict set barred [get_full_name $cell] 1
  }
  set write_queue [get_cells {g_rsp[*].u_rsp_port.wq_ready*}]
  if {[llength $write_queue] == 0} { error "eco4.tcl: no write queue ready registers found" }
  foreach cell [get_fanout -from [get_pins -of_objects $write_queue -filter "direction == output"] -only_cells -flat] {
    dict set barred [get_full_name $cell] 1
  }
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
        dict set barred [plain [$cell getName]] 1
        set net [pin_net $cell A]
      }
    }
  }
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach terminal [$net getITerms] {
      if {![$terminal isInputSignal]} continue
      set inst [$terminal getInst]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] || [dict exists $barred [plain [$inst getName]]]} continue
      dict set barred [plain [$inst getName]] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }

  set placed_size [dict create]
  set stream [open [flow_env ECO_PLACED_CELLS]]
  while {[gets $stream line] >= 0} {
    if {[regexp {^#} $line] || $line eq ""} continue
    if {[llength $line] != 3} { error "eco4.tcl: unparsed line in the placed cell list: $line" }
    dict set placed_size [lindex $line 0] [lindex $line 1]
  }
  close $stream

  # 1 um2 beyond the patch covers the rounding of the room.
  set recovery_needed [expr {[added_area] + 1.0 - $::env(ECO4_ROOM_UM2)}]
  puts [format "eco4.tcl: %.2f um2 added against %.2f um2 of room, %.2f um2 to recover" [added_area] \
    $::env(ECO4_ROOM_UM2) $recovery_needed]

  estimate_parasitics -placement
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9a-z]+)_(ASAP7_75t_S?L)$} $master -> kind flavour]} continue
    if {![dict exists $smaller $kind] || [dict exists $barred [plain $name]] || ![dict exists $released $name]} continue
    if {![dict exists $placed_size $name] || [dict get $placed_size $name] ne $master} continue
    set target [$db findMaster "[dict get $smaller $kind]_$flavour"]
    if {$target eq "NULL"} continue
    lassign [pin_slacks $inst] setup hold
    if {$setup < $recovery_setup_margin + 20.0 || $hold < $recovery_hold_margin} continue
    set saving [expr {[master_area [$inst getMaster]] - [master_area $target]}]
    lappend candidates [list $saving $setup $inst $target]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $candidates]]
  puts "eco4.tcl: [llength $candidates] cells may be downsized"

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
  # A downsized cell that leaves a net over a limit takes its size back.
  set undone 0
  dict for {name value} [limit_misses] {
    if {[dict exists $misses_before $name]} continue
    foreach terminal [[$block findNet $name] getITerms] {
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
  if {[llength $misses]} { error "eco4.tcl: nets over a limit after recovery: [lrange $misses 0 9]" }
  puts [format "eco4.tcl: %d cells downsized, %.2f um2 recovered, %d undone for limits" [llength $resized] $recovered $undone]
  if {$recovered < $recovery_needed} { error [format "eco4.tcl: recovery reaches %.2f of %.2f um2" $recovered $recovery_needed] }
  foreach item $resized {
    foreach terminal [[$block findInst [lindex $item 0]] getITerms] {
      if {[$terminal getNet] ne "NULL" && ![[$terminal getNet] isSpecial]} { lappend touched_nets [$terminal getNet] }
    }
  }
}

# Added cells and downsized cells, for the floorplan check
set stream [open $results_dir/eco4_area.txt w]
puts $stream "# Written by eco/eco4.tcl: area that the patch adds and the cells it downsizes"
puts $stream [format "added_area_um2 %.4f" [added_area]]
puts $stream [format "recovered_um2 %.4f" $recovered]
foreach inst [added_cells] { puts $stream [list added [$inst getName]] }
foreach item $resized { puts $stream [list resized {*}[lrange $item 0 2]] }
close $stream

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
puts "eco4.tcl: [llength $rerouted] nets to route again, $added cells added in all"

global_connect
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco4.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 5_1_global_route
