# ==============================================================================
# eco.mk : revision B, cut from revision A's routed layout
# ==============================================================================
# Included after flow/flow.mk. Revision A's scripts run unchanged on
# revision B's folder where a stage is the same, with RESULTS_DIR and
# REPORTS_DIR pointing there.

REVISION_A_DIR := $(BUILD_DIR)
REVISION_B_DIR ?= build/iommu_b
B_REPORTS      := $(REVISION_B_DIR)/reports
B_LOGS         := $(REVISION_B_DIR)/logs
B_UTILIZATION  ?= 64.0
B_BUMPS_FILE   ?= signoff/iommu_b_bumps.toml
B_POWER_DIR    ?= build/power-b
PINS_DIR       ?= build/pins
B_ENV           = RESULTS_DIR=$(abspath $(REVISION_B_DIR)) REPORTS_DIR=$(abspath $(B_REPORTS))

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------
# $(call stamp_b,NAME,FILES,WORDS), as flow.mk's stamp in revision B's folder
define stamp_b
$(REVISION_B_DIR)/.$(1).inputs: $(2) FORCE
	@mkdir -p $(REVISION_B_DIR) $(B_REPORTS) $(B_LOGS)
	@sha256sum $(2) > $$@.new && echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(REVISION_A_DIR)/6_final.odb: $(REVISION_A_DIR)/6_final.gds

$(eval $(call stamp_b,cut,$(REVISION_A_DIR)/6_final.odb $(LAYOUT_COMMON) eco/cut.tcl,$(LAYOUT_VERSION)))
$(eval $(call stamp_b,route,$(REVISION_B_DIR)/5_1_global_route.odb $(LAYOUT_COMMON) $(FLOW_DIR)/detail_route.tcl \
  $(FLOW_DIR)/antenna.tcl,$(LAYOUT_VERSION)))
$(eval $(call stamp_b,finish,$(REVISION_B_DIR)/5_3_antenna.odb $(LAYOUT_COMMON) $(FLOW_DIR)/fill.tcl \
  $(FLOW_DIR)/final.tcl $(FLOW_DIR)/merge_gds.py,$(LAYOUT_VERSION)))
$(eval $(call stamp_b,picture,$(REVISION_B_DIR)/6_final.def $(FLOW_DIR)/picture.tcl,))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.PHONY: revision_b route_b picture_b check_flow_b check_floorplan_b scan_shift_b check_slvt_b equivalence_b \
  bump_sources_b early_ir_b compare_pins compare_pins_case

revision_b: $(REVISION_B_DIR)/6_final.gds

# The strip's rows, taps and grid go, the south pins and the cells below the
# cut move north, and the nets they touch are routed again globally.
$(REVISION_B_DIR)/5_1_global_route.odb: $(REVISION_B_DIR)/.cut.inputs
	$(B_ENV) REVISION_A_DB=$(abspath $(REVISION_A_DIR)/6_final.odb) \
	  $(call run_layout,eco/cut.tcl,$(B_LOGS)/5_1_cut.log)
	@grep '^cut.tcl: [0-9]' $(B_LOGS)/5_1_cut.log

route_b: $(REVISION_B_DIR)/5_3_antenna.odb
$(REVISION_B_DIR)/5_3_antenna.odb: $(REVISION_B_DIR)/.route.inputs
	$(B_ENV) $(call run_layout,$(FLOW_DIR)/detail_route.tcl,$(B_LOGS)/5_2_detail_route.log)
	$(B_ENV) $(call run_layout,$(FLOW_DIR)/antenna.tcl,$(B_LOGS)/5_3_antenna.log)

$(REVISION_B_DIR)/6_final.def $(REVISION_B_DIR)/6_final.odb: $(REVISION_B_DIR)/6_final.gds
$(REVISION_B_DIR)/6_final.gds: $(REVISION_B_DIR)/.finish.inputs
	$(B_ENV) $(call run_layout,$(FLOW_DIR)/fill.tcl,$(B_LOGS)/6_1_fill.log)
	$(B_ENV) $(call run_layout,$(FLOW_DIR)/final.tcl,$(B_LOGS)/6_final.log)
	$(call merge_gds,$(REVISION_B_DIR),$(B_LOGS))

picture_b: $(REVISION_B_DIR)/picture/layout.png
$(REVISION_B_DIR)/picture/layout.png: $(REVISION_B_DIR)/.picture.inputs
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(abspath $(REVISION_B_DIR)/6_final.def) PICTURE_PNG=$(abspath $@) PICTURE_KIND=layout \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(B_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(B_LOGS)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks of revision B
# ------------------------------------------------------------------------------
# Revision A's check recipes, run with revision B's folder
B_CHECKS = check_flow_b check_floorplan_b scan_shift_b check_slvt_b equivalence_b
$(B_CHECKS): BUILD_DIR = $(REVISION_B_DIR)
$(B_CHECKS): export RESULTS_DIR = $(abspath $(REVISION_B_DIR))
$(B_CHECKS): export REPORTS_DIR = $(abspath $(B_REPORTS))

check_flow_b: $(REVISION_B_DIR)/5_3_antenna.odb
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

# Utilization counts revision A's placed content over revision B's core, as
# revision A's target counts its placed design.
check_floorplan_b: $(REVISION_B_DIR)/6_final.gds $(REVISION_A_DIR)/3_place.odb
	CHECK_DB=$(abspath $(REVISION_A_DIR)/3_place.odb) $(call run_layout,scripts/check_floorplan.tcl,$(LOGS_DIR)/check_floorplan_a.log)
	CHECK_DB=$(abspath $(REVISION_B_DIR)/6_final.odb) CHECK_REVISION=b UTILIZATION_TARGET=$(B_UTILIZATION) \
	PLACED_CONTENT_UM2=$$(sed -n 's/^PASS utilization .*(\([0-9]*\) um2 over.*/\1/p' $(LOGS_DIR)/check_floorplan_a.log) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(LOGS_DIR)/check_floorplan.log)
	@grep -E '^(PASS|FAIL)|passed' $(LOGS_DIR)/check_floorplan.log

scan_shift_b: $(REVISION_B_DIR)/5_3_antenna.odb
	$(call scan_bench,$(SCAN_DIR),)
	@start=$$(date +%s); status=0; $(call scan_shift_run,$(SCAN_DIR)) || status=$$?; \
	grep -E '^(chain|SCAN|[0-9]+ flop)' $(SCAN_DIR)/shift.log; \
	echo "scan_shift: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

check_slvt_b: THREADS = 1
check_slvt_b: $(REVISION_B_DIR)/6_final.gds
	@mkdir -p $(SCAN_DIR)
	CHECK_DB=$(abspath $(FINAL_DB)) SHARE_LIMIT=$(SLVT_LIMIT) RESULTS_DIR=$(abspath $(SCAN_DIR)) \
	REPORTS_DIR=$(abspath $(SCAN_DIR)) $(call run_layout,scripts/check_share.tcl,$(SCAN_DIR)/check_slvt.log)
	@grep -E '^(check_share|PASS|FAIL)' $(SCAN_DIR)/check_slvt.log

# The proof of revision B's netlist is guided by revision A's synthesis.
equivalence_b: EQUIV_SETTINGS = RTL_FILES="$(abspath $(RTL_FILES))" FUNC_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) FLOW_NETLIST=$(abspath $(REVISION_A_DIR)/1_synth.v)
equivalence_b: $(REVISION_B_DIR)/5_3_antenna.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs $(LOGS_DIR)
	CHECK_DB=$(abspath $(ROUTED_DB)) NETLIST_DIR=$(abspath $(EQUIV_DIR)/inputs) \
	$(call run_layout,scripts/write_netlists.tcl,$(LOGS_DIR)/equivalence_netlists.log)
	$(EQUIV_SETTINGS) $(call run_equivalence,$(EQUIV_DIR),$(LOGS_DIR)/equivalence.log)

# ------------------------------------------------------------------------------
# Grid of revision B
# ------------------------------------------------------------------------------
bump_sources_b: $(REVISION_B_DIR)/6_final.def
	@mkdir -p $(B_POWER_DIR)
	$(PYTHON) scripts/bump_sources.py $(REVISION_B_DIR)/6_final.def $(B_BUMPS_FILE) \
	  --sites $(B_POWER_DIR)/bump_sites.csv --target bump_sources_b

early_ir_b: THREADS = $(POWER_THREADS)
early_ir_b: $(REVISION_B_DIR)/6_final.gds
	@mkdir -p $(B_POWER_DIR)
	POWER_DIR=$(abspath $(B_POWER_DIR)) IR_DB=$(abspath $(REVISION_B_DIR)/6_final.odb) \
	BUMPS_FILE=$(abspath $(B_BUMPS_FILE)) REPORTS_DIR=$(abspath $(B_POWER_DIR)/reports) \
	  $(call run_layout,$(FLOW_DIR)/early_ir.tcl,$(B_POWER_DIR)/early_ir.log)
	@grep '^early_ir' $(B_POWER_DIR)/early_ir.log

# ------------------------------------------------------------------------------
# Pins, macros and cells of revision B against revision A
# ------------------------------------------------------------------------------
REV_A_DEF ?= $(REVISION_A_DIR)/6_final.def
REV_B_DEF ?= $(REVISION_B_DIR)/6_final.def

compare_pins: $(REV_B_DEF)
	@mkdir -p $(PINS_DIR)
	$(PYTHON) scripts/compare_pins.py $(REV_A_DEF) $(REV_B_DEF) | tee $(PINS_DIR)/compare_pins.log; \
	exit $${PIPESTATUS[0]}

# The comparison must reject a revision B with a west pin and a notch pin one
# M4 track off and a mirrored macro.
compare_pins_case: $(REV_B_DEF)
	@mkdir -p $(PINS_DIR)
	$(PYTHON) tests/cases/bad_pins.py $(REV_B_DEF) $(PINS_DIR)/bad_pins.def
	@if $(PYTHON) scripts/compare_pins.py $(REV_A_DEF) $(PINS_DIR)/bad_pins.def \
	  > $(PINS_DIR)/compare_pins_case.log 2>&1; then \
	  echo "compare_pins accepted tests/cases/bad_pins.py"; exit 1; fi
	@grep -q '^FAIL west_pins' $(PINS_DIR)/compare_pins_case.log
	@grep -q '^FAIL notch_west_pins' $(PINS_DIR)/compare_pins_case.log
	@grep -q '^FAIL macros' $(PINS_DIR)/compare_pins_case.log
	@grep '^FAIL' $(PINS_DIR)/compare_pins_case.log
	@rm -f $(PINS_DIR)/bad_pins.def
	@echo "compare_pins rejects tests/cases/bad_pins.py"
