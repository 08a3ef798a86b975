# ==============================================================================
# eco3.mk : interrupt on a completed context write, in metal only
# ==============================================================================
# Included after eco/eco2.mk. Releases 1.0, 1.1 and 1.2 stay as they are; the
# patches of ECO 1 and then of ECO 3 are applied to a copy under
# build/eco3/src, and ECO 3 starts from each revision's routed 1.2 database.

ECO3_SRC       ?= build/eco3/src
ECO3_PATCHES   := eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_DIR       ?= build/eco3
ECO3_RTL        = $(patsubst $(RTL_DIR)/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
.PHONY: eco3_sources eco3_synth
eco3_sources: $(ECO3_SRC)/.patched

$(ECO3_SRC)/.inputs: $(ECO1_SOURCES) $(ECO3_PATCHES) FORCE
	@mkdir -p $(ECO3_SRC)
	@sha256sum $(ECO1_SOURCES) $(ECO3_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_SRC)/.patched: $(ECO3_SRC)/.inputs
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------
# The reference of the cell list's proof and of the routed netlists' proofs,
# and files.synth of both sign-off configurations. The layouts are edited from
# release 1.2 and never take cells from this netlist.
eco3_synth: $(ECO3_DIR)/1_synth.v

$(ECO3_DIR)/.synth.inputs: $(ECO3_SRC)/.patched $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUDGET_SDC) FORCE
	@mkdir -p $(ECO3_DIR)/reports $(ECO3_DIR)/logs
	@sha256sum $(ECO3_RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUDGET_SDC) > $@.new && echo '$(SYNTH_VERSION) $(WALKERS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_DIR)/1_synth.v: $(ECO3_DIR)/.synth.inputs
	SYNTH_NETLIST=$(abspath $@) SYNTH_SDC=$(abspath $(ECO3_DIR)/1_synth.sdc) SYNTH_REPORTS=$(abspath $(ECO3_DIR)/reports) \
	RTL_FILES="$(abspath $(ECO3_RTL))" FUNC_SDC=$(abspath $(FUNC_SDC)) SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) \
	$(call run_synthesis,$(ECO3_DIR)/logs/1_synth.log)

# ------------------------------------------------------------------------------
# Cell list: taps and proof
# ------------------------------------------------------------------------------
# The list is applied to each routed 1.2 database without routing. A dry run
# resolves every tap; the splice writes the netlist, which is proved against
# the synthesis of the patched RTL before any layout work, and that synthesis
# is proved against the RTL. Against the RTL directly, the 1.2 netlist's
# lineage and the patch left the search unable to pair the
# registers (no answer in 480 s, run r30).
ECO3_LIST       = eco/eco3.tcl eco/eco3_cells.tsv eco/eco3_taps.tsv
ECO3_A_DIR     ?= build/iommu_eco3
ECO3_B_DIR     ?= build/iommu_b_eco3
ECO3_NAMES      = NETLIST_EDIT=$(abspath eco/eco3_names.tcl) GOLDEN_NETLIST=$(abspath $(ECO3_DIR)/1_synth.v)
ECO3_EQUIV      = RTL_FILES="$(abspath $(ECO3_RTL))" GOLDEN_NETLIST=$(abspath $(ECO3_DIR)/1_synth.v) FUNC_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC))

# $(call eco3_run,MODE,BASE,FOLDER,LOG,CASE)
define eco3_run
	@mkdir -p $(3)
	ECO3_MODE=$(1) ECO_BASE_DB=$(abspath $(2)) RESULTS_DIR=$(abspath $(3)) REPORTS_DIR=$(abspath $(3)) ECO3_CASE=$(5) \
	  $(call run_layout,eco/eco3.tcl,$(4))
	@grep '^eco3.tcl' $(4)
endef

.PHONY: eco3_dry eco3_dry_case eco3_list_a eco3_list_b eco3_list_case equivalence_eco3_synth
eco3_dry: $(ECO2_A_DIR)/6_final.gds $(ECO2_B_DIR)/6_final.gds
	$(call eco3_run,dry,$(ECO2_A_DIR)/6_final.odb,$(ECO3_DIR)/dry_a,$(ECO3_DIR)/dry_a/dry.log,)
	$(call eco3_run,dry,$(ECO2_B_DIR)/6_final.odb,$(ECO3_DIR)/dry_b,$(ECO3_DIR)/dry_b/dry.log,)

# The dry run must stop on a tap register that synthesis named otherwise.
eco3_dry_case: $(ECO2_A_DIR)/6_final.gds
	@mkdir -p $(ECO3_DIR)/dry_case
	@if ECO3_MODE=dry ECO_BASE_DB=$(abspath $(ECO2_A_DIR)/6_final.odb) RESULTS_DIR=$(abspath $(ECO3_DIR)/dry_case) \
	  ECO3_CASE=$(abspath tests/cases/eco3_renamed_tap.tcl) $(LAYOUT_RUN) eco/eco3.tcl > $(ECO3_DIR)/dry_case/dry.log 2>&1; then \
	  echo "eco3.tcl accepted tests/cases/eco3_renamed_tap.tcl"; exit 1; fi
	@grep -x 'eco3.tcl: STOP no register u_csr_slave.aw_word\[9\]' $(ECO3_DIR)/dry_case/dry.log \
	  || { echo "eco3.tcl stopped for another reason"; tail -3 $(ECO3_DIR)/dry_case/dry.log; exit 1; }
	@echo "eco3.tcl stops on tests/cases/eco3_renamed_tap.tcl"

# $(call eco3_list,BASE,FOLDER)
define eco3_list
	$(call eco3_run,splice,$(1),$(2),$(2)/splice.log,)
	@rm -rf $(2)/equivalence && mkdir -p $(2)/equivalence/inputs
	CHECK_DB=$(abspath $(2)/eco3_splice.odb) NETLIST_DIR=$(abspath $(2)/equivalence/inputs) RESULTS_DIR=$(abspath $(2)) \
	$(ECO3_NAMES) $(call run_layout,scripts/write_netlists.tcl,$(2)/netlists.log)
	$(ECO3_EQUIV) $(call run_equivalence,$(2)/equivalence,$(2)/equivalence.log)
endef

eco3_list_a: $(ECO2_A_DIR)/6_final.gds $(ECO3_DIR)/1_synth.v
	$(call eco3_list,$(ECO2_A_DIR)/6_final.odb,$(ECO3_DIR)/list_a)

eco3_list_b: $(ECO2_B_DIR)/6_final.gds $(ECO3_DIR)/1_synth.v
	$(call eco3_list,$(ECO2_B_DIR)/6_final.odb,$(ECO3_DIR)/list_b)

# The proof must refuse the list with the read of bit 3's offsets swapped. The
# broken bit sits behind registers, and the search ends without a proof
# rather than with a trace (run r30).
eco3_list_case: $(ECO2_A_DIR)/6_final.gds $(ECO3_DIR)/1_synth.v
	@mkdir -p $(ECO3_DIR)/list_case
	sed -f tests/cases/eco3_swapped_read.sed eco/eco3_cells.tsv > $(ECO3_DIR)/list_case/cells.tsv
	@! cmp -s eco/eco3_cells.tsv $(ECO3_DIR)/list_case/cells.tsv || { echo "eco3_swapped_read.sed changed nothing"; exit 1; }
	ECO3_MODE=splice ECO3_CELLS=$(abspath $(ECO3_DIR)/list_case/cells.tsv) ECO_BASE_DB=$(abspath $(ECO2_A_DIR)/6_final.odb) \
	RESULTS_DIR=$(abspath $(ECO3_DIR)/list_case) REPORTS_DIR=$(abspath $(ECO3_DIR)/list_case) \
	  $(call run_layout,eco/eco3.tcl,$(ECO3_DIR)/list_case/splice.log)
	@rm -rf $(ECO3_DIR)/list_case/equivalence && mkdir -p $(ECO3_DIR)/list_case/equivalence/inputs
	CHECK_DB=$(abspath $(ECO3_DIR)/list_case/eco3_splice.odb) NETLIST_DIR=$(abspath $(ECO3_DIR)/list_case/equivalence/inputs) \
	RESULTS_DIR=$(abspath $(ECO3_DIR)/list_case) $(ECO3_NAMES) \
	  $(call run_layout,scripts/write_netlists.tcl,$(ECO3_DIR)/list_case/netlists.log)
	$(ECO3_EQUIV) $(call run_equivalence_refusal,$(ECO3_DIR)/list_case/equivalence,$(ECO3_DIR)/list_case/equivalence.log)
	@echo "the proof of the cell list refuses tests/cases/eco3_swapped_read.sed"

# The patched synthesis against the patched RTL, scan outputs left out as for
# the routed netlists
equivalence_eco3_synth: $(ECO3_DIR)/1_synth.v
	@rm -rf $(ECO3_DIR)/equivalence && mkdir -p $(ECO3_DIR)/equivalence/inputs
	sed -e '0,/scan_in, scan_out,/s//scan_in,/' -e '/^ *output \[15:0\] scan_out;/d' -e 's/\.Y(scan_out\[[0-9]*\])/.Y()/' \
	  $(ECO3_DIR)/1_synth.v > $(ECO3_DIR)/equivalence/inputs/routed_no_scan_out.v
	@! grep -q scan_out $(ECO3_DIR)/equivalence/inputs/routed_no_scan_out.v
	RTL_FILES="$(abspath $(ECO3_RTL))" FUNC_SDC=$(abspath $(FUNC_SDC)) SYNTH_BUDGET_SDC=$(abspath $(BUDGET_SDC)) \
	FLOW_NETLIST=$(abspath $(ECO3_DIR)/1_synth.v) $(call run_equivalence,$(ECO3_DIR)/equivalence,$(ECO3_DIR)/logs/equivalence.log)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# eco/eco3.tcl rewires each routed 1.2 database and routes the changed nets;
# fill and every cell stay. The release's final script then writes the views.
# $(call eco3_layout,NAME,FOLDER,BASE)
define eco3_layout
$(2)/.eco.inputs: $(3)/6_final.odb $(LAYOUT_COMMON) $(ECO3_LIST) FORCE
	@mkdir -p $(2)/reports $(2)/logs
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/.finish.inputs: $(2)/6_1_fill.odb $(LAYOUT_COMMON) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/merge_gds.py FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new && echo '$(LAYOUT_VERSION)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/6_1_fill.odb $(2)/5_3_antenna.odb: $(2)/.eco.inputs
	ECO3_MODE=layout ECO_BASE_DB=$(abspath $(3))/6_final.odb RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,eco/eco3.tcl,$(2)/logs/5_eco3.log)
	@grep '^eco3.tcl' $(2)/logs/5_eco3.log

$(2)/6_final.def $(2)/6_final.odb $(2)/6_final.spef: $(2)/6_final.gds
$(2)/6_final.gds: $(2)/.finish.inputs
	RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports \
	  $$(call run_layout,$(FLOW_DIR)/final.tcl,$(2)/logs/6_final.log)
	$$(call merge_gds,$(2),$(2)/logs)

.PHONY: $(1)
$(1): $(2)/6_final.gds
endef

$(ECO2_A_DIR)/6_final.odb $(ECO2_A_DIR)/6_final.spef: $(ECO2_A_DIR)/6_final.gds
$(ECO2_B_DIR)/6_final.odb $(ECO2_B_DIR)/6_final.spef: $(ECO2_B_DIR)/6_final.gds

$(eval $(call eco3_layout,eco3_a,$(ECO3_A_DIR),$(ECO2_A_DIR)))
$(eval $(call eco3_layout,eco3_b,$(ECO3_B_DIR),$(ECO2_B_DIR)))

# ------------------------------------------------------------------------------
# Checks of release 1.3
# ------------------------------------------------------------------------------
# The released recipes, run with each folder. Utilization and scan count the
# content of release 1.2 with its area file, which ECO 3 leaves as it was.
ECO3_A_CHECKS = check_flow_eco3_a check_floorplan_eco3_a scan_shift_eco3_a check_slvt_eco3_a equivalence_eco3_a \
  check_spares_eco3_a
ECO3_B_CHECKS = check_flow_eco3_b check_floorplan_eco3_b scan_shift_eco3_b check_slvt_eco3_b equivalence_eco3_b \
  check_spares_eco3_b
.PHONY: $(ECO3_A_CHECKS) $(ECO3_B_CHECKS) early_ir_eco3_a early_ir_eco3_b compare_pins_eco3 picture_eco3_a \
  picture_eco3_b eco3_checks check_spares_eco3_case

$(ECO3_A_CHECKS): BUILD_DIR = $(ECO3_A_DIR)
$(ECO3_A_CHECKS): export RESULTS_DIR = $(abspath $(ECO3_A_DIR))
$(ECO3_A_CHECKS): export REPORTS_DIR = $(abspath $(ECO3_A_DIR))/reports
$(ECO3_B_CHECKS): BUILD_DIR = $(ECO3_B_DIR)
$(ECO3_B_CHECKS): export RESULTS_DIR = $(abspath $(ECO3_B_DIR))
$(ECO3_B_CHECKS): export REPORTS_DIR = $(abspath $(ECO3_B_DIR))/reports
equivalence_eco3_a equivalence_eco3_b: EQUIV_SETTINGS = $(ECO3_EQUIV)
equivalence_eco3_a equivalence_eco3_b: export NETLIST_EDIT = $(abspath eco/eco3_names.tcl)
equivalence_eco3_a equivalence_eco3_b: export GOLDEN_NETLIST = $(abspath $(ECO3_DIR)/1_synth.v)
check_slvt_eco3_a check_slvt_eco3_b: THREADS = 1
scan_shift_eco3_a scan_shift_eco3_b: THREADS = $(SCAN_THREADS)

check_flow_eco3_a: $(ECO3_A_DIR)/6_final.gds
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

check_flow_eco3_b: $(ECO3_B_DIR)/6_final.gds
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

check_floorplan_eco3_a: $(ECO3_A_DIR)/6_final.gds $(PLACED_CELLS)
	$(call eco2_floorplan,$(ECO3_A_DIR),$(ECO1_A_DIR),a,58.0,$(ECO2_A_DIR)/eco2_area.txt,$(LOGS_DIR)/check_floorplan.log)

check_floorplan_eco3_b: $(ECO3_B_DIR)/6_final.gds $(PLACED_CELLS)
	$(call eco2_floorplan,$(ECO3_B_DIR),$(ECO1_B_DIR),b,$(B_UTILIZATION),$(ECO2_B_DIR)/eco2_area.txt,$(LOGS_DIR)/check_floorplan.log)

scan_shift_eco3_a: $(ECO3_A_DIR)/6_final.gds
	$(eco2_scan_shift)

scan_shift_eco3_b: $(ECO3_B_DIR)/6_final.gds
	$(eco2_scan_shift)

check_slvt_eco3_a: $(ECO3_A_DIR)/6_final.gds
	$(eco2_slvt)

check_slvt_eco3_b: $(ECO3_B_DIR)/6_final.gds
	$(eco2_slvt)

equivalence_eco3_a: $(ECO3_A_DIR)/6_final.gds $(ECO3_DIR)/1_synth.v
	$(eco2_equivalence)

equivalence_eco3_b: $(ECO3_B_DIR)/6_final.gds $(ECO3_DIR)/1_synth.v
	$(eco2_equivalence)

# The spares that ECO 3 leaves: every other input on its tie, the list's
# cells connected as listed, the reach of the rest
check_spares_eco3_a: $(ECO3_A_DIR)/6_final.gds
	SPARES_USED=$(abspath eco/eco3_cells.tsv) $(call check_spares,$(ECO3_A_DIR),$(SPARES_MIN_A))

check_spares_eco3_b: $(ECO3_B_DIR)/6_final.gds
	SPARES_USED=$(abspath eco/eco3_cells.tsv) $(call check_spares,$(ECO3_B_DIR),$(SPARES_MIN_B))

# The check must reject revision A with ECO 3 and an unused spare input cut
# from its tie.
check_spares_eco3_case: $(ECO3_A_DIR)/6_final.gds
	@mkdir -p $(ECO3_DIR)/spares_case
	@if CHECK_DB=$(abspath $(ECO3_A_DIR)/6_final.odb) SPARE_GROUPS_MIN=$(SPARES_MIN_A) CHECK_PENDING=/dev/null \
	  SPARES_USED=$(abspath eco/eco3_cells.tsv) CHECK_EDIT=$(abspath tests/cases/spare_untied.tcl) \
	  RESULTS_DIR=$(abspath $(ECO3_DIR)/spares_case) REPORTS_DIR=$(abspath $(ECO3_DIR)/spares_case) \
	  $(LAYOUT_RUN) scripts/check_spares.tcl > $(ECO3_DIR)/spares_case/check_spares.log 2>&1; then \
	  echo "check_spares accepted tests/cases/spare_untied.tcl with ECO 3"; exit 1; fi
	@grep -E '^FAIL spare_ties' $(ECO3_DIR)/spares_case/check_spares.log \
	  || { echo "check_spares missed spare_ties"; exit 1; }
	@echo "check_spares rejects tests/cases/spare_untied.tcl with ECO 3"

early_ir_eco3_a: $(ECO3_A_DIR)/6_final.gds
	$(MAKE) --no-print-directory early_ir IR_DB=$(ECO3_A_DIR)/6_final.odb POWER_DIR=build/power-eco3-a

early_ir_eco3_b: $(ECO3_B_DIR)/6_final.gds
	$(MAKE) --no-print-directory early_ir IR_DB=$(ECO3_B_DIR)/6_final.odb POWER_DIR=build/power-eco3-b \
	  BUMPS_FILE=$(B_BUMPS_FILE)

compare_pins_eco3: $(ECO3_A_DIR)/6_final.gds $(ECO3_B_DIR)/6_final.gds
	$(MAKE) --no-print-directory compare_pins REV_A_DEF=$(ECO3_A_DIR)/6_final.def REV_B_DEF=$(ECO3_B_DIR)/6_final.def \
	  PINS_DIR=build/pins-eco3

picture_eco3_a: $(ECO3_A_DIR)/6_final.gds
	$(call eco2_picture,$(ECO3_A_DIR))

picture_eco3_b: $(ECO3_B_DIR)/6_final.gds
	$(call eco2_picture,$(ECO3_B_DIR))

eco3_checks:
	status=0; \
	$(MAKE) eco3_dry eco3_dry_case eco3_list_a eco3_list_b eco3_list_case equivalence_eco3_synth || status=1; \
	$(MAKE) check_flow_eco3_a check_floorplan_eco3_a scan_shift_eco3_a check_slvt_eco3_a early_ir_eco3_a \
	  equivalence_eco3_a check_spares_eco3_a unknowns_netlist_eco3_a || status=1; \
	$(MAKE) check_flow_eco3_b check_floorplan_eco3_b scan_shift_eco3_b check_slvt_eco3_b early_ir_eco3_b \
	  equivalence_eco3_b check_spares_eco3_b unknowns_netlist_eco3_b compare_pins_eco3 || status=1; \
	$(MAKE) check_spares_eco3_case || status=1; \
	exit $$status

# Known outputs after reset on each netlist of release 1.3, with its bench
$(eval $(call unknowns_netlist_target,unknowns_netlist_eco3_a,$(ECO3_A_DIR)/6_final.odb,build/unknowns-eco3-a,eco/eco3_design.json,eco3_sources))
$(eval $(call unknowns_netlist_target,unknowns_netlist_eco3_b,$(ECO3_B_DIR)/6_final.odb,build/unknowns-eco3-b,eco/eco3_design.json,eco3_sources))

# ------------------------------------------------------------------------------
# Paths before and after
# ------------------------------------------------------------------------------
# The new registers and the completion pulse, the interrupt, the read data
# and the request handshake, timed on each 1.2 and 1.3 routed database after
# its routed-design check. The handshake may not lose more than 0.5 ps, and
# every new path keeps positive slack.
ECO3_PATHS_DIR ?= $(ECO3_DIR)/paths
ECO3_FLOPS      = $(shell sed -n 's/^\(spare_[0-9]*_flop\)\t.*/\1/p' eco/eco3_cells.tsv)
ECO3_FLOOR      = --floor spare_@$$corner=0 --floor csr_@$$corner=0 --floor completion_@$$corner=0

.PHONY: eco3_paths
eco3_paths:
	@mkdir -p $(ECO3_PATHS_DIR)
	for run in a_eco2:$(ECO2_A_DIR) a_eco3:$(ECO3_A_DIR) b_eco2:$(ECO2_B_DIR) b_eco3:$(ECO3_B_DIR); do \
	  for corner in slow fast; do \
	    CHECK_DIR=$(abspath $${run#*:})/check_flow CHECK_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    PATHS_OUT=$(abspath $(ECO3_PATHS_DIR))/$${run%%:*}_$$corner.tsv PATHS_FLOPS="$(ECO3_FLOPS)" \
	      openroad -no_init -threads 4 -exit scripts/eco_paths.tcl > $(ECO3_PATHS_DIR)/$${run%%:*}_$$corner.log 2>&1 \
	      || { tail -5 $(ECO3_PATHS_DIR)/$${run%%:*}_$$corner.log; exit 1; }; \
	  done; \
	done
	for revision in a b; do for corner in slow fast; do \
	  $(PYTHON) scripts/path_table.py $(ECO3_PATHS_DIR)/$${revision}_eco2_$$corner.tsv \
	    $(ECO3_PATHS_DIR)/$${revision}_eco3_$$corner.tsv $(ECO1_STEADY) $(ECO3_FLOOR) \
	    > $(ECO3_PATHS_DIR)/$${revision}_$$corner.txt || exit 1; \
	done; done
	@cat $(ECO3_PATHS_DIR)/a_slow.txt $(ECO3_PATHS_DIR)/a_fast.txt

# ------------------------------------------------------------------------------
# Clock slew at the registers
# ------------------------------------------------------------------------------
# The worst register clock pins and their leaves at the typical corner, where
# sign-off's limit applies, on each layout of releases 1.2 and 1.3, with the
# flow's extraction (0.8 to 1.5 ps below sign-off's, run r31). The case runs
# without parasitics and must fail.
SLEW_DIR ?= $(ECO3_DIR)/slew

.PHONY: clock_slew clock_slew_case
clock_slew:
	@mkdir -p $(SLEW_DIR)
	for run in a_eco2:$(ECO2_A_DIR) a_eco3:$(ECO3_A_DIR) b_eco2:$(ECO2_B_DIR) b_eco3:$(ECO3_B_DIR); do \
	  SLEW_DB=$(abspath $${run#*:})/6_final.odb SLEW_SPEF=$(abspath $${run#*:})/6_final.spef SLEW_CORNER=typical \
	  SLEW_OUT=$(abspath $(SLEW_DIR))/$${run%%:*}.tsv SLEW_LEAVES=$(abspath $(SLEW_DIR))/$${run%%:*}_leaves.tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	    $(call run_layout,scripts/clock_slew.tcl,$(SLEW_DIR)/$${run%%:*}.log); \
	  grep '^clock_slew: .*corner' $(SLEW_DIR)/$${run%%:*}.log; \
	done

clock_slew_case:
	@mkdir -p $(SLEW_DIR)
	@if SLEW_DB=$(abspath $(ECO3_A_DIR))/6_final.odb SLEW_SPEF=$(abspath $(SLEW_DIR))/missing.spef SLEW_CORNER=typical \
	  SLEW_OUT=$(abspath $(SLEW_DIR))/case.tsv PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	  $(LAYOUT_RUN) scripts/clock_slew.tcl > $(SLEW_DIR)/case.log 2>&1; then \
	  echo "clock_slew.tcl ran without parasitics"; exit 1; fi
	@grep -x "clock_slew: $(abspath $(SLEW_DIR))/missing.spef is missing" $(SLEW_DIR)/case.log
