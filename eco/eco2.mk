# ==============================================================================
# eco2.mk : spare cell groups on both revisions with ECO 1
# ==============================================================================
# Included after eco/eco1.mk. Releases 1.0 and 1.1 stay as they are; ECO 2
# starts from each revision's routed 1.1 database.

ECO2_DIR       ?= build/eco2
ECO2_A_DIR     ?= build/iommu_eco2
ECO2_B_DIR     ?= build/iommu_b_eco2
PLACED_CELLS   := $(ECO2_DIR)/placed_cells.txt

# ------------------------------------------------------------------------------
# Revision A's placed content
# ------------------------------------------------------------------------------
# The cells of revision A's placed database, against which revision B's
# downsizing is credited, and the placed content that utilization counts.
$(ECO2_DIR)/.placed.inputs: $(REVISION_A_DIR)/3_place.odb scripts/check_floorplan.tcl FORCE
	@mkdir -p $(ECO2_DIR)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new && echo '$(LAYOUT_VERSION)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PLACED_CELLS): $(ECO2_DIR)/.placed.inputs
	PLACED_CELLS_OUT=$(abspath $@) CHECK_DB=$(abspath $(REVISION_A_DIR)/3_place.odb) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(ECO2_DIR)/logs/placed_cells.log)

# A's placed content plus ECO 1's own cells, as ECO 1's floorplan check counts
placed_content = $$(echo "$$(sed -n 's/^PASS utilization .*(\([0-9]*\) um2 over.*/\1/p' $(ECO2_DIR)/logs/placed_cells.log) \
  + $$(sed -n 's/^patch_area_um2 //p' $(1)/eco1_patch.txt)" | bc)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# eco/eco2.tcl edits each routed 1.1 database up to global routing; the
# release's routing, fill and final scripts then run in the ECO's folder.
# $(call eco2_layout,NAME,FOLDER,BASE,REVISION,TARGET)
define eco2_layout
$(2)/.eco.inputs: $(3)/6_final.odb $(3)/6_final.spef $(PLACED_CELLS) $(LAYOUT_COMMON) eco/eco2.tcl FORCE
	@mkdir -p $(2)/reports $(2)/logs
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION) $(5)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/.route.inputs: $(2)/5_1_global_route.odb $(LAYOUT_COMMON) $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/antenna.tcl FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/.finish.inputs: $(2)/5_3_antenna.odb $(LAYOUT_COMMON) $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/final.tcl \
  $(FLOW_DIR)/merge_gds.py FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/5_1_global_route.odb: $(2)/.eco.inputs
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports ECO_BASE_DB=$(abspath $(3))/6_final.odb \
	ECO_BASE_SPEF=$(abspath $(3))/6_final.spef ECO_REVISION=$(4) UTILIZATION_TARGET=$(5) \
	ECO_PLACED_CELLS=$(abspath $(PLACED_CELLS)) ECO_CONTENT_UM2=$$(call placed_content,$(3)) \
	  $$(call run_layout,eco/eco2.tcl,$(2)/logs/5_1_eco2.log)
	@grep -E '^eco2.tcl: [0-9]+ (groups,|nets)|chains of .* with the spares|downsized' $(2)/logs/5_1_eco2.log

$(2)/5_3_antenna.odb: $(2)/.route.inputs
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/detail_route.tcl,$(2)/logs/5_2_detail_route.log)
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/antenna.tcl,$(2)/logs/5_3_antenna.log)

$(2)/6_final.def $(2)/6_final.odb $(2)/6_final.spef: $(2)/6_final.gds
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

$(ECO1_A_DIR)/6_final.spef $(ECO1_A_DIR)/6_final.odb: $(ECO1_A_DIR)/6_final.gds
$(ECO1_B_DIR)/6_final.spef $(ECO1_B_DIR)/6_final.odb: $(ECO1_B_DIR)/6_final.gds

$(eval $(call eco2_layout,eco2_a,$(ECO2_A_DIR),$(ECO1_A_DIR),a,58.0))
$(eval $(call eco2_layout,eco2_b,$(ECO2_B_DIR),$(ECO1_B_DIR),b,$(B_UTILIZATION)))

# ------------------------------------------------------------------------------
# Checks of the revisions with spares
# ------------------------------------------------------------------------------
# The released check recipes, run with each folder. The equivalence proof
# compares the routed netlist with the patched RTL, guided by the patched
# synthesis, as for ECO 1.
ECO2_A_CHECKS = check_flow_eco2_a check_floorplan_eco2_a scan_shift_eco2_a check_slvt_eco2_a equivalence_eco2_a \
  check_spares_eco2_a
ECO2_B_CHECKS = check_flow_eco2_b check_floorplan_eco2_b scan_shift_eco2_b check_slvt_eco2_b equivalence_eco2_b \
  check_spares_eco2_b
.PHONY: $(ECO2_A_CHECKS) $(ECO2_B_CHECKS) early_ir_eco2_a early_ir_eco2_b compare_pins_eco2 picture_eco2_a \
  picture_eco2_b eco2_checks check_floorplan_eco2_case check_spares_case

$(ECO2_A_CHECKS): BUILD_DIR = $(ECO2_A_DIR)
$(ECO2_A_CHECKS): export RESULTS_DIR = $(abspath $(ECO2_A_DIR))
$(ECO2_A_CHECKS): export REPORTS_DIR = $(abspath $(ECO2_A_DIR))/reports
$(ECO2_B_CHECKS): BUILD_DIR = $(ECO2_B_DIR)
$(ECO2_B_CHECKS): export RESULTS_DIR = $(abspath $(ECO2_B_DIR))
$(ECO2_B_CHECKS): export REPORTS_DIR = $(abspath $(ECO2_B_DIR))/reports
equivalence_eco2_a equivalence_eco2_b: EQUIV_SETTINGS = RTL_FILES="$(abspath $(ECO1_RTL))" FUNC_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) FLOW_NETLIST=$(abspath $(ECO1_DIR)/1_synth.v)
check_slvt_eco2_a check_slvt_eco2_b: THREADS = 1
scan_shift_eco2_a scan_shift_eco2_b: THREADS = $(SCAN_THREADS)

check_flow_eco2_a: $(ECO2_A_DIR)/5_3_antenna.odb
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

check_flow_eco2_b: $(ECO2_B_DIR)/5_3_antenna.odb
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

# Utilization counts revision A's placed content, ECO 1's cells, and what
# ECO 2 adds, less the credit of each downsized cell, over each core.
# $(call eco2_floorplan,FOLDER,BASE,REVISION,TARGET,AREA_FILE,LOG)
define eco2_floorplan
	content=$(call placed_content,$(2)); test -n "$$content" || { echo "check_floorplan: no placed content"; exit 1; }; \
	CHECK_DB=$(abspath $(1)/6_final.odb) CHECK_REVISION=$(3) UTILIZATION_TARGET=$(4) PLACED_CONTENT_UM2=$$content \
	AREA_FILE=$(abspath $(5)) PLACED_CELLS=$(abspath $(PLACED_CELLS)) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(6))
	@grep -E '^(PASS|FAIL)|passed' $(6)
endef

check_floorplan_eco2_a: $(ECO2_A_DIR)/6_final.gds $(PLACED_CELLS)
	$(call eco2_floorplan,$(ECO2_A_DIR),$(ECO1_A_DIR),a,58.0,$(ECO2_A_DIR)/eco2_area.txt,$(LOGS_DIR)/check_floorplan.log)

check_floorplan_eco2_b: $(ECO2_B_DIR)/6_final.gds $(PLACED_CELLS)
	$(call eco2_floorplan,$(ECO2_B_DIR),$(ECO1_B_DIR),b,$(B_UTILIZATION),$(ECO2_B_DIR)/eco2_area.txt,$(LOGS_DIR)/check_floorplan.log)

# The check must refuse revision B's area file with its downsized cells
# replaced by repair buffers added after placement, which earn no credit.
check_floorplan_eco2_case: $(ECO2_B_DIR)/6_final.gds $(PLACED_CELLS)
	@mkdir -p $(ECO2_DIR)/case
	$(PYTHON) tests/cases/repair_recovery.py $(ECO2_B_DIR)/eco2_area.txt $(ECO2_B_DIR)/6_final.def $(PLACED_CELLS) \
	  > $(ECO2_DIR)/case/repair_recovery.txt
	@if $(MAKE) --no-print-directory check_floorplan_eco2_b_area AREA_CASE=$(ECO2_DIR)/case/repair_recovery.txt \
	  > $(ECO2_DIR)/case/check_floorplan.log 2>&1; then \
	  echo "check_floorplan.tcl accepted tests/cases/repair_recovery.py"; exit 1; fi
	@grep -E '^FAIL (recovery|utilization)' $(ECO2_DIR)/case/floorplan.log \
	  || { echo "check_floorplan.tcl failed for another reason"; tail -3 $(ECO2_DIR)/case/check_floorplan.log; exit 1; }
	@echo "check_floorplan.tcl rejects tests/cases/repair_recovery.py"

.PHONY: check_floorplan_eco2_b_area
check_floorplan_eco2_b_area:
	$(call eco2_floorplan,$(ECO2_B_DIR),$(ECO1_B_DIR),b,$(B_UTILIZATION),$(AREA_CASE),$(ECO2_DIR)/case/floorplan.log)

# $(call eco2_scan_shift)
define eco2_scan_shift
	$(call scan_bench,$(SCAN_DIR),)
	@start=$$(date +%s); status=0; $(call scan_shift_run,$(SCAN_DIR)) || status=$$?; \
	grep -E '^(chain|SCAN|[0-9]+ flop)' $(SCAN_DIR)/shift.log; \
	echo "scan_shift: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log
endef

scan_shift_eco2_a: $(ECO2_A_DIR)/5_3_antenna.odb
	$(eco2_scan_shift)

scan_shift_eco2_b: $(ECO2_B_DIR)/5_3_antenna.odb
	$(eco2_scan_shift)

# $(call eco2_slvt)
define eco2_slvt
	@mkdir -p $(SCAN_DIR)
	CHECK_DB=$(abspath $(FINAL_DB)) SHARE_LIMIT=$(SLVT_LIMIT) RESULTS_DIR=$(abspath $(SCAN_DIR)) \
	REPORTS_DIR=$(abspath $(SCAN_DIR)) $(call run_layout,scripts/check_share.tcl,$(SCAN_DIR)/check_slvt.log)
	@grep -E '^(check_share|PASS|FAIL)' $(SCAN_DIR)/check_slvt.log
endef

check_slvt_eco2_a: $(ECO2_A_DIR)/6_final.gds
	$(eco2_slvt)

check_slvt_eco2_b: $(ECO2_B_DIR)/6_final.gds
	$(eco2_slvt)

# $(call eco2_equivalence)
define eco2_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs $(LOGS_DIR)
	CHECK_DB=$(abspath $(ROUTED_DB)) NETLIST_DIR=$(abspath $(EQUIV_DIR)/inputs) \
	$(call run_layout,scripts/write_netlists.tcl,$(LOGS_DIR)/equivalence_netlists.log)
	$(EQUIV_SETTINGS) $(call run_equivalence,$(EQUIV_DIR),$(LOGS_DIR)/equivalence.log)
endef

equivalence_eco2_a: $(ECO2_A_DIR)/5_3_antenna.odb $(ECO1_DIR)/1_synth.v
	$(eco2_equivalence)

equivalence_eco2_b: $(ECO2_B_DIR)/5_3_antenna.odb $(ECO1_DIR)/1_synth.v
	$(eco2_equivalence)

# The spares of each layout: groups, ties, clocks, chains, keep-outs and
# reach. The minimum is the number of groups that eco/eco2.tcl places.
SPARES_MIN_A   ?= 83
SPARES_MIN_B   ?= 83
SPARES_CASE    ?= $(ECO2_DIR)/spares_case
# Control spare flops stand only where the control chain segment has room
# (five), which no placement rule bounds, so the reach from a control register
# is reported without a limit.
SPARE_CONTROL_REACH ?=

# $(call check_spares,FOLDER,MINIMUM[,DATABASE]), FOLDER/6_final.odb unless given
define check_spares
	CHECK_DB=$(abspath $(or $(3),$(1)/6_final.odb)) SPARE_GROUPS_MIN=$(2) SPARE_CONTROL_REACH=$(SPARE_CONTROL_REACH) CHECK_PENDING=$(abspath $(PENDING)) RESULTS_DIR=$(abspath $(1)) \
	REPORTS_DIR=$(abspath $(1))/reports $(call run_layout,scripts/check_spares.tcl,$(1)/logs/check_spares.log)
	@grep -E '^(PASS|PEND|FAIL)|passed' $(1)/logs/check_spares.log
endef

check_spares_eco2_a: $(ECO2_A_DIR)/6_final.gds
	$(call check_spares,$(ECO2_A_DIR),$(SPARES_MIN_A))

check_spares_eco2_b: $(ECO2_B_DIR)/6_final.gds
	$(call check_spares,$(ECO2_B_DIR),$(SPARES_MIN_B))

# The check must reject revision A with a spare NAND2 input cut from its tie
# and a group moved beside the request handshake.
check_spares_case: $(ECO2_A_DIR)/6_final.gds
	@mkdir -p $(SPARES_CASE)
	@if CHECK_DB=$(abspath $(ECO2_A_DIR)/6_final.odb) SPARE_GROUPS_MIN=$(SPARES_MIN_A) CHECK_PENDING=/dev/null \
	  CHECK_EDIT=$(abspath tests/cases/spare_untied.tcl) RESULTS_DIR=$(abspath $(SPARES_CASE)) \
	  REPORTS_DIR=$(abspath $(SPARES_CASE)) $(LAYOUT_RUN) scripts/check_spares.tcl \
	  > $(SPARES_CASE)/check_spares.log 2>&1; then \
	  echo "check_spares accepted tests/cases/spare_untied.tcl"; exit 1; fi
	@grep -E '^FAIL spare_(ties|keepouts)' $(SPARES_CASE)/check_spares.log
	@for key in ties keepouts; do grep -q "^FAIL spare_$$key" $(SPARES_CASE)/check_spares.log \
	  || { echo "check_spares missed spare_$$key"; exit 1; }; done
	@echo "check_spares rejects tests/cases/spare_untied.tcl"

early_ir_eco2_a: $(ECO2_A_DIR)/6_final.gds
	$(MAKE) --no-print-directory early_ir IR_DB=$(ECO2_A_DIR)/6_final.odb POWER_DIR=build/power-eco2-a

early_ir_eco2_b: $(ECO2_B_DIR)/6_final.gds
	$(MAKE) --no-print-directory early_ir IR_DB=$(ECO2_B_DIR)/6_final.odb POWER_DIR=build/power-eco2-b \
	  BUMPS_FILE=$(B_BUMPS_FILE)

compare_pins_eco2: $(ECO2_A_DIR)/6_final.gds $(ECO2_B_DIR)/6_final.gds
	$(MAKE) --no-print-directory compare_pins REV_A_DEF=$(ECO2_A_DIR)/6_final.def REV_B_DEF=$(ECO2_B_DIR)/6_final.def \
	  PINS_DIR=build/pins-eco2

# $(call eco2_picture,FOLDER)
define eco2_picture
	@mkdir -p $(1)/picture
	PICTURE_DEF=$(abspath $(1)/6_final.def) PICTURE_PNG=$(abspath $(1)/picture/layout.png) PICTURE_KIND=layout \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(1)/logs/picture.log 2>&1 \
	  || { tail -20 $(1)/logs/picture.log; exit 1; }
endef

picture_eco2_a: $(ECO2_A_DIR)/6_final.gds
	$(call eco2_picture,$(ECO2_A_DIR))

picture_eco2_b: $(ECO2_B_DIR)/6_final.gds
	$(call eco2_picture,$(ECO2_B_DIR))

eco2_checks:
	status=0; \
	$(MAKE) check_flow_eco2_a check_floorplan_eco2_a scan_shift_eco2_a check_slvt_eco2_a early_ir_eco2_a \
	  equivalence_eco2_a check_spares_eco2_a unknowns_netlist_eco2_a || status=1; \
	$(MAKE) check_flow_eco2_b check_floorplan_eco2_b scan_shift_eco2_b check_slvt_eco2_b early_ir_eco2_b \
	  equivalence_eco2_b check_spares_eco2_b unknowns_netlist_eco2_b compare_pins_eco2 || status=1; \
	$(MAKE) check_floorplan_eco2_case check_spares_case || status=1; \
	exit $$status

# Known outputs after reset on each netlist with spares, with the patched bench
$(eval $(call unknowns_netlist_target,unknowns_netlist_eco2_a,$(ECO2_A_DIR)/6_final.odb,build/unknowns-eco2-a,eco/eco1_design.json,eco1_sources))
$(eval $(call unknowns_netlist_target,unknowns_netlist_eco2_b,$(ECO2_B_DIR)/6_final.odb,build/unknowns-eco2-b,eco/eco1_design.json,eco1_sources))

# ------------------------------------------------------------------------------
# Paths before and after
# ------------------------------------------------------------------------------
# The request handshake, the credit counters, the drain paths and the worst
# path of each downsized cell, timed on each 1.1 and 1.2 routed database
# after its routed-design check. The handshake may not lose more than 0.5 ps.
ECO2_PATHS_DIR ?= $(ECO2_DIR)/paths

.PHONY: eco2_paths
eco2_paths:
	@mkdir -p $(ECO2_PATHS_DIR)
	for run in a_eco1:$(ECO1_A_DIR) a_eco2:$(ECO2_A_DIR) b_eco1:$(ECO1_B_DIR) b_eco2:$(ECO2_B_DIR); do \
	  for corner in slow fast; do \
	    CHECK_DIR=$(abspath $${run#*:})/check_flow CHECK_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    PATHS_OUT=$(abspath $(ECO2_PATHS_DIR))/$${run%%:*}_$$corner.tsv \
	    PATHS_CELLS=$$(case $$run in b*) echo $(abspath $(ECO2_B_DIR))/eco2_area.txt;; esac) \
	      openroad -no_init -threads 4 -exit scripts/eco_paths.tcl > $(ECO2_PATHS_DIR)/$${run%%:*}_$$corner.log 2>&1 \
	      || { tail -5 $(ECO2_PATHS_DIR)/$${run%%:*}_$$corner.log; exit 1; }; \
	  done; \
	done
	for revision in a b; do for corner in slow fast; do \
	  $(PYTHON) scripts/path_table.py $(ECO2_PATHS_DIR)/$${revision}_eco1_$$corner.tsv \
	    $(ECO2_PATHS_DIR)/$${revision}_eco2_$$corner.tsv $(ECO1_STEADY) $(ECO2_FLOOR) \
	    > $(ECO2_PATHS_DIR)/$${revision}_$$corner.txt || exit 1; \
	done; done
	@head -6 $(ECO2_PATHS_DIR)/a_slow.txt $(ECO2_PATHS_DIR)/b_slow.txt

# Each downsized cell keeps 40 ps of setup slack at the slow corner on its
# worst path as sign-off times it: the 50 ps margin of the recovery, less
# the layout tool's spread against sign-off on paths away from the ports.
ECO2_FLOOR = $$(test $$revision$$corner = bslow && echo '--floor resized@slow=40')
