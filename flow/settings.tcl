# ==============================================================================
# settings.tcl : layout settings of iommu, by stage
# ==============================================================================

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "settings.tcl: $name is not set" }
  return $default
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
set platform_dir   [flow_env PLATFORM_DIR]
set results_dir    [flow_env RESULTS_DIR]
set reports_dir    [flow_env REPORTS_DIR $results_dir/reports]
set func_sdc       [flow_env FUNC_SDC]
set thread_count   [flow_env THREADS 8]
set routed_stage   [flow_env ROUTED_STAGE 5_3_antenna]
set design_top     iommu
file mkdir $results_dir $reports_dir
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                         $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs     [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_64x28.lef]
set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set tie_cells      {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set fill_cells     {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
                    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                    DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc corner_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group [list INVBUF_${vt}_${tag}_nldm_220122 AO_${vt}_${tag}_nldm_211120 \
                        OA_${vt}_${tag}_nldm_211120 SIMPLE_${vt}_${tag}_nldm_211120] {
      lappend files $lib_dir/asap7sc7p5t_$group.lib.gz
    }
  }
  # The SRAM views are typical only; the SDC derates them.
  lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib
  return $files
}

# Libraries, wire values and constraints, as every stage after the netlist needs them
proc load_design {database} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
  }
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    read_verilog $database
    link_design $::design_top
  }
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  # M8 and M9 carry only the grid; give them the extraction rules' values so
  # that grid analysis can run.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $::dont_use_cells
}

# Shift paths are timed in the flow too, so that their hold is repaired. Setup
# from scan enable is left out: sign-off holds it at 0 in functional mode and
# times shift at 10 ns, so repairs would spend cells on paths that never bind.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# After the tree, clocks are propagated and port budgets count from the
# registers' mean clock arrival, so the constraints are read again.
proc constrain_behind_tree {} {
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  release_scan_enable
}

# The layout tool times an input's hold from the early clock latency at its
# reference register, which came out about 6 ps kinder than sign-off's timing
# of the same ports (r12). Hold repair therefore sees the core clock's inputs
# 10 ps earlier than the SDC states.
proc tighten_input_hold {} {
  set inputs [get_ports {req_valid[*] req_sid[*] req_page[*] req_write[*] req_tag[*] rsp_ready[*] mem_arready
                         mem_rvalid mem_rdata[*] mem_rid[*] mem_rresp[*] mem_rlast ctl_clk_en scan_in[*]}]
  set_input_delay {*}[at_mean_arrival clk] -min -10 $inputs
}

# The cells that drive req_ready. Where the grade places the handshake in
# its own box, hold repair leaves them alone: at global routing it once made
# a delay cell of one, which put 115 ps on the handshake (1.25 GHz grade).
proc handshake_outputs {} {
  if {![llength $::handshake_box]} { return {} }
  set cells {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports {req_ready[*]}]] -filter "direction == output"] {
    lappend cells [get_cells -of_objects $pin]
  }
  return $cells
}

# A cell that is fed from far east of the strip stays where the placer put
# it. Pulled into the strip, a buffer that repair put beside the miss handler
# left a 140 um wire on a flop output, 0.7 ns of slew (r15).
proc fed_from_afar {cell group} {
  set reach [ord::microns_to_dbu [expr {$::walker_right + $::walker_reach}]]
  foreach terminal [$cell getITerms] {
    if {![$terminal isInputSignal]} continue
    set net [$terminal getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal] || [[$source getInst] getGroup] eq $group} continue
      if {[lindex [[$source getInst] getLocation] 0] > $reach} { return 1 }
    }
  }
  return 0
}

# Only registers keep their module's name in the netlist, so the walker strip
# is filled out by connectivity: a cell whose every load lies in the strip
# joins it, back through the logic cones. Buffers that repairs insert join no
# group either and are taken in the same way.
proc grow_walker_strip {} {
  set block [ord::get_db_block]
  set group [$block findGroup walker_strip]
  if {$group eq "NULL"} { return }
  set queue [$group getInsts]
  set joined 0
  while {[llength $queue]} {
    set queue [lassign $queue member]
    foreach terminal [$member getITerms] {
      if {![$terminal isInputSignal]} continue
      set net [$terminal getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set cell [$source getInst]
        if {[$cell getGroup] ne "NULL" || [$cell isFixed] || [[$cell getMaster] isBlock]} continue
        if {[fed_from_afar $cell $group]} continue
        set inside 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal]} continue
          set driven [$output getNet]
          if {$driven eq "NULL" || [llength [$driven getBTerms]] > 0} { set inside 0; break }
          foreach load [$driven getITerms] {
            if {[$load getInst] ne $cell && [[$load getInst] getGroup] ne $group} { set inside 0; break }
          }
          if {!$inside} break
        }
        if {$inside} {
          $group addInst $cell
          lappend queue $cell
          incr joined
        }
      }
    }
  }
  puts "grow_walker_strip: $joined cells joined, [llength [$group getInsts]] in the walker strip"
}

# The reset's distribution: the cells fed only from the reset pins, the
# reset synchronizers' outputs and test_mode, through the buffers, inverters
# and test muxes that reach every register. Names of the cells.
proc reset_distribution {} {
  set block [ord::get_db_block]
  set tree_nets [dict create]
  set queue {}
  foreach name {rst_n ctl_rst_n test_mode} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "reset_distribution: no port $name" }
    lappend queue [$port getNet]
  }
  foreach inst [$block getInsts] {
    if {![regexp {^u_(core|ctl)_reset_sync\.stage2} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach terminal [$inst getITerms] {
      if {[$terminal isOutputSignal] && [$terminal getNet] ne "NULL"} { lappend queue [$terminal getNet] }
    }
  }
  if {[llength $queue] < 5} { error "reset_distribution: reset synchronizers not found" }
  foreach net $queue { dict set tree_nets [$net getName] 1 }
  set cells [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach terminal [$net getITerms] {
      if {![$terminal isInputSignal]} continue
      set inst [$terminal getInst]
      if {[dict exists $cells [$inst getName]] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set fed 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set other [$input getNet]
        if {$other eq "NULL" || ![dict exists $tree_nets [$other getName]]} { set fed 0; break }
      }
      if {!$fed} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        dict set tree_nets [[$output getNet] getName] 1
        lappend queue [$output getNet]
      }
    }
  }
  return [dict keys $cells]
}

# The credit counters' logic, for their spare keep-out: the gates within
# LEVELS cells of the D pins of REGISTERS, the reset's distribution left out.
# Names of the gates.
proc spare_credit_fanin {registers levels} {
  set skipped [dict create]
  foreach name [reset_distribution] { dict set skipped $name 1 }
  set found [dict create]
  set front {}
  foreach inst $registers { lappend front [$inst findITerm D] }
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach terminal $front {
      if {$terminal eq "NULL"} continue
      set net [$terminal getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || [dict exists $skipped [$driver getName]]} continue
      if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
      if {[dict exists $found [$driver getName]]} continue
      dict set found [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# Cells that the scan swap and the repairs add join the supplies here. The
# floorplan is saved before the connection rules exist.
proc save_stage {name {def 0}} {
  if {$name ne "2_1_floorplan"} { global_connect }
  write_db $::results_dir/$name.odb
  if {$def} { write_def $::results_dir/$name.def }
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The L outline: a 308 x 240 um box less its northeast corner (77 x 80 um).
# The core then holds the placed area at 58% (runs/r06_outline_58.rst).
set die_width      308.0
set die_height     240.0
set notch_width    [expr {$die_width / 4}]
set notch_height   [expr {$die_height / 3}]
set notch_x        [expr {$die_width - $notch_width}]
set notch_y        [expr {$die_height - $notch_height}]
set core_margin    1.08

# Regions (um)
set strip_top      21.0
set south_band_top 44.0
set walker_right   46.0
set walker_reach   30.0
set north_band_y   228.0
set strip_region   1
set handshake_box  {}

# Macros
set bank_x         {48.0 133.0}
# Stacked arrays stand 1 um apart, or the access to the lowest pins of the
# upper one comes too close to the array below.
set slice_rows_y   {45.0 88.0 140.0 183.0}
set channel_width  8.0
set context_x      {258.72 234.0}
set context_y      23.0
set replacement_y  26.0
set macro_halo     1.0

# Pins
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge   M4
set request_middle_x          154.0
set middle_pin_pitch          1.2
set pin_track_offset          0.012
set pin_track_pitch           0.048
set pin_depth                 0.084
set notch_pin_inset           0.12
set memory_pin_span           {24.0 228.0}
set pin_table                 ""
# Responses leave on the notch's edges; a rectangle puts them on the east edge.
set response_edge             notch
set response_pin_span         {}

# Instances found by name
set walker_patterns  {*u_walker.* u_mem_read_port.*}
set request_ports    {req_valid req_ready req_sid req_page req_write req_tag}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_pitch         5.4
set m6_width         0.288
set m6_pitch         5.4
set m7_width         0.544
set m7_pitch         10.8
set m8_width         2.0
set m8_pitch         6.25
set m9_width         1.6
set m9_pitch         12.5
set m6_m7_cut_pitch  0.078
set m8_m9_cut_pitch  0.114
set channel_straps   2
set strap_clearance  0.3
# Revision B's additions, drawn in the grid script when set: M9 straps at half
# pitch from the core edge up to this height (um, 0 for none), and two more M6
# pairs across each small array.
set south_m9_top     0
set array_m6_pairs   0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chain_count 16
set scan_cell_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_fanout 24
set scan_buffer      BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Releases 1.0 to 1.3 take their spares by ECO on the routed layout.
set spare_groups        0
set spare_groups_min    83
set spare_keepout       10.0
set spare_channel_pitch 30.0
set spare_grid_pitch    20.0
set spare_register_reach 25.0
# The credit counters' keep-out covers the gates within eight cells of their D
# pins; a revision that sets this leaves the reset's distribution out of it.
set spare_guard_reset   1
# The floorplan keeps channel rows for the groups under placement blockages;
# a revision that sets this frees those rows for the groups.
set spare_reserved_free 0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.62
set place_seed       1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set cts_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer  BUFx16f_ASAP7_75t_SL
set cts_max_skew     30
set cts_sram_buffer  BUFx8_ASAP7_75t_SL
set cts_clock_layer  M5
set setup_margin     0
set hold_margin      5
set eco_hold_margin  4

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.05 M7 0.05}
set route_iterations 64

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
set view_guard       1.5

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# A grade other than the release's sets its own values after these.
set flow_grade [flow_env FLOW_GRADE release]
if {$flow_grade ne "release"} {
  source [file join [file dirname [info script]] settings_$flow_grade.tcl]
}
