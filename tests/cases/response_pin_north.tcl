# ==============================================================================
# response_pin_north.tcl : one response pin moved to the north edge
# ==============================================================================
# Revision C's responses leave on the east edge; this moves rsp_valid[2] to
# the middle of the north edge, keeping its layer and shape.
set block [ord::get_db_block]
set port [$block findBTerm {rsp_valid[2]}]
if {$port eq "NULL"} { error "response_pin_north.tcl: no port rsp_valid\[2\]" }
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
set x [expr {[[$block getDieArea] xMax] / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x [expr {$top - $width}] [expr {$x + $height}] $top
$pin setPlacementStatus PLACED
puts "response_pin_north.tcl: rsp_valid\[2\] moved to the north edge"
