# ==============================================================================
# views.tcl : hand-off views of a routed revision
# ==============================================================================
# VIEW_STEP physical writes the abstract, netlists and parasitics, constraints
# the written form of VIEW_SDC, and model the timing model of VIEW_CORNER alone.
source [file join [file dirname [info script]] settings.tcl]
set view_dir  [flow_env VIEW_DIR]
set view_step [flow_env VIEW_STEP]
file mkdir $view_dir

source [file join [file dirname [info script]] view_corners.tcl]

# Constraints behind the tree, as sign-off reads them
proc view_constraints {sdc_files} {
  set ::clock_tree_built 1
  foreach file $sdc_files { read_sdc $file }
  set_propagated_clock [all_clocks]
}

if {$view_step eq "physical"} {
  foreach file [view_libraries $platform_dir SS] { read_liberty $file }
  read_db $results_dir/6_final.odb

  # ----------------------------------------------------------------------------
  # Abstract
  # ----------------------------------------------------------------------------
  # Every layer that the block uses is blocked over the whole outline, pins
  # aside, so that the chip routes nothing over the block.
  write_abstract_lef -bloat_occupied_layers $view_dir/iommu.raw.lef

  # ----------------------------------------------------------------------------
  # Netlists
  # ----------------------------------------------------------------------------
  set physical_only {}
  foreach master [concat $fill_cells $tap_cell] { lappend physical_only $master }
  write_verilog -remove_cells $physical_only $view_dir/iommu.v
  write_verilog -include_pwr_gnd $view_dir/iommu_pg.v

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------
  # Extraction reads cut resistance from the technology, whose LEF has none:
  # the kit's via values are given to it in ohms.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/iommu.spef
} elseif {$view_step eq "constraints"} {
  foreach file [view_libraries $platform_dir SS] { read_liberty $file }
  read_db $results_dir/6_final.odb
  read_spef $view_dir/iommu.spef

  # ----------------------------------------------------------------------------
  # Written constraints
  # ----------------------------------------------------------------------------
  # The port budgets resolve to this layout's reference registers at the slow
  # corner, so the written file reads without sign-off's SDC procedures.
  set sdc [flow_env VIEW_SDC]
  view_constraints $sdc
  write_sdc -digits 6 $view_dir/[file rootname [file tail $sdc]].written.sdc
} elseif {$view_step eq "model"} {
  set corner [flow_env VIEW_CORNER]
  foreach file [view_libraries $platform_dir $corner] { read_liberty $file }
  read_db $results_dir/6_final.odb
  read_spef $view_dir/iommu.spef

  # ----------------------------------------------------------------------------
  # Timing model
  # ----------------------------------------------------------------------------
  # One corner a session, from constraints without the driving cells: the
  # driver would be counted into every arc, and the chip gives its own.
  view_constraints [flow_env MODEL_SDC]
  set period [get_property [get_clocks clk] period]
  set view_period [flow_env VIEW_PERIOD 851]
  if {abs($period - $view_period) > 0.01} {
    error "views.tcl: [flow_env MODEL_SDC] gives clk a period of $period ps, VIEW_PERIOD is $view_period ps"
  }

  # The chip's driver sees a model pin as the whole port net lumped into one
  # capacitance, and the model then adds that wire's delay behind the pin
  # once more (7.5 ps of hold on ctl_clk_en, whose net holds 21 fF). The early
  # delay of every input port's wire is therefore left out of the model.
  set input_nets [lmap port [all_inputs] { get_nets [get_full_name $port] }]
  set_timing_derate -early 0.0 -net_delay $input_nets

  set name iommu_[string tolower $corner]
  write_timing_model -library_name $name -cell_name iommu $reports_dir/$name.written.lib

  # ----------------------------------------------------------------------------
  # Check margins from the timer
  # ----------------------------------------------------------------------------
  # The writer passes over the full adders' CON to SN arcs, and so set the
  # setup of rsp_ready[2] 5.6 ps short at SS. Every input is timed again from
  # an ideal edge without uncertainty, where the margin of each check is the
  # first entry of its table. The resets are bounded by a maximum delay, not
  # by a check, and keep the writer's values.
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk rst_n ctl_rst_n}} { lappend data_inputs $port }
  }
  create_clock -name ideal -period $period
  set_clock_uncertainty 0 [all_clocks]
  set_input_transition 0 [all_inputs]
  set_input_delay -clock ideal 0 $data_inputs
  set_false_path -to [all_outputs]
  set margins {}
  foreach port $data_inputs {
    foreach {check edge property} {setup rise slack_max_rise setup fall slack_max_fall
                                   hold rise slack_min_rise hold fall slack_min_fall} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set margins [get_full_name $port] $check $edge [expr {$check eq "setup" ? $period - $slack : -$slack}]
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Model tables
  # ----------------------------------------------------------------------------
  # A check table short of its margin is raised by the difference. Table
  # lookups and the lumped port nets still leave the model up to 0.92 ps
  # optimistic, so every check grows by a guard band (view_guard, 1.5 ps) and
  # every delay arc moves outwards by it. The writer gives each delay arc as a
  # pair, the early one marked by sdf_cond.
  set guard $view_guard
  set ideal_templates {scalar}
  set template ""
  set raised 0
  set pin ""
  set type ""
  set shift ""
  set input [open $reports_dir/$name.written.lib]
  set output [open $view_dir/$name.lib w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      set indices {}
    } elseif {$template ne "" && [regexp {^\s*index_\d\("([^"]*)"\)} $line -> index]} {
      lappend indices [lindex [split $index ,] 0]
    } elseif {$template ne "" && [regexp {^\s*\}} $line]} {
      if {[lsort -unique $indices] eq "0"} { lappend ideal_templates $template }
      set template ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set pairs($pin) 0
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set early 0
    } elseif {[regexp {^\s*sdf_cond : } $line]} {
      set early 1
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge table] &&
              [regexp {^(setup|hold)_} $type -> check]} {
      if {$table ni $ideal_templates} { error "views.tcl: check table $table of $pin starts off ideal slews" }
      set shift first
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line] && $type in {rising_edge combinational}} {
      set shift [expr {$early ? -$guard : $guard}]
      incr pairs($pin) [expr {$early ? 1 : -1}]
    } elseif {$shift ne "" && [regexp {^\s*\}} $line]} {
      set shift ""
    } elseif {$shift ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      if {$shift eq "first"} {
        set written [lindex [split $numbers ,] 0]
        set short 0.0
        if {[dict exists $margins $pin $check $edge]} {
          set short [expr {max(0.0, [dict get $margins $pin $check $edge] - $written)}]
        }
        if {$short >= 0.05} {
          puts [format "views: %s %s %s raised by %.2f ps to the timer's margin" $pin $check $edge $short]
          incr raised
        }
        set shift [expr {$short + $guard}]
      }
      set line $head[join [lmap value [split $numbers ,] { format %.2f [expr {$value + $shift}] }] ,]$tail
    }
    puts $output $line
  }
  close $input
  close $output
  foreach pin [array names pairs] {
    if {$pairs($pin)} { error "views.tcl: the delay arcs of $pin are not in early and late pairs" }
  }
  puts "views: $name.lib written with a guard band of $guard ps, $raised check tables raised"
} else {
  error "views.tcl: VIEW_STEP must be physical, constraints or model"
}
