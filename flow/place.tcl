# ==============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
load_design $results_dir/2_3_scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

release_scan_enable

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------
global_placement -density $place_density -random_seed $place_seed -skip_routability
source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------
# Sizing inside the placer is left out: it grew the netlist by half against a
# clock that only the tree and the timing repair can judge.
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_initial_place \
  -keep_resize_below_overflow 0
estimate_parasitics -placement
repair_design
grow_walker_strip
detailed_placement
if {$spare_groups} { source [file join [file dirname [info script]] spares.tcl] }
check_placement

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 3_place 1
