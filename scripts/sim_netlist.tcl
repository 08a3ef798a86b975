# ==============================================================================
# sim_netlist.tcl : routed netlist for simulation, physical cells left out
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]
set database   [flow_env SIM_DB]
set output_dir [flow_env SIM_NETLIST_DIR]
read_db $database
set block [ord::get_db_block]

# Deliberate fault for the rejected case
if {[info exists ::env(SIM_EDIT)] && $::env(SIM_EDIT) ne ""} { source $::env(SIM_EDIT) }

write_verilog -remove_cells [concat $tap_cell $fill_cells] $output_dir/routed.v
puts "sim_netlist.tcl: netlist of $database written to $output_dir/routed.v"
