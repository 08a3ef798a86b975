# ==============================================================================
# eco_paths.tcl : slack of the paths that an ECO must leave alone, and its own
# ==============================================================================
# Run in OpenROAD after scripts/check_flow.tcl, with CHECK_DIR holding its
# views, CHECK_CORNER set to slow (setup) or fast (hold), PLATFORM_DIR to the
# kit's platform and PATHS_OUT to the table to write.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "eco_paths.tcl: $name is not set" }
  return $default
}
set platform_dir [setting PLATFORM_DIR]
set check_dir    [setting CHECK_DIR]
set corner       [setting CHECK_CORNER]
set output       [setting PATHS_OUT]
set side         [dict get {slow max fast min} $corner]
set tag          [dict get {slow SS fast FF} $corner]
foreach view {check_flow.def check_flow.spef check_flow.sdcs} {
  if {![file exists $check_dir/$view]} { error "eco_paths.tcl: $check_dir/$view is missing" }
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group [list INVBUF_${vt}_${tag}_nldm_220122 AO_${vt}_${tag}_nldm_211120 OA_${vt}_${tag}_nldm_211120 \
                      SIMPLE_${vt}_${tag}_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x28.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $check_dir/check_flow.def
read_spef $check_dir/check_flow.spef

# The SDC is read behind the tree, as sign-off reads it.
set ::clock_tree_built 1
set stream [open $check_dir/check_flow.sdcs]
foreach file [split [string trim [read $stream]] \n] { read_sdc $file }
close $stream
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# One row a group: its name, its worst slack, and where that path starts and
# ends. A group whose objects the database lacks reads "absent".
proc worst {name args} {
  set paths [find_timing_paths -path_delay $::side {*}$args]
  if {[llength $paths] == 0} {
    puts $::stream [format "%s\t%s\tabsent\t\t" $name $::corner]
    return
  }
  set path [lindex $paths 0]
  puts $::stream [format "%s\t%s\t%.1f\t%s\t%s" $name $::corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set stream [open $output w]
puts $stream "group\tcorner\tslack_ps\tstart\tend"
worst handshake_page0_ready2 -from [get_ports {req_page[0]}] -to [get_ports {req_ready[2]}]
worst handshake_all -from [get_ports {req_valid[*] req_sid[*] req_page[*] req_write[*] req_tag[*]}] \
  -to [get_ports {req_ready[*]}]
set write_queue [get_cells -quiet {g_rsp[*].u_rsp_port.wq_ready*}]
worst drain_from_wq_ready -from $write_queue
set credit [get_pins -quiet -of_objects [get_cells -quiet {u_req_port_*.credit_base*}] -filter "direction == input && name == D"]
if {[llength $credit]} { worst credit_counters -to $credit } else { puts $stream [format "credit_counters\t%s\tabsent\t\t" $corner] }

# Each cell that an ECO downsized, by the worst slack through its output pin;
# its path's ends are not looked up, which would take a search a cell.
set property [dict get {max slack_max min slack_min} $side]
if {[info exists ::env(PATHS_CELLS)] && $::env(PATHS_CELLS) ne ""} {
  set cells_file [open $::env(PATHS_CELLS)]
  while {[gets $cells_file line] >= 0} {
    if {[lindex $line 0] ne "resized"} continue
    set name [string map {\\ {}} [lindex $line 1]]
    set driver_pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == output"]
    if {[llength $driver_pin] != 1} { error "eco_paths.tcl: downsized cell $name is not found" }
    set slack [get_property $driver_pin $property]
    if {$slack eq "" || $slack > 1e6} {
      puts $stream [format "resized %s\t%s\tabsent\t\t" $name $corner]
    } else {
      puts $stream [format "resized %s\t%s\t%.1f\t\t" $name $corner $slack]
    }
  }
  close $cells_file
}
foreach pattern {u_miss_handler.flt_write* u_fault_log.entry[*][72]* u_csr_slave.csr_rdata[3]* u_csr_slave.csr_rdata[4]* \
                 u_csr_slave.csr_rdata[8]* u_csr_slave.csr_rdata[9]*} {
  foreach cell [get_cells -quiet $pattern] {
    set data [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
    if {[llength $data]} { worst [get_full_name $cell] -to $data }
  }
}

# The registers that ECO 3's cell list drives, the completion pulses of the
# context write and the invalidation, and the interrupt and read data
if {[info exists ::env(PATHS_FLOPS)] && $::env(PATHS_FLOPS) ne ""} {
  set new_data {}
  foreach name $::env(PATHS_FLOPS) {
    set data [get_pins -quiet $name/D]
    if {[llength $data] != 1} { error "eco_paths.tcl: no flop $name" }
    worst "$name" -to $data
    lappend new_data $data
  }
  worst completion_pulse_ctx -from [get_cells -quiet {u_maintenance.ctx_done_hold*}] -to $new_data
}
worst completion_pulse_inv -from [get_cells -quiet {u_maintenance.inv_done_hold*}] \
  -to [get_pins -quiet -of_objects [get_cells -quiet {u_csr_slave.inv_done_flag*}] -filter "name == D"]
worst csr_irq -to [get_pins -quiet -of_objects [get_cells -quiet {u_csr_slave.csr_irq*}] -filter "name == D"]
worst csr_rdata -to [get_pins -quiet -of_objects [get_cells -quiet {u_csr_slave.csr_rdata*}] -filter "name == D"]
worst csr_rdata_port -to [get_ports {csr_rdata[*]}]
worst csr_irq_port -to [get_ports csr_irq]
if {[llength [get_cells -quiet {u_miss_handler.flt_write*}]] == 0} {
  puts $stream [format "new registers\t%s\tabsent\t\t" $corner]
}
close $stream
puts "eco_paths.tcl: [llength [split [string trim [read [open $output]]] \n]] rows in $output"
