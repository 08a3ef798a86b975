# ==============================================================================
# eco3_names.tcl : spare flops named after the registers they hold
# ==============================================================================
# Sourced by scripts/write_netlists.tcl for the proof of ECO 3. The proof
# pairs registers by name, and a spare flop keeps its own name in the layout,
# so the netlist copy gives each spare flop of the cell list the name that
# synthesis gave the patched register. A wrong pairing fails the proof.
set cell_list [file join [file dirname [info script]] eco3_cells.tsv]
set golden [read [open $::env(GOLDEN_NETLIST)]]
set stream [open $cell_list]
set renamed 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] cell type function
  if {![regexp {^FLOP (\S+)$} $function -> register]} continue
  set pattern "\\\\[string map {[ {\[} ] {\]} . {\.}} $register]\\\$_\[A-Z0-9_\]+"
  set names [lsort -unique [regexp -all -inline -- $pattern $golden]]
  if {[llength $names] != 1} { error "eco3_names.tcl: [llength $names] registers $register in $::env(GOLDEN_NETLIST)" }
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} { error "eco3_names.tcl: no cell $cell" }
  set name [string range [lindex $names 0] 1 end]
  $inst rename [string map {[ {\[} ] {\]}} $name]
  puts "eco3_names.tcl: $cell named $name"
  incr renamed
}
close $stream
if {$renamed != 2} { error "eco3_names.tcl: $renamed flops named, 2 expected" }
