# ==============================================================================
# fill.tcl : filler and decap cells in every free site
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
load_design $results_dir/$routed_stage.odb

filler_placement $fill_cells
global_connect
check_placement

save_stage 6_1_fill
