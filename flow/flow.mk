# ==============================================================================
# flow.mk : stage targets from synthesis to GDS and picture
# ==============================================================================
# Included by the top-level Makefile after tools/tools.mk. Each stage reruns
# when the content of its inputs changes: a stamp holds the hash of the inputs
# and is rewritten only when that hash changes.

FLOW_DIR       ?= flow
BUILD_DIR      ?= build/iommu
REPORTS_DIR    ?= $(BUILD_DIR)/reports
LOGS_DIR       ?= $(BUILD_DIR)/logs
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC       ?= constraints/iommu_func.sdc
BUDGET_SDC     ?= constraints/iommu_synth.sdc
RTL_DIR        ?= rtl
RTL_FILES      ?= $(wildcard $(RTL_DIR)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
WALKERS        ?= 4
PYTHON         ?= $(or $(PYTHON_EXE),python3)
FLOW_GRADE     ?=
ROUTED_STAGE   ?= 5_3_antenna
GRADE_SETTINGS  = $(if $(FLOW_GRADE),$(FLOW_DIR)/settings_$(FLOW_GRADE).tcl)

export PLATFORM_DIR FUNC_SDC WALKERS FLOW_GRADE ROUTED_STAGE
export RESULTS_DIR = $(abspath $(BUILD_DIR))
export REPORTS_DIR := $(abspath $(REPORTS_DIR))

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------
# $(call stamp,NAME,FILES,WORDS): the stamp of a stage whose inputs are FILES
# and whose settings are WORDS
define stamp
$(BUILD_DIR)/.$(1).inputs: $(2) FORCE
	@mkdir -p $(BUILD_DIR) $(REPORTS_DIR) $(LOGS_DIR)
	@sha256sum $(2) > $$@.new && echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LAYOUT_COMMON = $(FLOW_DIR)/settings.tcl $(FUNC_SDC) $(GRADE_SETTINGS)

$(eval $(call stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUDGET_SDC),$(SYNTH_VERSION) $(WALKERS)))
$(eval $(call stamp,floorplan,$(BUILD_DIR)/1_synth.v $(LAYOUT_COMMON) $(FLOW_DIR)/floorplan.tcl \
  $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/spare_sites.tcl,$(LAYOUT_VERSION)))
$(eval $(call stamp,place,$(BUILD_DIR)/2_3_scan.odb $(LAYOUT_COMMON) $(FLOW_DIR)/place.tcl \
  $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spare_sites.tcl,$(LAYOUT_VERSION)))
$(eval $(call stamp,cts,$(BUILD_DIR)/3_place.odb $(LAYOUT_COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/spare_nets.tcl,$(LAYOUT_VERSION)))
$(eval $(call stamp,route,$(BUILD_DIR)/4_cts.odb $(LAYOUT_COMMON) $(FLOW_DIR)/global_route.tcl \
  $(FLOW_DIR)/spare_keepouts.tcl $(FLOW_DIR)/spare_sites.tcl $(FLOW_DIR)/spare_nets.tcl $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/antenna.tcl,$(LAYOUT_VERSION)))
$(eval $(call stamp,eco,$(BUILD_DIR)/5_3_antenna.odb $(LAYOUT_COMMON) $(FLOW_DIR)/eco_timing.tcl \
  $(FLOW_DIR)/spare_keepouts.tcl $(FLOW_DIR)/spare_sites.tcl $(FLOW_DIR)/spare_nets.tcl,$(LAYOUT_VERSION)))
$(eval $(call stamp,finish,$(BUILD_DIR)/$(ROUTED_STAGE).odb $(LAYOUT_COMMON) $(FLOW_DIR)/fill.tcl \
  $(FLOW_DIR)/final.tcl $(FLOW_DIR)/merge_gds.py,$(LAYOUT_VERSION)))
$(eval $(call stamp,picture,$(BUILD_DIR)/3_place.def $(BUILD_DIR)/6_final.def $(FLOW_DIR)/picture.tcl,))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.PHONY: synth floorplan place cts route finish gds picture check_floorplan check_floorplan_case FORCE \
  flow-ci check_flow check_flow_case check_flow_bad early equivalence
FORCE:

synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/.synth.inputs
	SYNTH_NETLIST=$(abspath $@) SYNTH_SDC=$(abspath $(BUILD_DIR)/1_synth.sdc) SYNTH_REPORTS=$(REPORTS_DIR) \
	RTL_FILES="$(abspath $(RTL_FILES))" FUNC_SDC=$(abspath $(FUNC_SDC)) SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) \
	$(call run_synthesis,$(LOGS_DIR)/1_synth.log)

floorplan: $(BUILD_DIR)/2_3_scan.odb
$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/.floorplan.inputs
	SYNTH_NETLIST=$(abspath $(BUILD_DIR)/1_synth.v) $(call run_layout,$(FLOW_DIR)/floorplan.tcl,$(LOGS_DIR)/2_1_floorplan.log)
	$(call run_layout,$(FLOW_DIR)/power_grid.tcl,$(LOGS_DIR)/2_2_power_grid.log)
	$(call run_layout,$(FLOW_DIR)/scan_swap.tcl,$(LOGS_DIR)/2_3_scan.log)

place: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/.place.inputs
	$(call run_layout,$(FLOW_DIR)/place.tcl,$(LOGS_DIR)/3_place.log)

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/.cts.inputs
	$(call run_layout,$(FLOW_DIR)/cts.tcl,$(LOGS_DIR)/4_cts.log)

route: $(BUILD_DIR)/5_3_antenna.odb
$(BUILD_DIR)/5_3_antenna.odb: $(BUILD_DIR)/.route.inputs
	$(call run_layout,$(FLOW_DIR)/global_route.tcl,$(LOGS_DIR)/5_1_global_route.log)
	$(call run_layout,$(FLOW_DIR)/detail_route.tcl,$(LOGS_DIR)/5_2_detail_route.log)
	$(call run_layout,$(FLOW_DIR)/antenna.tcl,$(LOGS_DIR)/5_3_antenna.log)

# A grade whose ROUTED_STAGE is 5_4_eco repairs the last violations on the
# routed wires before fill.
$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/.eco.inputs
	$(call run_layout,$(FLOW_DIR)/eco_timing.tcl,$(LOGS_DIR)/5_4_eco.log)

# The GDS merge uses the open layout viewer's library, as the layout tool
# streams no cell layouts.
finish gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/.finish.inputs
	$(call run_layout,$(FLOW_DIR)/fill.tcl,$(LOGS_DIR)/6_1_fill.log)
	$(call run_layout,$(FLOW_DIR)/final.tcl,$(LOGS_DIR)/6_final.log)
	$(call merge_gds,$(BUILD_DIR),$(LOGS_DIR))

# $(call merge_gds,FOLDER,LOGS): FOLDER/6_final.gds from FOLDER/6_final.def
define merge_gds
	$(PYTHON) $(FLOW_DIR)/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(1)/6_final.gds $(1)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	        $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  > $(2)/6_gds.log 2>&1 || { tail -20 $(2)/6_gds.log; exit 1; }
endef

# Pictures from DEF in the open layout viewer, without a window: the routed
# layout, and the placement density before fill
picture: $(BUILD_DIR)/picture/layout.png
$(BUILD_DIR)/picture/layout.png: $(BUILD_DIR)/.picture.inputs
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(abspath $(BUILD_DIR)/6_final.def) PICTURE_PNG=$(abspath $@) PICTURE_KIND=layout \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(LOGS_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/picture.log; exit 1; }
	PICTURE_DEF=$(abspath $(BUILD_DIR)/3_place.def) PICTURE_PNG=$(abspath $(BUILD_DIR)/picture/density.png) \
	PICTURE_KIND=density QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl \
	  >> $(LOGS_DIR)/picture.log 2>&1 || { tail -20 $(LOGS_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------
CHECK_DB ?= $(BUILD_DIR)/3_place.odb

check_floorplan: $(CHECK_DB)
	CHECK_DB=$(abspath $(CHECK_DB)) $(call run_layout,scripts/check_floorplan.tcl,$(LOGS_DIR)/check_floorplan.log)
	@grep -E '^(PASS|FAIL)|passed' $(LOGS_DIR)/check_floorplan.log

# The check must reject a placed design with a turned tag array, a pin in the
# strip, a cut scan link and a cell in the strip.
check_floorplan_case: $(CHECK_DB)
	@if CHECK_DB=$(abspath $(CHECK_DB)) CHECK_EDIT=tests/cases/bad_floorplan.tcl $(LAYOUT_RUN) \
	  scripts/check_floorplan.tcl > $(LOGS_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan accepted tests/cases/bad_floorplan.tcl"; exit 1; fi
	@grep -q '^FAIL macro_orientation' $(LOGS_DIR)/check_floorplan_case.log
	@grep -q '^FAIL scan_chains' $(LOGS_DIR)/check_floorplan_case.log
	@grep -q '^FAIL pins_above_strip' $(LOGS_DIR)/check_floorplan_case.log
	@grep -q '^FAIL revision_b_strip' $(LOGS_DIR)/check_floorplan_case.log
	@echo "check_floorplan rejects tests/cases/bad_floorplan.tcl"

# ------------------------------------------------------------------------------
# CI: flow to detailed routing and its checks
# ------------------------------------------------------------------------------
ROUTED_DB      ?= $(BUILD_DIR)/5_3_antenna.odb
PENDING        ?= signoff/pending
EARLY_DIR      ?= build/signoff/early
EQUIV_DIR      ?= $(BUILD_DIR)/equivalence
EQUIV_CASE_DIR ?= $(BUILD_DIR)/equivalence_case

flow-ci: $(ROUTED_DB)
	@date -u +'flow-ci: routed at %H:%M:%S'

# The layout tool checks the routed database and writes the views; slack is
# timed in OpenROAD, one corner a session, because the layout tool timed port
# paths against the reference register about 35 ps more pessimistically than
# sign-off (r07, r12).
CHECK_DIR      ?= $(BUILD_DIR)/check_flow

# $(call check_routed,EDIT,PENDING,LOG)
define check_routed
	@mkdir -p $(CHECK_DIR) $(LOGS_DIR)
	@status=0; \
	CHECK_DB=$(abspath $(ROUTED_DB)) CHECK_DIR=$(abspath $(CHECK_DIR)) CHECK_PENDING=$(2) CHECK_EDIT=$(1) \
	  $(LAYOUT_RUN) scripts/check_flow.tcl > $(3) 2>&1 || status=1; \
	for corner in slow fast; do \
	  CHECK_DIR=$(abspath $(CHECK_DIR)) CHECK_PENDING=$(2) CHECK_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -exit scripts/check_slack.tcl >> $(3) 2>&1 || status=1; \
	done; \
	grep -E '^(PASS|PEND|FAIL)|^check_flow' $(3); exit $$status
endef

check_flow: $(ROUTED_DB)
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

# The check must reject a routed design with two macros on one site, a cut
# supply pin, an unrouted net, a constraint on a missing port, an unclocked
# register and negative slack.
check_flow_case: $(ROUTED_DB)
	@if $(MAKE) --no-print-directory check_flow_bad CHECK_DIR=$(CHECK_DIR)_case > /dev/null 2>&1; then \
	  echo "check_flow accepted tests/cases/bad_flow.tcl"; exit 1; fi
	@for key in illegal_macros unconnected_supply unrouted_nets unmatched_constraints unconstrained_endpoints setup_slack hold_slack; do \
	  grep -q "^FAIL flow_$$key" $(LOGS_DIR)/check_flow_case.log || { echo "check_flow missed flow_$$key"; exit 1; }; done
	@echo "check_flow rejects tests/cases/bad_flow.tcl"

check_flow_bad: $(ROUTED_DB)
	$(call check_routed,tests/cases/bad_flow.tcl,/dev/null,$(LOGS_DIR)/check_flow_case.log)

# Sign-off's early checks on the placed design
early: $(BUILD_DIR)/3_place.def
	signoff run signoff/iommu.toml --early $(BUILD_DIR)/3_place.def --out $(EARLY_DIR)

# Equivalence of the routed, scan-stitched netlist and the RTL. Synthesis runs
# again in the folder with the settings of the synth target, for the stages
# that guide the proof.
EQUIV_SETTINGS = RTL_FILES="$(abspath $(RTL_FILES))" FUNC_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) FLOW_NETLIST=$(abspath $(BUILD_DIR)/1_synth.v)

equivalence: $(ROUTED_DB)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs $(LOGS_DIR)
	CHECK_DB=$(abspath $(ROUTED_DB)) NETLIST_DIR=$(abspath $(EQUIV_DIR)/inputs) \
	$(call run_layout,scripts/write_netlists.tcl,$(LOGS_DIR)/equivalence_netlists.log)
	$(EQUIV_SETTINGS) $(call run_equivalence,$(EQUIV_DIR),$(LOGS_DIR)/equivalence.log)

.PHONY: equivalence_case

# The proof must find the inverter that tests/cases/bad_netlist.tcl turns into
# a buffer.
equivalence_case: $(ROUTED_DB)
	@rm -rf $(EQUIV_CASE_DIR) && mkdir -p $(EQUIV_CASE_DIR)/inputs $(LOGS_DIR)
	CHECK_DB=$(abspath $(ROUTED_DB)) NETLIST_DIR=$(abspath $(EQUIV_CASE_DIR)/inputs) \
	NETLIST_EDIT=$(abspath tests/cases/bad_netlist.tcl) \
	$(call run_layout,scripts/write_netlists.tcl,$(LOGS_DIR)/equivalence_case_netlists.log)
	$(EQUIV_SETTINGS) $(call run_equivalence_case,$(EQUIV_CASE_DIR),$(LOGS_DIR)/equivalence_case.log)
	@echo "equivalence rejects tests/cases/bad_netlist.tcl"
