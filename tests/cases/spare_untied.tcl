# ==============================================================================
# spare_untied.tcl : spare-cell faults that the spare check must reject
# ==============================================================================
# Sourced by scripts/check_spares.tcl through CHECK_EDIT, on a routed database
# of revision A.
set block [ord::get_db_block]
set site 54
set row 270

# One input of a spare NAND2 cut from its tie
set nands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d{3}_nand2_0$} [$inst getName]]} { lappend nands [$inst getName] }
}
set nand [$block findInst [lindex [lsort $nands] 0]]
[$nand findITerm B] disconnect
puts "spare_untied.tcl: [$nand getName]/B cut from its tie"

# The first gate above the strip behind req_ready[0]
set nets [list [[$block findBTerm {req_ready[0]}] getNet]]
set target ""
while {[llength $nets] && $target eq ""} {
  set nets [lassign $nets net]
  foreach terminal [$net getITerms] {
    if {![$terminal isOutputSignal]} continue
    set inst [$terminal getInst]
    if {[[$inst getMaster] isSequential]} continue
    if {[lindex [$inst getLocation] 1] >= [ord::microns_to_dbu $strip_top]} { set target $inst; break }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
    }
  }
}
if {$target eq ""} { error "spare_untied.tcl: no handshake gate above the strip" }

# The group nearest that gate is moved 2 um north of it, rows and sites kept.
lassign [$target getLocation] target_x target_y
set nearest ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d{3})_flop$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [string range [$inst getName] 0 8]] }
}
set group [lindex $nearest 1]
set cells {}
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} { lappend cells $inst }
}
set left [tcl::mathfunc::min {*}[lmap inst $cells { lindex [$inst getLocation] 0 }]]
set bottom [tcl::mathfunc::min {*}[lmap inst $cells { lindex [$inst getLocation] 1 }]]
set shift_x [expr {$site * round(($target_x - $left) / double($site))}]
set shift_y [expr {$row * round(($target_y + [ord::microns_to_dbu 2.0] - $bottom) / double($row))}]
foreach inst $cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
}
puts "spare_untied.tcl: $group moved beside [$target getName]"
