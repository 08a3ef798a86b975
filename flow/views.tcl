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
  set name iommu_[string tolower $corner]
  write_timing_model -library_name $name -cell_name iommu $view_dir/$name.lib
} else {
  error "views.tcl: VIEW_STEP must be physical, constraints or model"
}
