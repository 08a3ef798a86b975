# ==============================================================================
# write_netlists.tcl : routed netlist and its copy without scan outputs
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]
set database   [flow_env CHECK_DB]
set output_dir [flow_env NETLIST_DIR]
read_db $database
set block [ord::get_db_block]

# Deliberate fault for the rejected case
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} { source $::env(NETLIST_EDIT) }

# Fill and decap cells hold no logic; a metal-only change keeps them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $output_dir/routed.v

# The RTL ties the scan outputs low and the chains drive them, so both sides
# of the proof leave them out.
set removed 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  odb::dbBTerm_destroy $port
  incr removed
}
if {$removed != $scan_chain_count} { error "write_netlists.tcl: $removed scan outputs found, $scan_chain_count expected" }
write_verilog -remove_cells $physical $output_dir/routed_no_scan_out.v
puts "write_netlists.tcl: $removed scan outputs removed"
