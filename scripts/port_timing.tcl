# ==============================================================================
# port_timing.tcl : port timing from the routed block or its model
# ==============================================================================
# Run in OpenSTA, one corner and one side a session. PORT_SIDE block times
# the views' netlist with its parasitics under the functional SDC; PORT_SIDE
# model times the corner's Liberty model in a wrapper, with the partner
# registers clocked at the block's reference latency that the block side wrote.
# VIEW_PERIOD and PORT_BUDGETS give the core period and the budget of each
# interface (ps), by default those of the released constraints.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "port_timing.tcl: $name is not set" }
  return $default
}
set platform_dir [setting PLATFORM_DIR]
set view_dir     [setting VIEW_DIR]
set corner       [setting PORT_CORNER]
set side         [setting PORT_SIDE]
set func_sdc     [setting FUNC_SDC]
set table        [setting PORT_TABLE]
set view_period  [setting VIEW_PERIOD 851]
set budgets      [setting PORT_BUDGETS {req_in 340 req_ready 340 rsp_in 300 rsp_out 300 mem_in 465 mem_out 465
                                        csr_in 850 csr_out 850 ctl_clk_en 300}]
source [file join [file dirname [info script]] .. flow view_corners.tcl]

# Interfaces and their ports
set interfaces {
  req_in      in  clk     {req_valid[*] req_sid[*] req_page[*] req_write[*] req_tag[*]}
  req_ready   out clk     {req_ready[*]}
  rsp_in      in  clk     {rsp_ready[*]}
  rsp_out     out clk     {rsp_valid[*] rsp_tag[*] rsp_ppage[*] rsp_status[*]}
  mem_in      in  clk     {mem_arready mem_rvalid mem_rdata[*] mem_rid[*] mem_rresp[*] mem_rlast}
  mem_out     out clk     {mem_arvalid mem_araddr[*] mem_arid[*] mem_rready}
  csr_in      in  ctl_clk {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready
                           csr_arvalid csr_araddr[*] csr_rready}
  csr_out     out ctl_clk {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*]
                           csr_rresp[*] csr_irq}
  ctl_clk_en  in  clk     {ctl_clk_en}
}
foreach {name direction clock patterns} $interfaces {
  if {![dict exists $budgets $name] || ![string is double -strict [dict get $budgets $name]]} {
    error "port_timing.tcl: PORT_BUDGETS gives no budget for $name"
  }
}
set reference_file $view_dir/port_reference_$corner.txt
set resets {rst_n ctl_rst_n}

suppress_msg 1212

proc ps {time} { format %.1f [sta::time_sta_ui $time] }

# Reference latency of one port's clock, late (max) or early (min), as its
# budget sees it: from an input's paths, whose budget is taken off again, or
# from an output's required time, less the period, budget and uncertainty
proc port_latency {port direction clock budget period check} {
  if {$direction eq "in"} {
    set end [lindex [find_timing_paths -from $port -path_delay $check] 0]
  } else {
    set end [lindex [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $check] 0]
  }
  if {$end eq ""} { error "port_timing.tcl: no $check path at [get_full_name $port]" }
  if {$direction eq "in"} {
    set start [sta::time_sta_ui [[[$end path] start_path] arrival]]
    return [expr {$start - ($check eq "max" ? $budget : 0)}]
  }
  set required [sta::time_sta_ui [$end data_required_time]]
  expr {$check eq "max" ? $required - $period + $budget + 25 : $required - 8}
}

# Worst path end of one interface and check, as
# {slack arrival required port}
proc worst_end {ports direction check} {
  set side [dict get {setup max hold min} $check]
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -from [all_clocks] -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} { error "port_timing.tcl: no $check path [expr {$direction eq "in" ? "from" : "to"}] $ports" }
  set end [lindex $ends 0]
  set pins [[$end path] pins]
  set port [get_full_name [lindex $pins [expr {$direction eq "in" ? 0 : "end"}]]]
  list [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] $port
}

# ------------------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------------------
if {$side eq "block"} {
  foreach file [view_libraries $platform_dir $corner] { read_liberty $file }
  read_verilog $view_dir/iommu.v
  link_design iommu
  read_spef $view_dir/iommu.spef
  report_parasitic_annotation
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  set sdc_period [get_property [get_clocks clk] period]
  if {abs($sdc_period - $view_period) > 0.01} {
    error "port_timing.tcl: $func_sdc gives clk a period of $sdc_period ps, VIEW_PERIOD is $view_period ps"
  }

  # The reference latency of each clock, from one input and one output
  set reference {}
  foreach clock {clk ctl_clk} input {req_valid[0] csr_wvalid} output {rsp_valid[0] csr_rvalid} \
          pair {{req_in rsp_out} {csr_in csr_out}} period [list $view_period [expr {2 * $view_period}]] {
    set latencies {}
    foreach port [list $input $output] direction {in out} name $pair {
      foreach check {max min} {
        lappend latencies [port_latency [get_ports $port] $direction $clock [dict get $budgets $name] $period $check]
      }
    }
    dict set reference $clock $latencies
  }

  # Each interface's worst port, input or output, must see the late latency
  # that its clock's reference input gave, or its budget is not the SDC's.
  foreach {name direction clock patterns} $interfaces {
    set period [expr {$clock eq "clk" ? $view_period : 2 * $view_period}]
    if {$direction eq "in"} {
      set ends [find_timing_paths -from [get_ports $patterns] -path_delay max]
    } else {
      set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $patterns] -path_delay max]
    }
    if {![llength $ends]} { error "port_timing.tcl: no path of $name on $clock" }
    set path [[lindex $ends 0] path]
    set pin [expr {$direction eq "in" ? [[$path start_path] pin] : [$path pin]}]
    set port [get_ports [get_full_name $pin]]
    set late [port_latency $port $direction $clock [dict get $budgets $name] $period max]
    set expected [lindex [dict get $reference $clock] 0]
    puts [format "port_timing: %-10s budget %s ps, late latency %.2f ps at %s, %.2f ps at the reference" \
      $name [dict get $budgets $name] $late [get_full_name $port] $expected]
    if {abs($late - $expected) > 0.05} {
      error [format "port_timing.tcl: the budget of %s, %s ps, is %.2f ps off the one that %s gives" \
        $name [dict get $budgets $name] [expr {$late - $expected}] $func_sdc]
    }
  }

  set stream [open $reference_file w]
  dict for {clock latencies} $reference { puts $stream "$clock [lmap latency $latencies { format %.2f $latency }]" }
  close $stream
} elseif {$side eq "model"} {
  # ----------------------------------------------------------------------------
  # Model in a wrapper
  # ----------------------------------------------------------------------------
  foreach file [view_libraries $platform_dir $corner] { read_liberty $file }
  read_liberty $view_dir/iommu_[string tolower $corner].lib
  set ports {}
  set declarations {}
  set connections {}
  set stream [open $view_dir/iommu.v]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
      lappend connections ".$name\($name\)"
    }
    if {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7)} $line]} break
  }
  close $stream
  set wrapper $view_dir/port_wrapper_$corner.v
  set stream [open $wrapper w]
  puts $stream "module iommu_wrapper ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  iommu u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design iommu_wrapper

  set reference {}
  set stream [open $reference_file]
  foreach line [split [string trim [read $stream]] \n] { dict set reference [lindex $line 0] [lrange $line 1 end] }
  close $stream

  # The control clock is not a pin of the model: its ports are timed against
  # clk with the control clock's two core cycles.
  create_clock -name clk -period $view_period [get_ports clk]
  set_clock_uncertainty -setup 25 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  # The model's clock tree arcs count only under a propagated clock.
  set_propagated_clock [get_clocks clk]
  # The model's delay arcs carry no derate, its checks do: the block is
  # derated as a cell, as the integration notes ask.
  set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
  set_timing_derate -late 1.05 -cell_delay [get_cells u_block]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
  foreach {name direction clock patterns} $interfaces {
    lassign [dict get $reference $clock] in_late in_early out_late out_early
    set budget [dict get $budgets $name]
    set group [get_ports $patterns]
    if {$direction eq "in"} {
      set_input_delay -clock clk -max [expr {$budget + $in_late}] $group
      set_input_delay -clock clk -min $in_early $group
    } else {
      set_output_delay -clock clk -max [expr {$budget - $out_late}] $group
      set_output_delay -clock clk -min [expr {-$out_early}] $group
    }
    if {$clock eq "ctl_clk"} {
      set_multicycle_path -setup 2 [expr {$direction eq "in" ? "-from" : "-to"}] $group
      set_multicycle_path -hold 1 [expr {$direction eq "in" ? "-from" : "-to"}] $group
    }
  }

  # Reset assertion, bounded as in the functional SDC
  set_max_delay $view_period -ignore_clock_latency -from [get_ports $resets]
} else {
  error "port_timing.tcl: PORT_SIDE must be block or model"
}

# ------------------------------------------------------------------------------
# Reset arcs
# ------------------------------------------------------------------------------
# The delay from each reset pin to every output that it reaches is written as
# a row of its own, the worse of both edges. The resets are then cut from the
# clocked timing on both sides. Otherwise an output's slack in the block can be
# set by the reset's maximum delay, which the model's clocked slack never sees.
set stream [open $table a]
foreach reset $resets {
  set delays {}
  foreach end [find_timing_paths -from [get_ports $reset] -to [all_outputs] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 2] {
    set port [get_full_name [[$end path] pin]]
    set delay [sta::time_sta_ui [$end data_arrival_time]]
    if {![dict exists $delays $port] || $delay > [dict get $delays $port]} { dict set delays $port $delay }
  }
  foreach port [lsort -dictionary [dict keys $delays]] {
    puts $stream [join [list $corner $side reset $reset [format %.2f [dict get $delays $port]] $port] \t]
  }
  puts "port_timing: $reset reaches [dict size $delays] outputs"
}
close $stream
set_false_path -from [get_ports $resets]

# ------------------------------------------------------------------------------
# Table rows
# ------------------------------------------------------------------------------
# The worst path of each interface and check, then every port's worst slack at
# each edge and check, which is the slack at the port itself: through an
# input, at an output. A port whose net has no load inside the block is marked
# unused, because the slack of a port without any path reads there as its
# negative arrival, not as infinite.
set stream [open $table a]
foreach {name direction clock patterns} $interfaces {
  foreach check {setup hold} {
    lassign [worst_end [get_ports $patterns] $direction $check] slack arrival required port
    puts $stream [join [list $corner $side $name $check $slack $arrival $required $port] \t]
  }
}
foreach {name direction clock patterns} $interfaces {
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]
    set unused [expr {$side eq "block" && ![llength [get_pins -quiet -of_objects [get_nets $port_name]]]}]
    foreach check {setup hold} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_[dict get {setup max hold min} $check]_$edge]
        if {$unused} {
          set slack unused
        } elseif {[string is double -strict $slack] && abs($slack) < 1e6} {
          set slack [format %.2f $slack]
        } else {
          set slack none
        }
        puts $stream [join [list $corner $side $name $check $edge $slack $port_name] \t]
      }
    }
  }
}
close $stream
puts "port_timing: $side at $corner written to $table"
