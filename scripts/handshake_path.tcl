# ==============================================================================
# handshake_path.tcl : worst request handshake path, point by point
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

set database [flow_env CHECK_DB]
set output   [flow_env HANDSHAKE_OUT]
set stage    [flow_env CLASSES_STAGE placement]
load_design $database
if {$stage ne "placement"} { constrain_behind_tree }
if {$stage eq "global_route"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Path
# ------------------------------------------------------------------------------
# The data part only: from the input port to req_ready, with each cell's
# place and the delay up to its output.
set path [lindex [find_timing_paths -path_delay max \
  -from [get_ports {req_valid[*] req_page[0] req_page[36] req_page[72] req_page[108]}] \
  -to [get_ports {req_ready[*]}]] 0]
if {$path eq ""} { error "handshake_path.tcl: no path from the request inputs to req_ready" }

set stream [open $output w]
puts $stream "point\tcell\tx_um\ty_um\tdelay_ps\tarrival_ps"
set previous ""
set entry ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  if {$entry eq ""} { set entry $arrival }
  if {[get_property $pin is_port]} {
    set cell port
    set terminal [$block findBTerm [get_full_name $pin]]
    set box [lindex [[lindex [$terminal getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
  } else {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set cell [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set x [expr {$x / $units}]
    set y [expr {$y / $units}]
  }
  set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
  puts $stream [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" [get_full_name $pin] $cell $x $y $delay $arrival]
  set previous $arrival
}
set inside [expr {$previous - $entry}]
puts $stream [format "inside\t\t\t\t%.1f\t" $inside]
puts $stream [format "slack\t\t\t\t%.1f\t" [get_property $path slack]]
close $stream
puts [format "handshake_path.tcl: %s to %s, %.1f ps inside the block, slack %.1f ps" \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $inside \
  [get_property $path slack]]
