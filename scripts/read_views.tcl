# ==============================================================================
# read_views.tcl : abstract and timing models read as a chip would
# ==============================================================================
# Run in OpenROAD with VIEW_DIR holding one revision's views, VIEW_OUTLINE its
# outline size in microns, PLATFORM_DIR the kit's platform and VIEW_PERIOD the
# core period in ps, by default the released one. The block is placed in an
# empty chip as a hard macro, linked to each corner's model, and its abstract,
# model and netlist are held against one another.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "read_views.tcl: $name is not set" }
  return $default
}
set view_dir     [setting VIEW_DIR]
set platform_dir [setting PLATFORM_DIR]
lassign [setting VIEW_OUTLINE] outline_width outline_height
set view_period  [setting VIEW_PERIOD 851]
set failures 0

proc verdict {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $view_dir/iommu.lef
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $view_dir/iommu_[string tolower $corner].lib
}
read_verilog $view_dir/port_wrapper_SS.v
link_design iommu_wrapper

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster iommu]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
verdict [expr {abs($width - $outline_width) < 1e-3 && abs($height - $outline_height) < 1e-3}] abstract_size \
  "SIZE $width BY $height, outline $outline_width x $outline_height"

set signal_pins {}
set supply_pins {}
set pin_layers {}
foreach terminal [$master getMTerms] {
  set layers {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] { dict incr pin_layers [[$box getTechLayer] getName] }
  }
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supply_pins [$terminal getName]
  } else {
    lappend signal_pins [$terminal getName]
  }
}
set obstructed {}
foreach box [$master getObstructions] { dict incr obstructed [[$box getTechLayer] getName] }
puts "abstract: [llength $signal_pins] signal pins, supply pins [lsort $supply_pins], pin shapes $pin_layers"
puts "abstract: obstruction shapes by layer $obstructed"
verdict [expr {[lsort $supply_pins] eq {VDD VSS}}] abstract_supplies "supply pins [lsort $supply_pins]"
set routing {M1 M2 M3 M4 M5 M6 M7 M8 M9}
verdict [expr {[lsort [dict keys $obstructed]] eq $routing}] abstract_obstructions "layers [lsort [dict keys $obstructed]]"

# The netlist's ports and the abstract's signal pins must be the same set.
set ports [lsort [lmap port [$block getBTerms] { $port getName }]]
verdict [expr {$ports eq [lsort $signal_pins]}] abstract_netlist_pins \
  "[llength $ports] netlist ports, [llength $signal_pins] abstract pins"

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------
foreach corner $corners {
  set missing [lmap port $ports { expr {[llength [get_lib_pins -quiet iommu_[string tolower $corner]/iommu/$port]] ? [continue] : $port }}]
  verdict [expr {![llength $missing]}] model_pins_$corner \
    "[llength $ports] ports found in the model[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"
}

# ------------------------------------------------------------------------------
# Placement in a chip
# ------------------------------------------------------------------------------
# The block goes in as a hard macro at a chip point; its outline must land at
# that point whatever the abstract's origin.
initialize_floorplan -die_area [list 0 0 [expr {$outline_width + 40}] [expr {$outline_height + 40}]] \
  -core_area [list 10 10 [expr {$outline_width + 30}] [expr {$outline_height + 30}]] -site asap7sc7p5t
set instance [$block findInst u_block]
$instance setLocation [ord::microns_to_dbu 20] [ord::microns_to_dbu 20]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
verdict [expr {abs([lindex $placed 0] - 20) < 1e-3 && abs([lindex $placed 1] - 20) < 1e-3}] placed_outline \
  "placed at 20 20, outline $placed"

# Timing through the models, one corner at a time
create_clock -name clk -period $view_period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
foreach corner $corners {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  report_checks -path_delay max -corner $corner -format end -group_path_count 2
  set worst [lindex [find_timing_paths -path_delay max -corner $corner] 0]
  set timed [expr {$worst ne "" && [string is double -strict [sta::time_sta_ui [$worst slack]]]}]
  verdict $timed model_timed_$corner [expr {$timed ? "worst setup [format %.1f [sta::time_sta_ui [$worst slack]]] ps with no external delay" : "no path through the model"}]
}

if {$failures} {
  puts "read_views: $failures failed"
  exit 1
}
puts "read_views: every item passed"
