# ==============================================================================
# cts.tcl : one clock tree from clk, then timing repair
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
load_design $results_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
release_scan_enable
set_wire_rc -clock -layer $cts_clock_layer
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well ahead
# of the registers. Their clock pins are taken off the net here and hung on the
# nearest leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "cts.tcl: [$inst getName]/clk has no net" }
  lappend sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -apply_ndr root_only

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# A leaf is a tree buffer that drives register clock pins of the core branch,
# not of the control clock gate.
proc driver_of {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} { return [$terminal getInst] }
  }
  return NULL
}

proc behind_gate {inst} {
  for {set depth 0} {$depth < 32 && $inst ne "NULL"} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set inst [driver_of [$input getNet]]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] < 0} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set registers 0
  foreach terminal [$output getITerms] {
    if {[[$terminal getMTerm] getName] eq "CLK" && [string match SDFH* [[[$terminal getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || [behind_gate $inst]} continue
  set box [$inst getBBox]
  lappend leaves [list $inst $output [$box xMin] [$box yMin]]
}
if {![llength $leaves]} { error "cts.tcl: the tree has no leaf buffer for the SRAMs" }

# An SRAM clock pin is about 25 fF, as much as 50 flops. Hung on a register
# leaf it slowed that leaf's edges past the clock slew limit (158 ps at the
# slow corner on a BUFx4 leaf, 70 ps at the typical corner on a BUFx16f, r15
# and r16). Each SRAM therefore gets a buffer of its own beside its clock pin,
# fed from the input of the nearest leaf, so that it sits at the leaves' depth.
set db [ord::get_db]
set sram_buffer_master [$db findMaster $cts_sram_buffer]
set sram_count 0
foreach entry $sram_clock_pins {
  lassign $entry pin
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf inst net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  set feed [[$best findITerm A] getNet]
  set name [string map {. _ / _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x) - [ord::microns_to_dbu 3.0]}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr sram_count
}
puts "cts.tcl: $sram_count SRAM clock pins on buffers of their own beside register tree leaves"

if {$spare_groups} {
  source [file join [file dirname [info script]] spare_nets.tcl]
  puts "cts.tcl: [spare_share_nets CLK] spare flops moved to the leaf of a register"
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
constrain_behind_tree
estimate_parasitics -placement
report_clock_skew

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
# The delay cells, barred elsewhere, pad hold with fewer cells than buffers.
unset_dont_use $hold_cells
tighten_input_hold
set held [handshake_outputs]
if {[llength $held]} { set_dont_touch $held }
repair_timing -hold -hold_margin $hold_margin
if {[llength $held]} { unset_dont_touch $held }
set_dont_use $hold_cells
grow_walker_strip
detailed_placement
check_placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
save_stage 4_cts
