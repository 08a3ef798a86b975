# ==============================================================================
# path_classes.tcl : failing setup endpoints counted by class
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

set database [flow_env CHECK_DB]
set output   [flow_env CLASSES_OUT]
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

# ------------------------------------------------------------------------------
# Class of a path
# ------------------------------------------------------------------------------
# The first rule that matches names the class.
set classes {handshake response_credits request_inputs axi4_port response_outputs other_ports crossings s3
             other_sram walkers_miss_handler other_internal}

proc is_port {pin} { get_property $pin is_port }

proc object_name {pin} {
  if {[is_port $pin]} { return [get_full_name $pin] }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc is_macro {pin} {
  if {[is_port $pin]} { return 0 }
  string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [object_name $start]
  set to [object_name $end]
  set start_port [is_port $start]
  set end_port [is_port $end]
  if {$start_port && [string match req_* $from] && $end_port && [string match req_ready* $to]} { return handshake }
  if {$start_port && [string match rsp_ready* $from]} { return response_credits }
  if {$start_port && [string match req_* $from]} { return request_inputs }
  if {($start_port && [string match mem_* $from]) || ($end_port && [string match mem_* $to])} { return axi4_port }
  if {$end_port && [string match rsp_* $to]} { return response_outputs }
  if {$start_port || $end_port} { return other_ports }
  set from_clock [get_full_name [get_property $path startpoint_clock]]
  set to_clock [get_full_name [get_property $path endpoint_clock]]
  if {$from_clock ne $to_clock} { return crossings }
  if {[is_macro $start] && [string match {u_lookup_pipe_*.s3_*} $to]} { return s3 }
  if {[is_macro $start] || [is_macro $end]} { return other_sram }
  foreach pattern {*u_walker.* u_miss_handler.* u_mem_read_port.*} {
    if {[string match $pattern $from] || [string match $pattern $to]} { return walkers_miss_handler }
  }
  return other_internal
}

# ------------------------------------------------------------------------------
# Failing endpoints
# ------------------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
foreach class $classes { set count($class) 0 }
set stream [open $output.endpoints w]
puts $stream "class\tslack_ps\tstart\tend"
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  incr count($class)
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $stream [format "%s\t%.1f\t%s\t%s" $class $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $stream

set stream [open $output w]
puts $stream "class\tfailing\tworst_ps\tstart\tend"
foreach class $classes {
  if {$count($class)} {
    lassign $worst($class) slack from to
    puts $stream [format "%s\t%d\t%.1f\t%s\t%s" $class $count($class) $slack $from $to]
  } else {
    puts $stream [format "%s\t0\t\t\t" $class]
  }
}
close $stream

# Worst path of each class in full
set stream [open $output.paths w]
close $stream
foreach class $classes {
  if {!$count($class)} continue
  lassign $worst($class) slack from to
  set stream [open $output.paths a]
  puts $stream "\n# $class"
  close $stream
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 >> $output.paths
}
puts "path_classes.tcl: [llength $paths] failing endpoints at $stage"

# ------------------------------------------------------------------------------
# Area table
# ------------------------------------------------------------------------------
# Placed cells by kind against the L-shaped core, as the floorplan check
# counts it
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $notch_width * $notch_height}]
foreach kind {logic taps macros spares fill} { set area($kind) 0.0; set cells($kind) 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spares
  } else {
    set kind logic
  }
  incr cells($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / $units / $units}]
}
set stream [open $output.area w]
puts $stream "kind\tcells\tarea_um2\tcore_pct"
set placed 0.0
foreach kind {logic taps macros spares} {
  puts $stream [format "%s\t%d\t%.1f\t%.2f" $kind $cells($kind) $area($kind) [expr {100 * $area($kind) / $core}]]
  set placed [expr {$placed + $area($kind)}]
}
puts $stream [format "placed\t\t%.1f\t%.2f" $placed [expr {100 * $placed / $core}]]
puts $stream [format "core\t\t%.1f\t100.00" $core]
close $stream
puts [format "path_classes.tcl: placed %.1f um2 of a %.1f um2 core (%.2f%%)" $placed $core [expr {100 * $placed / $core}]]
report_tns
report_worst_slack -max
