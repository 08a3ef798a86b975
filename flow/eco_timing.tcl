# ==============================================================================
# eco_timing.tcl : last timing repair on the routed design
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
load_design $results_dir/5_3_antenna.odb
constrain_behind_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing on the routed wires
# ------------------------------------------------------------------------------
# Parasitics extracted in a session of two corners leave the fast corner's
# hold far off (-52 ps where sign-off read +2): each corner reads them back.
proc extract_routed {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results_dir/5_4_eco.spef
  foreach corner {slow fast} { read_spef -corner $corner $::results_dir/5_4_eco.spef }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
extract_routed
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold only, with a margin for what sign-off's extraction reads apart from
# this one. Setup repair here read port paths 25 to 40 ps short of sign-off,
# and resized 12,000 cells for no gain (1.25 GHz grade). Input hold is taken
# as the SDC states: on extracted wires it read within 2 ps of sign-off.
global_route -start_incremental
unset_dont_use $hold_cells
set held [handshake_outputs]
if {[llength $held]} { set_dont_touch $held }
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
if {[llength $held]} { unset_dont_touch $held }
set_dont_use $hold_cells

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set spare_last_pass 1
if {$spare_groups} { source [file join [file dirname [info script]] spare_keepouts.tcl] }

# ------------------------------------------------------------------------------
# Wires to route again
# ------------------------------------------------------------------------------
# Every net of a new, resized or moved cell loses its wires and is routed
# again whole.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach terminal [$inst getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_timing.tcl: $changed cells new, resized or moved, [dict size $touched] nets to route again"

global_connect
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations -output_drc $reports_dir/eco_route_drc.rpt -verbose 0
set violations [check_antennas -report_file $reports_dir/antenna_eco.rpt]
puts "eco_timing.tcl: $violations antenna violations"
if {$violations > 0} { error "eco_timing.tcl: $violations antenna violations after the repair" }

extract_routed
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 5_4_eco
