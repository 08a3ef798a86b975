# ==============================================================================
# global_route.tcl : global routing and timing repair on its wires
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
load_design $results_dir/4_cts.odb
constrain_behind_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -congestion_report_file $reports_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
global_route -start_incremental
# Rebuffering after the tree leaves slews over the library's limit.
repair_design
repair_timing -setup -setup_margin $setup_margin
# The delay cells, barred elsewhere, pad hold with fewer cells than buffers.
unset_dont_use $hold_cells
tighten_input_hold
set held [handshake_outputs]
if {[llength $held]} { set_dont_touch $held }
repair_timing -hold -hold_margin $hold_margin
if {[llength $held]} { unset_dont_touch $held }
set_dont_use $hold_cells
if {$spare_groups} { source [file join [file dirname [info script]] spare_keepouts.tcl] }
grow_walker_strip
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 5_1_global_route
