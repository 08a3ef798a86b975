# ==============================================================================
# early_ir.tcl : static drop of both supplies on the placed design
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
set power_dir  [flow_env POWER_DIR]
set ir_db      [flow_env IR_DB $results_dir/3_place.odb]
set bumps_file [flow_env BUMPS_FILE signoff/iommu_bumps.toml]
file mkdir $power_dir

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------
# Sign-off judges the drop at the typical corner, which no stage loads, so the
# typical views of the stages' libraries are read here in place of load_design.
define_corners typical
foreach file [string map {_SS_ _TT_} [corner_libraries slow]] { read_liberty -corner typical $file }
read_db $ir_db
read_sdc $func_sdc

# Macro powers in mW by master. The released figures are the default, and a
# grade passes its own in MACRO_POWER_MW.
set macro_mw [flow_env MACRO_POWER_MW {fakeram_256x64 2.5 fakeram7_64x28 0.4}]
if {[catch {dict size $macro_mw}]} { error "early_ir.tcl: MACRO_POWER_MW is not master and mW pairs: $macro_mw" }
dict for {master mw} $macro_mw {
  if {![string is double -strict $mw] || $mw <= 0} { error "early_ir.tcl: macro power $mw mW of $master is no positive number" }
}
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![dict exists $macro_mw $master]} { lappend unpowered $master }
}
if {[llength $unpowered]} { error "early_ir.tcl: no macro power for [lsort -unique $unpowered] ([llength $unpowered] macros)" }
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance. Sign-off takes 0.01 on both, a little
# above the extraction rules' values that load_design sets.
set_layer_rc -layer M8 -resistance 1e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1e-2 -capacitance 1e-10

# ------------------------------------------------------------------------------
# Cell power
# ------------------------------------------------------------------------------
set activity 0.1
set_power_activity -input -activity $activity -duty 0.5
estimate_parasitics -placement
report_power -corner typical

set corner [sta::find_corner typical]
set groups [sta::design_power $corner]
set cell_watts [expr {[lindex $groups 3] - [lindex $groups 19]}]

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------
# The specification's figure replaces the fakeram views' own internal power.
set macro_watts 0.0
set macro_count 0
set per_master {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set watts [expr {[dict get $macro_mw $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner typical
  set macro_watts [expr {$macro_watts + $watts}]
  incr macro_count
  dict incr per_master $master
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
set sources {}
set net ""
set stream [open $bumps_file]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || $line in {{[power]} {]}}} continue
  if {[regexp {^sources\.(\w+) = \[$} $line -> net]} continue
  if {$net ne "" && [regexp {^\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
    dict lappend sources $net [list $layer $x $y]
    continue
  }
  error "early_ir.tcl: unread line in $bumps_file: $line"
}
close $stream

# ------------------------------------------------------------------------------
# Drop analysis
# ------------------------------------------------------------------------------
# Each point feeds a 2 um square, the spacing of the points along a strap, so
# the strap is fed over the whole pad.
set supply     0.7
set limit_pct  3.0
set point_size 2.0
set results {}
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {![dict exists $sources $net]} { error "early_ir.tcl: $bumps_file has no sources for $net" }
  set vsrc_file $power_dir/$net.vsrc
  set stream [open $vsrc_file w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    puts $stream "$x, $y, $point_size, $volts"
  }
  close $stream

  set voltage_file $power_dir/$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -corner typical -vsrc $vsrc_file -voltage_file $voltage_file \
    -error_file $power_dir/$net.errors.txt

  set worst -1.0
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} { set worst $drop; set place [list $inst $x $y] }
  }
  close $stream
  if {$worst < 0} { error "early_ir.tcl: $voltage_file holds no pin of $net" }
  dict set results $net [list [llength [dict get $sources $net]] $worst $place]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
puts [format "early_ir: cells %.1f mW at activity %.2f, clk %.0f ps; %d macros %.1f mW" \
  [expr {$cell_watts * 1e3}] $activity [get_property [get_clocks clk] period] $macro_count \
  [expr {$macro_watts * 1e3}]]
puts "early_ir: macro powers [join [lmap {master count} $per_master { format "%d %s at %s mW" $count $master [dict get $macro_mw $master] }] {, }]"
set failed 0
dict for {net result} $results {
  lassign $result points worst place
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct > $limit_pct ? "FAIL" : "PASS"}]
  if {$pct > $limit_pct} { incr failed }
  puts [format "early_ir: %-4s %s %5.2f%% of %.1f V (%.1f mV), limit %.1f%%, %d feed points, worst at %s (%s, %s)" \
    $verdict $net $pct $supply [expr {$worst * 1e3}] $limit_pct $points {*}$place]
}
if {$failed} { exit 1 }
