# ==============================================================================
# eco4.mk : stale-walk requests in the old epoch, on every layout
# ==============================================================================
# Included after c/c.mk. Releases 1.0 to 1.5 stay as they are; the patches of
# ECO 1, ECO 3 and ECO 4 are applied to a copy under build/eco4/src, and ECO 4
# edits the routed databases of revisions A and B of release 1.3, of the
# 1.25 GHz grade and of revision C.

ECO4_SRC       ?= build/eco4/src
ECO4_PATCHES   := $(ECO3_PATCHES) eco/eco4_rtl.patch eco/eco4_tb.patch
ECO4_DIR       ?= build/eco4
ECO4_RTL        = $(patsubst $(RTL_DIR)/%,$(ECO4_SRC)/rtl/%,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
.PHONY: eco4_sources eco4_synth
eco4_sources: $(ECO4_SRC)/.patched

$(ECO4_SRC)/.inputs: $(ECO1_SOURCES) $(ECO4_PATCHES) FORCE
	@mkdir -p $(ECO4_SRC)
	@sha256sum $(ECO1_SOURCES) $(ECO4_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO4_SRC)/.patched: $(ECO4_SRC)/.inputs
	rm -rf $(ECO4_SRC)/rtl $(ECO4_SRC)/tb
	cp -r rtl tb $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO4_SRC) < $$patch || exit 1; done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------
# The reference of the routed netlists' proofs and files.synth of the
# sign-off configurations. The layouts are edited from their released
# databases and never take cells from this netlist.
eco4_synth: $(ECO4_DIR)/1_synth.v

$(ECO4_DIR)/.synth.inputs: $(ECO4_SRC)/.patched $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUDGET_SDC) FORCE
	@mkdir -p $(ECO4_DIR)/reports $(ECO4_DIR)/logs
	@sha256sum $(ECO4_RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUDGET_SDC) > $@.new && echo '$(SYNTH_VERSION) $(WALKERS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO4_DIR)/1_synth.v: $(ECO4_DIR)/.synth.inputs
	SYNTH_NETLIST=$(abspath $@) SYNTH_SDC=$(abspath $(ECO4_DIR)/1_synth.sdc) SYNTH_REPORTS=$(abspath $(ECO4_DIR)/reports) \
	RTL_FILES="$(abspath $(ECO4_RTL))" FUNC_SDC=$(abspath $(FUNC_SDC)) SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) \
	$(call run_synthesis,$(ECO4_DIR)/logs/1_synth.log)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# eco/eco4.tcl edits each routed database up to global routing; the layout's
# own routing, fill and final scripts then run in the ECO's folder with its
# settings. The routed hold repair of the grade and of revision C is not run
# again: the patch pads its own ends, and the repair's spare keep-out pass
# moved four spare groups of the grade by 0.2 um for no new cell beside them.
ECO4_A_DIR     ?= build/iommu_eco4
ECO4_B_DIR     ?= build/iommu_b_eco4
ECO4_FAST_DIR  ?= build/iommu_fast_eco4
ECO4_C_DIR     ?= build/iommu_c_eco4
ECO4_RELEASE    = FLOW_GRADE= FUNC_SDC=$(abspath $(FUNC_SDC)) ROUTED_STAGE=5_3_antenna
ECO4_FAST       = FLOW_GRADE=fast FUNC_SDC=$(abspath $(FAST_FUNC_SDC)) ROUTED_STAGE=5_3_antenna
ECO4_C          = FLOW_GRADE=c FUNC_SDC=$(abspath $(C_FUNC_SDC)) ROUTED_STAGE=5_3_antenna

# Revision B places the patch's gates amid their drivers alone and its
# stale-slot trees by the match registers: drawn toward their loads, both
# trees met in the dense band between the slot and match registers, and
# detailed routing left 145 violations there.

# $(call eco4_layout,NAME,FOLDER,BASE,SETTINGS,SETTINGS_FILES[,ROOM_FILE])
define eco4_layout
$(2)/.eco.inputs: $(3) $(5) eco/eco4.tcl $(6) FORCE
	@mkdir -p $(2)/reports $(2)/logs
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION) $(4)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/.route.inputs: $(2)/5_1_global_route.odb $(5) $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/antenna.tcl FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION) $(4)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/.finish.inputs: $(2)/5_3_antenna.odb $(5) $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/merge_gds.py FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION) $(4)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/5_1_global_route.odb: $(2)/.eco.inputs
	$(4) RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports ECO_BASE_DB=$(abspath $(3)) \
	  $(if $(6),ECO4_ROOM_UM2=$$$$(cat $(6)) ECO_PLACED_CELLS=$(abspath $(PLACED_CELLS))) \
	  $$(call run_layout,eco/eco4.tcl,$(2)/logs/5_1_eco4.log)
	@grep -E '^eco4.tcl: [0-9]+ (cells of|nets)|chains of' $(2)/logs/5_1_eco4.log

$(2)/5_3_antenna.odb: $(2)/.route.inputs
	$(4) RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/detail_route.tcl,$(2)/logs/5_2_detail_route.log)
	$(4) RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/antenna.tcl,$(2)/logs/5_3_antenna.log)

$(2)/6_final.def $(2)/6_final.odb $(2)/6_final.spef: $(2)/6_final.gds
$(2)/6_final.gds: $(2)/.finish.inputs
	$(4) RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/fill.tcl,$(2)/logs/6_1_fill.log)
	$(4) RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/final.tcl,$(2)/logs/6_final.log)
	$$(call merge_gds,$(2),$(2)/logs)

.PHONY: $(1) $(1)_route
$(1): $(2)/6_final.gds
$(1)_route: $(2)/5_3_antenna.odb
endef

$(ECO3_A_DIR)/6_final.odb: $(ECO3_A_DIR)/6_final.gds
$(ECO3_B_DIR)/6_final.odb: $(ECO3_B_DIR)/6_final.gds
$(FAST_DIR)/6_final.odb: $(FAST_DIR)/6_final.gds
$(C_DIR)/6_final.odb: $(C_DIR)/6_final.gds

# Room under revision A's and B's utilization targets, from the floorplan
# check of release 1.3, which counts as ECO 2's does
# $(call eco4_room,FOLDER,BASE,ECO1_FOLDER,REVISION,TARGET)
define eco4_room
$(1)/eco4_room.txt: $(2)/6_final.odb $(PLACED_CELLS) scripts/check_floorplan.tcl
	@mkdir -p $(1)/logs
	$$(call eco2_floorplan,$(2),$(3),$(4),$(5),$(subst eco3,eco2,$(2))/eco2_area.txt,$(1)/logs/check_floorplan_base.log)
	sed -n 's/^PASS utilization .*(\([0-9.]*\) um2 over \([0-9]*\) um2).*/\1 \2/p' $(1)/logs/check_floorplan_base.log \
	  | awk '{ printf "%.2f\n", $(5) / 100.0 * $$$$2 - $$$$1 }' > $$@
	@test -s $$@ || { echo "eco4_room: no placed content in $(1)/logs/check_floorplan_base.log"; exit 1; }
	@echo "eco4_room: $$$$(cat $$@) um2 under $(5)%"
endef

$(eval $(call eco4_room,$(ECO4_A_DIR),$(ECO3_A_DIR),$(ECO1_A_DIR),a,58.0))
$(eval $(call eco4_room,$(ECO4_B_DIR),$(ECO3_B_DIR),$(ECO1_B_DIR),b,$(B_UTILIZATION)))

$(eval $(call eco4_layout,eco4_a,$(ECO4_A_DIR),$(ECO3_A_DIR)/6_final.odb,$(ECO4_RELEASE),$(FLOW_DIR)/settings.tcl $(FUNC_SDC),$(ECO4_A_DIR)/eco4_room.txt))
$(eval $(call eco4_layout,eco4_b,$(ECO4_B_DIR),$(ECO3_B_DIR)/6_final.odb,$(ECO4_RELEASE) ECO4_BY_INPUTS=1,$(FLOW_DIR)/settings.tcl $(FUNC_SDC),$(ECO4_B_DIR)/eco4_room.txt))
$(eval $(call eco4_layout,eco4_fast,$(ECO4_FAST_DIR),$(FAST_DIR)/6_final.odb,$(ECO4_FAST),$(FLOW_DIR)/settings.tcl \
  $(FLOW_DIR)/settings_fast.tcl $(FAST_FUNC_SDC) fast/pins_revision_a.tsv))
$(eval $(call eco4_layout,eco4_c,$(ECO4_C_DIR),$(C_DIR)/6_final.odb,$(ECO4_C),$(FLOW_DIR)/settings.tcl \
  $(FLOW_DIR)/settings_c.tcl $(C_FUNC_SDC)))

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# Each routed netlist is proved against the synthesis of the patched RTL,
# whose register names it keeps, and that synthesis against the RTL. On
# revisions A and B, ECO 3's spare flops take their RTL names for the proof.
ECO4_GOLDEN     = RTL_FILES="$(abspath $(ECO4_RTL))" GOLDEN_NETLIST=$(abspath $(ECO4_DIR)/1_synth.v) \
  FUNC_SDC=$(abspath $(FUNC_SDC)) SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC))

.PHONY: equivalence_eco4_synth
equivalence_eco4_synth: $(ECO4_DIR)/1_synth.v
	@rm -rf $(ECO4_DIR)/equivalence && mkdir -p $(ECO4_DIR)/equivalence/inputs
	sed -e '0,/scan_in, scan_out,/s//scan_in,/' -e '/^ *output \[15:0\] scan_out;/d' -e 's/\.Y(scan_out\[[0-9]*\])/.Y()/' \
	  $(ECO4_DIR)/1_synth.v > $(ECO4_DIR)/equivalence/inputs/routed_no_scan_out.v
	@! grep -q scan_out $(ECO4_DIR)/equivalence/inputs/routed_no_scan_out.v
	RTL_FILES="$(abspath $(ECO4_RTL))" FUNC_SDC=$(abspath $(FUNC_SDC)) SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) \
	FLOW_NETLIST=$(abspath $(ECO4_DIR)/1_synth.v) $(call run_equivalence,$(ECO4_DIR)/equivalence,$(ECO4_DIR)/logs/equivalence.log)

# ------------------------------------------------------------------------------
# Checks of the patched layouts
# ------------------------------------------------------------------------------
# The released recipes, run with each folder and its settings: the routed
# design in the layout tool, scan shift, the proof, the spares and the SLVT
# share. Spare
# minimums are those of each layout's spare check. The checks name no layout
# file as a prerequisite, since their folder and settings would pass to the
# stages that make such a file; eco4_checks_* makes the layout first, alone.
# $(call eco4_checks,SUFFIX,FOLDER,ROUTED_STAGE,FUNC_SDC,FLOW_GRADE,NETLIST_EDIT,SPARE_MINIMUM,SPARES_USED)
define eco4_checks
.PHONY: check_flow_eco4_$(1) check_floorplan_eco4_$(1) scan_shift_eco4_$(1) equivalence_eco4_$(1) check_spares_eco4_$(1) \
  check_slvt_eco4_$(1) eco4_checks_$(1)
check_slvt_eco4_$(1): THREADS = 1
check_slvt_eco4_$(1): FINAL_DB = $(2)/6_final.odb
check_slvt_eco4_$(1): SCAN_DIR = $(2)/slvt
check_floorplan_eco4_$(1): BUILD_DIR = $(2)
check_floorplan_eco4_$(1): export RESULTS_DIR = $(abspath $(2))
check_floorplan_eco4_$(1): export REPORTS_DIR = $(abspath $(2))/reports
check_floorplan_eco4_$(1): FUNC_SDC = $(4)
check_floorplan_eco4_$(1): FLOW_GRADE = $(5)
check_flow_eco4_$(1) scan_shift_eco4_$(1) equivalence_eco4_$(1) check_spares_eco4_$(1): BUILD_DIR = $(2)
check_flow_eco4_$(1) scan_shift_eco4_$(1) equivalence_eco4_$(1) check_spares_eco4_$(1): export RESULTS_DIR = $(abspath $(2))
check_flow_eco4_$(1) scan_shift_eco4_$(1) equivalence_eco4_$(1) check_spares_eco4_$(1): export REPORTS_DIR = $(abspath $(2))/reports
check_flow_eco4_$(1) scan_shift_eco4_$(1) equivalence_eco4_$(1) check_spares_eco4_$(1): FUNC_SDC = $(4)
check_flow_eco4_$(1) scan_shift_eco4_$(1) equivalence_eco4_$(1) check_spares_eco4_$(1): FLOW_GRADE = $(5)
check_flow_eco4_$(1): ROUTED_DB = $(2)/$(3).odb
scan_shift_eco4_$(1): THREADS = $(SCAN_THREADS)
scan_shift_eco4_$(1): SCAN_DB = $(2)/6_final.odb
equivalence_eco4_$(1): ROUTED_DB = $(2)/6_final.odb
equivalence_eco4_$(1): EQUIV_SETTINGS = $(ECO4_GOLDEN)
equivalence_eco4_$(1): export NETLIST_EDIT = $(6)
equivalence_eco4_$(1): export GOLDEN_NETLIST = $(abspath $(ECO4_DIR)/1_synth.v)

check_flow_eco4_$(1):
	$$(call check_routed,,$$(PENDING),$$(LOGS_DIR)/check_flow.log)

scan_shift_eco4_$(1):
	$$(eco2_scan_shift)

equivalence_eco4_$(1):
	$$(eco2_equivalence)

check_spares_eco4_$(1):
	SPARES_USED=$(8) $$(call check_spares,$(2),$(7))

check_slvt_eco4_$(1):
	$$(eco2_slvt)

eco4_checks_$(1):
	$$(MAKE) eco4_$(1) eco4_synth
	status=0; $$(MAKE) -k check_flow_eco4_$(1) check_floorplan_eco4_$(1) scan_shift_eco4_$(1) equivalence_eco4_$(1) \
	  check_spares_eco4_$(1) check_slvt_eco4_$(1) || status=1; \
	exit $$$$status
endef

$(eval $(call eco4_checks,a,$(ECO4_A_DIR),5_3_antenna,$(FUNC_SDC),,$(abspath eco/eco3_names.tcl),$(SPARES_MIN_A),$(abspath eco/eco3_cells.tsv)))
$(eval $(call eco4_checks,b,$(ECO4_B_DIR),5_3_antenna,$(FUNC_SDC),,$(abspath eco/eco3_names.tcl),$(SPARES_MIN_B),$(abspath eco/eco3_cells.tsv)))
$(eval $(call eco4_checks,fast,$(ECO4_FAST_DIR),5_3_antenna,$(FAST_FUNC_SDC),fast,,$(SPARES_MIN_A),))
$(eval $(call eco4_checks,c,$(ECO4_C_DIR),5_3_antenna,$(C_FUNC_SDC),c,,$(SPARES_MIN_A),))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each patched layout's views, written as its release wrote them, with its
# port timing against the routed block and a reading in OpenROAD.
.PHONY: views_eco4 views_eco4_a views_eco4_b views_eco4_fast views_eco4_c
views_eco4:
	$(MAKE) eco4_a eco4_b eco4_fast eco4_c
	$(MAKE) views_eco4_a views_eco4_b views_eco4_fast views_eco4_c

# No layout file is a prerequisite, since THREADS would pass to its stages.
views_eco4_a views_eco4_b views_eco4_fast views_eco4_c: THREADS = $(VIEW_THREADS)

views_eco4_a:
	$(call build_views,$(ECO4_A_DIR),A,308 240,views_eco4_a)

views_eco4_b:
	$(call build_views,$(ECO4_B_DIR),B,308 219,views_eco4_b)

views_eco4_fast: FUNC_SDC = $(FAST_FUNC_SDC)
views_eco4_fast: VIEW_FUNC_SDC = $(ECO4_FAST_DIR)/views/iommu_func.sdc
views_eco4_fast: export FLOW_GRADE = fast
views_eco4_fast: export VIEW_PERIOD = $(FAST_PERIOD)
views_eco4_fast: export PORT_BUDGETS = $(FAST_BUDGETS)
views_eco4_fast:
	$(call build_views,$(ECO4_FAST_DIR),"A at 1.25 GHz",308 240,views_eco4_fast)

views_eco4_c: FUNC_SDC = $(C_FUNC_SDC)
views_eco4_c: export FLOW_GRADE = c
views_eco4_c:
	$(call build_views,$(ECO4_C_DIR),C,272 219,views_eco4_c)

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Revisions A and B count as ECO 2's check does, with ECO 2's and ECO 4's area
# files read as one. The grade holds its routed content to its 64% ceiling,
# and revision C its placed content plus the patch's cells to 67%.
$(ECO4_A_DIR)/area.txt: $(ECO2_A_DIR)/eco2_area.txt $(ECO4_A_DIR)/eco4_area.txt
	cat $(ECO2_A_DIR)/eco2_area.txt $(ECO4_A_DIR)/eco4_area.txt > $@

$(ECO4_B_DIR)/area.txt: $(ECO2_B_DIR)/eco2_area.txt $(ECO4_B_DIR)/eco4_area.txt
	cat $(ECO2_B_DIR)/eco2_area.txt $(ECO4_B_DIR)/eco4_area.txt > $@

check_floorplan_eco4_a: $(ECO4_A_DIR)/area.txt
	$(call eco2_floorplan,$(ECO4_A_DIR),$(ECO1_A_DIR),a,58.0,$(ECO4_A_DIR)/area.txt,$(ECO4_A_DIR)/logs/check_floorplan.log)

check_floorplan_eco4_b: $(ECO4_B_DIR)/area.txt
	$(call eco2_floorplan,$(ECO4_B_DIR),$(ECO1_B_DIR),b,$(B_UTILIZATION),$(ECO4_B_DIR)/area.txt,$(ECO4_B_DIR)/logs/check_floorplan.log)

check_floorplan_eco4_fast:
	CHECK_DB=$(abspath $(ECO4_FAST_DIR))/6_final.odb UTILIZATION_TARGET=$(FAST_UTILIZATION) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(ECO4_FAST_DIR)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL)|passed' $(ECO4_FAST_DIR)/logs/check_floorplan.log

check_floorplan_eco4_c:
	CHECK_DB=$(abspath $(C_DIR))/3_place.odb UTILIZATION_TARGET=$(C_UTILIZATION) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(ECO4_C_DIR)/logs/check_floorplan_3_place.log)
	content=$$(sed -n 's/^PASS utilization .*(\([0-9.]*\) um2 over.*/\1/p' $(ECO4_C_DIR)/logs/check_floorplan_3_place.log); \
	added=$$(sed -n 's/^added_area_um2 //p' $(ECO4_C_DIR)/eco4_area.txt); \
	test -n "$$content" -a -n "$$added" || { echo "check_floorplan: no placed content or added area"; exit 1; }; \
	CHECK_DB=$(abspath $(ECO4_C_DIR))/6_final.odb UTILIZATION_TARGET=$(C_UTILIZATION) \
	PLACED_CONTENT_UM2=$$(echo "$$content + $$added" | bc) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(ECO4_C_DIR)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL)|passed' $(ECO4_C_DIR)/logs/check_floorplan.log

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
.PHONY: picture_eco4_a picture_eco4_b picture_eco4_fast picture_eco4_c
picture_eco4_a: $(ECO4_A_DIR)/6_final.gds
	$(call eco2_picture,$(ECO4_A_DIR))

picture_eco4_b: $(ECO4_B_DIR)/6_final.gds
	$(call eco2_picture,$(ECO4_B_DIR))

picture_eco4_fast: $(ECO4_FAST_DIR)/6_final.gds
	$(call eco2_picture,$(ECO4_FAST_DIR))

picture_eco4_c: $(ECO4_C_DIR)/6_final.gds
	$(call eco2_picture,$(ECO4_C_DIR))

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# ECO 4 on revision A with its proof and floorplan check, the layout first.
.PHONY: eco4_ci
eco4_ci: $(ECO3_A_DIR)/6_final.gds $(PLACED_CELLS)
	$(MAKE) eco4_a eco4_synth
	$(MAKE) equivalence_eco4_a check_floorplan_eco4_a

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# The script must stop on a new flop clocked from another tree than its
# neighbour, and the floorplan check on an area file that lists a cell the
# database lacks.
.PHONY: eco4_clock_case check_floorplan_eco4_case
eco4_clock_case:
	@mkdir -p $(ECO4_DIR)/clock_case
	@if RESULTS_DIR=$(abspath $(ECO4_DIR)/clock_case) REPORTS_DIR=$(abspath $(ECO4_DIR)/clock_case) \
	  ECO_BASE_DB=$(abspath $(ECO3_A_DIR)/6_final.odb) ECO_EDIT=$(abspath tests/cases/eco1_wrong_clock.tcl) \
	  $(LAYOUT_RUN) eco/eco4.tcl > $(ECO4_DIR)/clock_case/eco4.log 2>&1; then \
	  echo "eco4.tcl accepted tests/cases/eco1_wrong_clock.tcl"; exit 1; fi
	@grep -m1 'is clocked from' $(ECO4_DIR)/clock_case/eco4.log \
	  || { echo "eco4.tcl failed for another reason"; tail -3 $(ECO4_DIR)/clock_case/eco4.log; exit 1; }
	@echo "eco4.tcl rejects tests/cases/eco1_wrong_clock.tcl"

check_floorplan_eco4_case: $(ECO4_A_DIR)/area.txt
	@mkdir -p $(ECO4_DIR)/floorplan_case
	{ cat $(ECO4_A_DIR)/area.txt; echo 'added eco4_cell_missing'; } > $(ECO4_DIR)/floorplan_case/area.txt
	@content=$(call placed_content,$(ECO1_A_DIR)); \
	if CHECK_DB=$(abspath $(ECO4_A_DIR)/6_final.odb) CHECK_REVISION=a UTILIZATION_TARGET=58.0 PLACED_CONTENT_UM2=$$content \
	  AREA_FILE=$(abspath $(ECO4_DIR)/floorplan_case/area.txt) PLACED_CELLS=$(abspath $(PLACED_CELLS)) \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(ECO4_DIR)/floorplan_case/check.log 2>&1; then \
	  echo "check_floorplan accepted an area file with a missing cell"; exit 1; fi
	@grep -m1 'lists eco4_cell_missing, which the database lacks' $(ECO4_DIR)/floorplan_case/check.log \
	  || { echo "check_floorplan failed for another reason"; tail -3 $(ECO4_DIR)/floorplan_case/check.log; exit 1; }
	@echo "check_floorplan rejects an area file with a missing cell"
