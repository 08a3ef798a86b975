# ==============================================================================
# eco1.mk : access type in the fault record, on both released revisions
# ==============================================================================
# Included after eco/eco.mk. Release 1.0's sources and scripts stay as they
# are; the patches in eco/ are applied to a copy under build/eco1/src.

ECO1_SRC       ?= build/eco1/src
ECO1_PATCHES   := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_SOURCES   := $(wildcard rtl/*.sv tb/*.sv)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
.PHONY: eco1_sources
eco1_sources: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.inputs: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	@mkdir -p $(ECO1_SRC)
	@sha256sum $(ECO1_SOURCES) $(ECO1_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/.patched: $(ECO1_SRC)/.inputs
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  if [ -s $$patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; fi; done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------
# The patched netlist is the equivalence reference of both patched layouts and
# names the new registers; the layouts themselves are edited from release 1.0.
ECO1_DIR       ?= build/eco1
ECO1_RTL        = $(patsubst $(RTL_DIR)/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1_synth
eco1_synth: $(ECO1_DIR)/1_synth.v

$(ECO1_DIR)/.synth.inputs: $(ECO1_SRC)/.patched $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUDGET_SDC) FORCE
	@mkdir -p $(ECO1_DIR)/reports $(ECO1_DIR)/logs
	@sha256sum $(ECO1_RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUDGET_SDC) > $@.new && echo '$(SYNTH_VERSION) $(WALKERS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/.synth.inputs
	SYNTH_NETLIST=$(abspath $@) SYNTH_SDC=$(abspath $(ECO1_DIR)/1_synth.sdc) SYNTH_REPORTS=$(abspath $(ECO1_DIR)/reports) \
	RTL_FILES="$(abspath $(ECO1_RTL))" FUNC_SDC=$(abspath $(FUNC_SDC)) SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) \
	$(call run_synthesis,$(ECO1_DIR)/logs/1_synth.log)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# eco/eco1.tcl edits each revision's routed 1.0 database up to global routing;
# the release's own routing, fill and final scripts then run in the ECO's
# folder.
ECO1_A_DIR     ?= build/iommu_eco1
ECO1_B_DIR     ?= build/iommu_b_eco1

# $(call eco1_layout,NAME,FOLDER,BASE): stamps and stages of one patched revision
define eco1_layout
$(2)/.eco.inputs: $(3) $(LAYOUT_COMMON) eco/eco1.tcl FORCE
	@mkdir -p $(2)/reports $(2)/logs
	@sha256sum $(3) $(LAYOUT_COMMON) eco/eco1.tcl > $$@.new && echo '$(LAYOUT_VERSION)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/.route.inputs: $(2)/5_1_global_route.odb $(LAYOUT_COMMON) $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/antenna.tcl FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/.finish.inputs: $(2)/5_3_antenna.odb $(LAYOUT_COMMON) $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/final.tcl \
  $(FLOW_DIR)/merge_gds.py FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/5_1_global_route.odb: $(2)/.eco.inputs
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports ECO_BASE_DB=$(abspath $(3)) \
	  $$(call run_layout,eco/eco1.tcl,$(2)/logs/5_1_eco1.log)
	@grep -E '^eco1.tcl: [0-9]+ (cells of|nets)|chains of' $(2)/logs/5_1_eco1.log

$(2)/5_3_antenna.odb: $(2)/.route.inputs
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/detail_route.tcl,$(2)/logs/5_2_detail_route.log)
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/antenna.tcl,$(2)/logs/5_3_antenna.log)

$(2)/6_final.def $(2)/6_final.odb: $(2)/6_final.gds
$(2)/6_final.gds: $(2)/.finish.inputs
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/fill.tcl,$(2)/logs/6_1_fill.log)
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/final.tcl,$(2)/logs/6_final.log)
	$$(call merge_gds,$(2),$(2)/logs)

.PHONY: $(1) $(1)_route
$(1): $(2)/6_final.gds
$(1)_route: $(2)/5_3_antenna.odb
endef

$(eval $(call eco1_layout,eco1_a,$(ECO1_A_DIR),$(REVISION_A_DIR)/6_final.odb))
$(eval $(call eco1_layout,eco1_b,$(ECO1_B_DIR),$(REVISION_B_DIR)/6_final.odb))

# ------------------------------------------------------------------------------
# Checks of the patched revisions
# ------------------------------------------------------------------------------
# The released check recipes, run with each patched revision's folder. The
# equivalence proof compares the routed netlist with the patched RTL, guided
# by the patched synthesis.
ECO1_A_CHECKS = check_flow_eco1_a check_floorplan_eco1_a scan_shift_eco1_a check_slvt_eco1_a equivalence_eco1_a
ECO1_B_CHECKS = check_flow_eco1_b check_floorplan_eco1_b scan_shift_eco1_b check_slvt_eco1_b equivalence_eco1_b
.PHONY: $(ECO1_A_CHECKS) $(ECO1_B_CHECKS) early_ir_eco1_a early_ir_eco1_b compare_pins_eco1 picture_eco1_a picture_eco1_b \
  eco1_checks

$(ECO1_A_CHECKS): BUILD_DIR = $(ECO1_A_DIR)
$(ECO1_A_CHECKS): export RESULTS_DIR = $(abspath $(ECO1_A_DIR))
$(ECO1_A_CHECKS): export REPORTS_DIR = $(abspath $(ECO1_A_DIR))/reports
$(ECO1_B_CHECKS): BUILD_DIR = $(ECO1_B_DIR)
$(ECO1_B_CHECKS): export RESULTS_DIR = $(abspath $(ECO1_B_DIR))
$(ECO1_B_CHECKS): export REPORTS_DIR = $(abspath $(ECO1_B_DIR))/reports
equivalence_eco1_a equivalence_eco1_b: EQUIV_SETTINGS = RTL_FILES="$(abspath $(ECO1_RTL))" FUNC_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) FLOW_NETLIST=$(abspath $(ECO1_DIR)/1_synth.v)
check_slvt_eco1_a check_slvt_eco1_b: THREADS = 1
scan_shift_eco1_a scan_shift_eco1_b: THREADS = $(SCAN_THREADS)

check_flow_eco1_a: $(ECO1_A_DIR)/5_3_antenna.odb
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

check_flow_eco1_b: $(ECO1_B_DIR)/5_3_antenna.odb
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

# Utilization counts release 1.0's placed content plus the patch's cells,
# before repair, over each revision's core.
# $(call eco1_floorplan,FOLDER,REVISION,TARGET)
define eco1_floorplan
	CHECK_DB=$(abspath $(REVISION_A_DIR)/3_place.odb) $(call run_layout,scripts/check_floorplan.tcl,$(LOGS_DIR)/check_floorplan_a.log)
	content=$$(sed -n 's/^PASS utilization .*(\([0-9]*\) um2 over.*/\1/p' $(LOGS_DIR)/check_floorplan_a.log); \
	patch=$$(sed -n 's/^patch_area_um2 //p' $(1)/eco1_patch.txt); \
	test -n "$$content" -a -n "$$patch" || { echo "check_floorplan: no placed content or patch area"; exit 1; }; \
	CHECK_DB=$(abspath $(1)/6_final.odb) CHECK_REVISION=$(2) UTILIZATION_TARGET=$(3) \
	PLACED_CONTENT_UM2=$$(echo "$$content + $$patch" | bc) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(LOGS_DIR)/check_floorplan.log)
	@grep -E '^(PASS|FAIL)|passed' $(LOGS_DIR)/check_floorplan.log
endef

check_floorplan_eco1_a: $(ECO1_A_DIR)/6_final.gds $(REVISION_A_DIR)/3_place.odb
	$(call eco1_floorplan,$(ECO1_A_DIR),a,58.0)

check_floorplan_eco1_b: $(ECO1_B_DIR)/6_final.gds $(REVISION_A_DIR)/3_place.odb
	$(call eco1_floorplan,$(ECO1_B_DIR),b,$(B_UTILIZATION))

scan_shift_eco1_a: $(ECO1_A_DIR)/5_3_antenna.odb
	$(call scan_bench,$(SCAN_DIR),)
	@start=$$(date +%s); status=0; $(call scan_shift_run,$(SCAN_DIR)) || status=$$?; \
	grep -E '^(chain|SCAN|[0-9]+ flop)' $(SCAN_DIR)/shift.log; \
	echo "scan_shift: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

scan_shift_eco1_b: $(ECO1_B_DIR)/5_3_antenna.odb
	$(call scan_bench,$(SCAN_DIR),)
	@start=$$(date +%s); status=0; $(call scan_shift_run,$(SCAN_DIR)) || status=$$?; \
	grep -E '^(chain|SCAN|[0-9]+ flop)' $(SCAN_DIR)/shift.log; \
	echo "scan_shift: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

check_slvt_eco1_a: $(ECO1_A_DIR)/6_final.gds
	@mkdir -p $(SCAN_DIR)
	CHECK_DB=$(abspath $(FINAL_DB)) SHARE_LIMIT=$(SLVT_LIMIT) RESULTS_DIR=$(abspath $(SCAN_DIR)) \
	REPORTS_DIR=$(abspath $(SCAN_DIR)) $(call run_layout,scripts/check_share.tcl,$(SCAN_DIR)/check_slvt.log)
	@grep -E '^(check_share|PASS|FAIL)' $(SCAN_DIR)/check_slvt.log

check_slvt_eco1_b: $(ECO1_B_DIR)/6_final.gds
	@mkdir -p $(SCAN_DIR)
	CHECK_DB=$(abspath $(FINAL_DB)) SHARE_LIMIT=$(SLVT_LIMIT) RESULTS_DIR=$(abspath $(SCAN_DIR)) \
	REPORTS_DIR=$(abspath $(SCAN_DIR)) $(call run_layout,scripts/check_share.tcl,$(SCAN_DIR)/check_slvt.log)
	@grep -E '^(check_share|PASS|FAIL)' $(SCAN_DIR)/check_slvt.log

equivalence_eco1_a: $(ECO1_A_DIR)/5_3_antenna.odb $(ECO1_DIR)/1_synth.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs $(LOGS_DIR)
	CHECK_DB=$(abspath $(ROUTED_DB)) NETLIST_DIR=$(abspath $(EQUIV_DIR)/inputs) \
	$(call run_layout,scripts/write_netlists.tcl,$(LOGS_DIR)/equivalence_netlists.log)
	$(EQUIV_SETTINGS) $(call run_equivalence,$(EQUIV_DIR),$(LOGS_DIR)/equivalence.log)

equivalence_eco1_b: $(ECO1_B_DIR)/5_3_antenna.odb $(ECO1_DIR)/1_synth.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs $(LOGS_DIR)
	CHECK_DB=$(abspath $(ROUTED_DB)) NETLIST_DIR=$(abspath $(EQUIV_DIR)/inputs) \
	$(call run_layout,scripts/write_netlists.tcl,$(LOGS_DIR)/equivalence_netlists.log)
	$(EQUIV_SETTINGS) $(call run_equivalence,$(EQUIV_DIR),$(LOGS_DIR)/equivalence.log)

early_ir_eco1_a: $(ECO1_A_DIR)/6_final.gds
	$(MAKE) --no-print-directory early_ir IR_DB=$(ECO1_A_DIR)/6_final.odb POWER_DIR=build/power-eco1-a

early_ir_eco1_b: $(ECO1_B_DIR)/6_final.gds
	$(MAKE) --no-print-directory early_ir IR_DB=$(ECO1_B_DIR)/6_final.odb POWER_DIR=build/power-eco1-b \
	  BUMPS_FILE=$(B_BUMPS_FILE)

# West, north and notch pins of the patched revision B against the patched
# revision A
compare_pins_eco1: $(ECO1_A_DIR)/6_final.gds $(ECO1_B_DIR)/6_final.gds
	$(MAKE) --no-print-directory compare_pins REV_A_DEF=$(ECO1_A_DIR)/6_final.def REV_B_DEF=$(ECO1_B_DIR)/6_final.def \
	  PINS_DIR=build/pins-eco1

picture_eco1_a: $(ECO1_A_DIR)/6_final.gds
	@mkdir -p $(ECO1_A_DIR)/picture
	PICTURE_DEF=$(abspath $(ECO1_A_DIR)/6_final.def) PICTURE_PNG=$(abspath $(ECO1_A_DIR)/picture/layout.png) PICTURE_KIND=layout \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(ECO1_A_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO1_A_DIR)/logs/picture.log; exit 1; }

picture_eco1_b: $(ECO1_B_DIR)/6_final.gds
	@mkdir -p $(ECO1_B_DIR)/picture
	PICTURE_DEF=$(abspath $(ECO1_B_DIR)/6_final.def) PICTURE_PNG=$(abspath $(ECO1_B_DIR)/picture/layout.png) PICTURE_KIND=layout \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(ECO1_B_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO1_B_DIR)/logs/picture.log; exit 1; }

eco1_checks:
	status=0; \
	$(MAKE) check_flow_eco1_a check_floorplan_eco1_a scan_shift_eco1_a check_slvt_eco1_a early_ir_eco1_a equivalence_eco1_a \
	  || status=1; \
	$(MAKE) check_flow_eco1_b check_floorplan_eco1_b scan_shift_eco1_b check_slvt_eco1_b early_ir_eco1_b equivalence_eco1_b \
	  compare_pins_eco1 || status=1; \
	exit $$status

# Known outputs after reset on each patched netlist, with the patched bench
$(eval $(call unknowns_netlist_target,unknowns_netlist_eco1_a,$(ECO1_A_DIR)/6_final.odb,build/unknowns-eco1-a,eco/eco1_design.json,eco1_sources))
$(eval $(call unknowns_netlist_target,unknowns_netlist_eco1_b,$(ECO1_B_DIR)/6_final.odb,build/unknowns-eco1-b,eco/eco1_design.json,eco1_sources))

# ------------------------------------------------------------------------------
# Paths before and after
# ------------------------------------------------------------------------------
# The request handshake, the drain's paths from the write queues' ready
# registers and every new register, timed on each released and patched
# routed database after its routed-design check
ECO1_PATHS_DIR ?= $(ECO1_DIR)/paths

.PHONY: eco1_paths
eco1_paths:
	@mkdir -p $(ECO1_PATHS_DIR)
	for run in a:$(REVISION_A_DIR) a_eco1:$(ECO1_A_DIR) b:$(REVISION_B_DIR) b_eco1:$(ECO1_B_DIR); do \
	  for corner in slow fast; do \
	    CHECK_DIR=$(abspath $${run#*:})/check_flow CHECK_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    PATHS_OUT=$(abspath $(ECO1_PATHS_DIR))/$${run%%:*}_$$corner.tsv \
	      openroad -no_init -threads 4 -exit scripts/eco_paths.tcl > $(ECO1_PATHS_DIR)/$${run%%:*}_$$corner.log 2>&1 \
	      || { tail -5 $(ECO1_PATHS_DIR)/$${run%%:*}_$$corner.log; exit 1; }; \
	  done; \
	done
	for revision in a b; do for corner in slow fast; do \
	  $(PYTHON) scripts/path_table.py $(ECO1_PATHS_DIR)/$${revision}_$$corner.tsv $(ECO1_PATHS_DIR)/$${revision}_eco1_$$corner.tsv \
	    $(ECO1_STEADY) > $(ECO1_PATHS_DIR)/$${revision}_$$corner.txt || exit 1; done; done
	@head -4 $(ECO1_PATHS_DIR)/a_slow.txt $(ECO1_PATHS_DIR)/b_slow.txt

# The request handshake may not lose more than 0.5 ps, which is the
# extraction's spread between runs of one layout.
ECO1_STEADY = --steady handshake_page0_ready2 --steady handshake_all

# The table must refuse a handshake that lost 1 ps.
.PHONY: eco1_paths_case
eco1_paths_case:
	@if $(PYTHON) scripts/path_table.py tests/cases/eco_paths_before.tsv tests/cases/bad_eco_paths.tsv $(ECO1_STEADY) \
	  > /dev/null 2> $(ECO1_DIR)/eco1_paths_case.log; then \
	  echo "path_table.py accepted tests/cases/bad_eco_paths.tsv"; exit 1; fi
	@grep -q '^FAIL handshake_page0_ready2 slow' $(ECO1_DIR)/eco1_paths_case.log
	@echo "path_table.py rejects tests/cases/bad_eco_paths.tsv: $$(head -1 $(ECO1_DIR)/eco1_paths_case.log)"

# The clock check must refuse a new flop hung on the control clock's tree.
.PHONY: eco1_clock_case
eco1_clock_case: $(REVISION_A_DIR)/6_final.odb
	@mkdir -p $(ECO1_DIR)/clock_case
	@if RESULTS_DIR=$(abspath $(ECO1_DIR)/clock_case) REPORTS_DIR=$(abspath $(ECO1_DIR)/clock_case) \
	  ECO_BASE_DB=$(abspath $(REVISION_A_DIR)/6_final.odb) ECO_EDIT=$(abspath tests/cases/eco1_wrong_clock.tcl) \
	  $(LAYOUT_RUN) eco/eco1.tcl > $(ECO1_DIR)/clock_case/eco1.log 2>&1; then \
	  echo "eco1.tcl accepted tests/cases/eco1_wrong_clock.tcl"; exit 1; fi
	@grep -m1 'is clocked from' $(ECO1_DIR)/clock_case/eco1.log \
	  || { echo "eco1.tcl failed for another reason"; tail -3 $(ECO1_DIR)/clock_case/eco1.log; exit 1; }
	@echo "eco1.tcl rejects tests/cases/eco1_wrong_clock.tcl"
