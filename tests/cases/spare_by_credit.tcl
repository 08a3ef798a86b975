# ==============================================================================
# spare_by_credit.tcl : a spare gate moved beside a credit counter register
# ==============================================================================
# Sourced by scripts/check_spares.tcl through CHECK_EDIT, on revision C's
# routed database, whose keep-out leaves the reset's distribution out.
set block [ord::get_db_block]
set register [$block findInst {u_req_port_0.credit_base[0]$_SDFF_PP1_}]
if {$register eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match {u_req_port_0.credit_base*} [$inst getName]]} { set register $inst; break }
  }
}
if {$register eq "NULL"} { error "spare_by_credit.tcl: no credit counter register of port 0" }

# The inverter of the group nearest the register goes 2 um north of it.
lassign [$register getLocation] target_x target_y
set nearest ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d{3})_inv_0$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst] }
}
set spare [lindex $nearest 1]
$spare setDoNotTouch 0
$spare setPlacementStatus PLACED
$spare setLocation $target_x [expr {$target_y + [ord::microns_to_dbu 2.0]}]
puts "spare_by_credit.tcl: [$spare getName] moved beside [$register getName]"
