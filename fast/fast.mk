# ==============================================================================
# fast.mk : the 1.25 GHz grade of revision A
# ==============================================================================
# Included after eco/eco3.mk. The grade runs the flow's stage targets in a
# make of its own, with its folder, constraints, RTL and settings.

FAST_DIR         ?= build/iommu_fast
FAST_SRC         ?= build/fast/src
FAST_FUNC_SDC    ?= constraints/iommu_fast_func.sdc
FAST_BUDGET_SDC  ?= constraints/iommu_fast_synth.sdc
FAST_RTL_PATCHES ?=
FAST_PATCHES     := $(ECO3_PATCHES) $(FAST_RTL_PATCHES)
FAST_RTL          = $(patsubst $(RTL_DIR)/%,$(FAST_SRC)/rtl/%,$(RTL_FILES))
FAST_MAKE         = $(MAKE) --no-print-directory BUILD_DIR=$(FAST_DIR) REPORTS_DIR=$(FAST_DIR)/reports FUNC_SDC=$(FAST_FUNC_SDC) \
                    BUDGET_SDC=$(FAST_BUDGET_SDC) RTL_FILES="$(FAST_RTL)" FLOW_GRADE=fast ROUTED_STAGE=5_4_eco \
                    GRADE_SETTINGS="flow/settings_fast.tcl fast/pins_revision_a.tsv"

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The frozen RTL with ECO 1's and ECO 3's patches, then the grade's own
.PHONY: fast_sources
fast_sources: $(FAST_SRC)/.patched

$(FAST_SRC)/.inputs: $(ECO1_SOURCES) $(FAST_PATCHES) FORCE
	@mkdir -p $(FAST_SRC)
	@sha256sum $(ECO1_SOURCES) $(FAST_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_SRC)/.patched: $(FAST_SRC)/.inputs
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb
	cp -r rtl tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(FAST_SRC) < $$patch || exit 1; done
	@touch $@

# ------------------------------------------------------------------------------
# Revision A's pins
# ------------------------------------------------------------------------------
# The grade's floorplan places every signal pin from this table, written from
# revision A's routed DEF of release 1.0 (ECOs 1 to 3 kept its pins).
FAST_PIN_TABLE = fast/pins_revision_a.tsv

.PHONY: fast_pin_table
fast_pin_table: $(REVISION_A_DIR)/6_final.def
	$(PYTHON) scripts/pin_table.py $< $(FAST_PIN_TABLE)

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------
FAST_STAGES = synth floorplan place cts route gds picture

.PHONY: $(addprefix fast_,$(FAST_STAGES))
$(addprefix fast_,$(FAST_STAGES)): fast_%: fast_sources
	$(FAST_MAKE) $*

# CI takes the grade through its routed hold repair, with the routed check
# and the proof on that database.
.PHONY: fast_ci
fast_ci: fast_sources
	$(FAST_MAKE) $(FAST_DIR)/5_4_eco.odb
	$(MAKE) --no-print-directory fast_check_flow fast_equivalence FAST_FINAL=$(FAST_DIR)/5_4_eco.odb

# ------------------------------------------------------------------------------
# Failing endpoints by class and the handshake path
# ------------------------------------------------------------------------------
# At placement, behind the tree and at global routing, in the layout tool's
# timing, which reads port paths about 35 ps more pessimistically than
# sign-off (r07, r12).
FAST_ENV      = FUNC_SDC=$(abspath $(FAST_FUNC_SDC)) FLOW_GRADE=fast RESULTS_DIR=$(abspath $(FAST_DIR)/classes) \
                REPORTS_DIR=$(abspath $(FAST_DIR)/classes)
CLASS_STAGES  = 3_place:placement 4_cts:cts 5_1_global_route:global_route

.PHONY: fast_classes
fast_classes:
	@mkdir -p $(FAST_DIR)/classes
	@for entry in $(CLASS_STAGES); do \
	  database=$${entry%%:*}; stage=$${entry#*:}; \
	  test -f $(FAST_DIR)/$$database.odb || { echo "fast_classes: $(FAST_DIR)/$$database.odb is missing"; exit 1; }; \
	  $(FAST_ENV) CHECK_DB=$(abspath $(FAST_DIR))/$$database.odb CLASSES_STAGE=$$stage \
	    CLASSES_OUT=$(abspath $(FAST_DIR))/classes/$$stage.tsv \
	    $(LAYOUT_RUN) scripts/path_classes.tcl > $(FAST_DIR)/classes/$$stage.log 2>&1 \
	    || { tail -5 $(FAST_DIR)/classes/$$stage.log; exit 1; }; \
	  $(FAST_ENV) CHECK_DB=$(abspath $(FAST_DIR))/$$database.odb CLASSES_STAGE=$$stage \
	    HANDSHAKE_OUT=$(abspath $(FAST_DIR))/classes/$$stage.handshake.tsv \
	    $(LAYOUT_RUN) scripts/handshake_path.tcl > $(FAST_DIR)/classes/$$stage.handshake.log 2>&1 \
	    || { tail -5 $(FAST_DIR)/classes/$$stage.handshake.log; exit 1; }; \
	  grep -h '^path_classes.tcl: [0-9]* failing\|^handshake_path.tcl' $(FAST_DIR)/classes/$$stage.log \
	    $(FAST_DIR)/classes/$$stage.handshake.log; \
	done

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# The released check recipes, run with the grade's folder, constraints and
# settings on its routed database. Nothing here rebuilds the layout: a
# missing database stops the check.
FAST_CHECKS     = fast_check_flow fast_check_floorplan fast_scan_shift fast_check_slvt fast_unknowns fast_early_ir \
                  fast_equivalence fast_clock_slew fast_check_spares fast_compare_pins
FAST_CASES      = fast_check_floorplan_case fast_early_ir_case fast_clock_slew_case fast_compare_pins_case
FAST_IN_FOLDER  = fast_check_flow fast_check_floorplan fast_check_floorplan_case fast_scan_shift fast_check_slvt \
                  fast_equivalence fast_check_spares
FAST_FINAL     ?= $(FAST_DIR)/6_final.odb
FAST_SPEF      ?= $(FAST_DIR)/6_final.spef
FAST_DEF       ?= $(FAST_DIR)/6_final.def
FAST_LIMITS     = signoff/iommu_fast.limits.toml

.PHONY: fast_checks $(FAST_CHECKS) $(FAST_CASES)

$(FAST_IN_FOLDER): BUILD_DIR = $(FAST_DIR)
$(FAST_CHECKS) $(FAST_CASES): export RESULTS_DIR = $(abspath $(FAST_DIR))
$(FAST_CHECKS) $(FAST_CASES): export REPORTS_DIR = $(abspath $(FAST_DIR))/reports
$(FAST_CHECKS) $(FAST_CASES): FUNC_SDC = $(FAST_FUNC_SDC)
$(FAST_CHECKS) $(FAST_CASES): FLOW_GRADE = fast

fast_checks:
	status=0; \
	$(MAKE) -k $(FAST_CHECKS) || status=1; \
	$(MAKE) -k $(FAST_CASES) || status=1; \
	exit $$status

fast_check_flow: ROUTED_DB = $(FAST_DIR)/5_4_eco.odb
fast_check_flow: $(FAST_DIR)/5_4_eco.odb
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

# ------------------------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------------------------
# The grade keeps revision A's outline, so utilization is a result, held to
# revision B's 64% as the ceiling. Placed and routed databases are both
# counted. The strip item reads the grade's strip_region and must reject a
# strip group left in a grade that frees the strip.
FAST_UTILIZATION ?= 64.0

fast_check_floorplan: $(FAST_DIR)/3_place.odb $(FAST_FINAL)
	@mkdir -p $(LOGS_DIR)
	@status=0; for database in $(abspath $^); do \
	  log=$(LOGS_DIR)/check_floorplan_$$(basename $$database .odb).log; \
	  CHECK_DB=$$database UTILIZATION_TARGET=$(FAST_UTILIZATION) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $$log 2>&1 || status=1; \
	  echo "check_floorplan on $$database:"; \
	  grep -E '^(PASS|FAIL)|passed' $$log || tail -5 $$log; \
	done; exit $$status

fast_check_floorplan_case: $(FAST_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	@if CHECK_DB=$(abspath $(FAST_DIR))/3_place.odb UTILIZATION_TARGET=$(FAST_UTILIZATION) \
	  CHECK_EDIT=$(abspath tests/cases/strip_group_left.tcl) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(LOGS_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan accepted tests/cases/strip_group_left.tcl"; exit 1; fi
	@grep '^FAIL revision_b_strip .*N/A.*strip group of' $(LOGS_DIR)/check_floorplan_case.log \
	  || { echo "check_floorplan failed for another reason"; tail -3 $(LOGS_DIR)/check_floorplan_case.log; exit 1; }
	@echo "check_floorplan rejects tests/cases/strip_group_left.tcl on the grade"

fast_scan_shift: THREADS = $(SCAN_THREADS)
fast_scan_shift: SCAN_DB = $(FAST_FINAL)
fast_scan_shift: $(FAST_FINAL)
	$(eco2_scan_shift)

# The share is read in a folder of its own, as the scan shift clears its own.
fast_check_slvt: THREADS = 1
fast_check_slvt: FINAL_DB = $(FAST_FINAL)
fast_check_slvt: SCAN_DIR = $(FAST_DIR)/slvt
fast_check_slvt: $(FAST_FINAL)
	$(eco2_slvt)

# ------------------------------------------------------------------------------
# Known outputs after reset
# ------------------------------------------------------------------------------
$(eval $(call unknowns_netlist_target,fast_unknowns,$(FAST_FINAL),build/unknowns-fast,fast/design.json,fast_sources))
fast_unknowns: SIM_PERIOD_NS = 0.800

# ------------------------------------------------------------------------------
# Early drop
# ------------------------------------------------------------------------------
# Macro powers come from the grade's limits (91.3 mW for the 36 macros); the
# bumps are revision A's. The case gives no power for the small SRAM.
FAST_POWER_DIR ?= build/power-fast
FAST_MACRO_MW   = $(shell python3 -c 'import sys, tomllib; \
                    print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' \
                    $(FAST_LIMITS) 2>/dev/null)

fast_early_ir: $(FAST_FINAL)
	@test -n "$(FAST_MACRO_MW)" || { echo "fast_early_ir: no [power] macro_mw in $(FAST_LIMITS)"; exit 1; }
	$(MAKE) --no-print-directory early_ir IR_DB=$(FAST_FINAL) POWER_DIR=$(FAST_POWER_DIR) BUMPS_FILE=$(BUMPS_FILE) \
	  MACRO_POWER_MW="$(FAST_MACRO_MW)" FUNC_SDC=$(FAST_FUNC_SDC) FLOW_GRADE=fast RESULTS_DIR=$(abspath $(FAST_DIR))

fast_early_ir_case: $(FAST_FINAL)
	@mkdir -p $(FAST_POWER_DIR)/case
	@if POWER_DIR=$(abspath $(FAST_POWER_DIR))/case IR_DB=$(abspath $(FAST_FINAL)) BUMPS_FILE=$(abspath $(BUMPS_FILE)) \
	  MACRO_POWER_MW="fakeram_256x64 2.66" REPORTS_DIR=$(abspath $(FAST_POWER_DIR))/case/reports \
	  $(LAYOUT_RUN) $(FLOW_DIR)/early_ir.tcl > $(FAST_POWER_DIR)/case/early_ir.log 2>&1; then \
	  echo "early_ir.tcl ran without a power for fakeram7_64x28"; exit 1; fi
	@grep 'early_ir.tcl: no macro power for fakeram7_64x28' $(FAST_POWER_DIR)/case/early_ir.log \
	  || { echo "early_ir.tcl failed for another reason"; tail -3 $(FAST_POWER_DIR)/case/early_ir.log; exit 1; }
	@echo "early_ir.tcl refuses a macro without power"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The routed netlist against the patched RTL, guided by the grade's own
# synthesis, as release 1.0's proof. The spare groups sit off every function
# path, and the scan outputs are left out on both sides.
fast_equivalence: ROUTED_DB = $(FAST_FINAL)
fast_equivalence: EQUIV_SETTINGS = RTL_FILES="$(abspath $(FAST_RTL))" FUNC_SDC=$(abspath $(FAST_FUNC_SDC)) \
  SYNTH_BUDGET_SDC=$(abspath $(FAST_BUDGET_SDC)) FLOW_NETLIST=$(abspath $(FAST_DIR)/1_synth.v)
fast_equivalence: $(FAST_FINAL) $(FAST_DIR)/1_synth.v fast_sources
	$(eco2_equivalence)

# ------------------------------------------------------------------------------
# Clock slew at the registers
# ------------------------------------------------------------------------------
# Worst register clock pins and their leaves at each corner, with the flow's
# extraction; sign-off's 60 ps applies at the typical corner alone. The case
# must fail the typical corner against 1 ps.
FAST_SLEW_DIR   ?= $(FAST_DIR)/slew
FAST_SLEW_LIMIT ?= 60

# $(call fast_slew,CORNER,LIMIT,NAME)
fast_slew = SLEW_DB=$(abspath $(FAST_FINAL)) SLEW_SPEF=$(abspath $(FAST_SPEF)) SLEW_CORNER=$(1) \
  SLEW_LIMIT=$(2) SLEW_OUT=$(abspath $(FAST_SLEW_DIR))/$(3).tsv SLEW_LEAVES=$(abspath $(FAST_SLEW_DIR))/$(3)_leaves.tsv \
  PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(abspath $(FAST_FUNC_SDC)) $(LAYOUT_RUN) scripts/clock_slew.tcl \
  > $(FAST_SLEW_DIR)/$(3).log 2>&1

fast_clock_slew: $(FAST_FINAL) $(FAST_SPEF)
	@mkdir -p $(FAST_SLEW_DIR)
	@status=0; for corner in slow typical fast; do \
	  $(call fast_slew,$${corner},$$(test $${corner} = typical && echo $(FAST_SLEW_LIMIT)),$${corner}) || status=1; \
	  grep '^clock_slew: .*corner\|^PASS\|^FAIL' $(FAST_SLEW_DIR)/$$corner.log || tail -3 $(FAST_SLEW_DIR)/$$corner.log; \
	done; exit $$status

fast_clock_slew_case: $(FAST_FINAL) $(FAST_SPEF)
	@mkdir -p $(FAST_SLEW_DIR)
	@if $(call fast_slew,typical,1,case); then echo "clock_slew.tcl accepted a limit of 1 ps"; exit 1; fi
	@grep '^FAIL clock_slew typical corner' $(FAST_SLEW_DIR)/case.log \
	  || { echo "clock_slew.tcl failed for another reason"; tail -3 $(FAST_SLEW_DIR)/case.log; exit 1; }
	@echo "clock_slew.tcl rejects a limit of 1 ps"

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# The groups of release 1.2 or more, every one unused
fast_check_spares: $(FAST_FINAL)
	$(call check_spares,$(FAST_DIR),$(SPARES_MIN_A),$(FAST_FINAL))

# ------------------------------------------------------------------------------
# Pins against revision A
# ------------------------------------------------------------------------------
# The grade takes revision A's slot, so every pin, the outline and the macros
# must be identical. The case compares revision A with a copy of itself whose
# one south pin is moved by a track, and only that pin may fail.
FAST_PINS_DIR ?= build/pins-fast

fast_compare_pins: $(FAST_DEF)
	@mkdir -p $(FAST_PINS_DIR)
	$(PYTHON) scripts/compare_pins.py --identical $(REV_A_DEF) $(FAST_DEF) | tee $(FAST_PINS_DIR)/compare_pins.log; \
	exit $${PIPESTATUS[0]}

fast_compare_pins_case:
	@mkdir -p $(FAST_PINS_DIR)
	$(PYTHON) tests/cases/moved_pin.py $(REV_A_DEF) $(FAST_PINS_DIR)/moved_pin.def
	@if $(PYTHON) scripts/compare_pins.py --identical $(REV_A_DEF) $(FAST_PINS_DIR)/moved_pin.def \
	  > $(FAST_PINS_DIR)/compare_pins_case.log 2>&1; then \
	  echo "compare_pins accepted tests/cases/moved_pin.py"; exit 1; fi
	@grep '^FAIL' $(FAST_PINS_DIR)/compare_pins_case.log
	@test "$$(grep -c '^FAIL' $(FAST_PINS_DIR)/compare_pins_case.log)" -eq 2 \
	  && grep -q '^FAIL south_pins 1 of [0-9]* differ: req_ready\[0\] moved' $(FAST_PINS_DIR)/compare_pins_case.log \
	  && grep -q '^FAIL all_pins' $(FAST_PINS_DIR)/compare_pins_case.log \
	  || { echo "compare_pins failed for another reason"; exit 1; }
	@rm -f $(FAST_PINS_DIR)/moved_pin.def
	@echo "compare_pins --identical rejects tests/cases/moved_pin.py"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The release's recipe in this make, so that no stage of the grade's layout is
# ever remade. The views' scripts take the grade's period and port budgets and
# check them against its SDC. The functional SDC is read as copied into the
# views, so that its written form keeps the released name.
FAST_PERIOD    ?= 800
FAST_BUDGETS   ?= req_in 320 req_ready 320 rsp_in 282 rsp_out 282 mem_in 437 mem_out 437 csr_in 799 csr_out 799 \
                  ctl_clk_en 282
FAST_CASE_DIR   = $(FAST_DIR)/views_case

.PHONY: fast_views
fast_views: THREADS = $(VIEW_THREADS)
fast_views: FUNC_SDC = $(FAST_FUNC_SDC)
fast_views: VIEW_FUNC_SDC = $(FAST_DIR)/views/iommu_func.sdc
fast_views: export FLOW_GRADE = fast
fast_views: export VIEW_PERIOD = $(FAST_PERIOD)
fast_views: export PORT_BUDGETS = $(FAST_BUDGETS)
fast_views: $(FAST_DIR)/6_final.gds
	$(call build_views,$(FAST_DIR),"A at 1.25 GHz",308 240,fast_views)

# The model and the port timing must refuse the released SDC under the grade's
# period, and the port timing the released budgets under the grade's SDC.
FAST_CASE_ENV  = VIEW_PERIOD=$(FAST_PERIOD) FLOW_GRADE=fast VIEW_DIR=$(abspath $(FAST_CASE_DIR))
FAST_CASE_PORT = PORT_CORNER=FF PORT_SIDE=block $(STA) -no_init -no_splash -threads 1 -exit scripts/port_timing.tcl

.PHONY: fast_views_case
fast_views_case: THREADS = $(VIEW_THREADS)
fast_views_case:
	@test -f $(FAST_DIR)/views/iommu.spef || { echo "fast_views_case: run make fast_views first"; exit 1; }
	@rm -rf $(FAST_CASE_DIR) && mkdir -p $(FAST_CASE_DIR)
	@ln -s $(abspath $(FAST_DIR))/views/iommu.spef $(abspath $(FAST_DIR))/views/iommu.v $(FAST_CASE_DIR)/
	grep -v '^set_driving_cell' constraints/iommu_func.sdc > $(FAST_CASE_DIR)/iommu_model.sdc
	@if $(FAST_CASE_ENV) RESULTS_DIR=$(abspath $(FAST_DIR)) REPORTS_DIR=$(abspath $(FAST_CASE_DIR)) VIEW_STEP=model \
	  VIEW_CORNER=FF MODEL_SDC=$(abspath $(FAST_CASE_DIR))/iommu_model.sdc \
	  $(LAYOUT_RUN) $(FLOW_DIR)/views.tcl > $(FAST_CASE_DIR)/model.log 2>&1; then \
	  echo "views.tcl wrote a model from the released SDC at $(FAST_PERIOD) ps"; exit 1; fi
	@grep -q 'gives clk a period of 851' $(FAST_CASE_DIR)/model.log
	@if $(FAST_CASE_ENV) FUNC_SDC=$(abspath constraints/iommu_func.sdc) PORT_TABLE=$(abspath $(FAST_CASE_DIR))/period.tsv \
	  $(FAST_CASE_PORT) > $(FAST_CASE_DIR)/port_period.log 2>&1; then \
	  echo "port_timing.tcl accepted the released SDC at $(FAST_PERIOD) ps"; exit 1; fi
	@grep -q 'gives clk a period of 851' $(FAST_CASE_DIR)/port_period.log
	@if $(FAST_CASE_ENV) FUNC_SDC=$(abspath $(FAST_FUNC_SDC)) PORT_TABLE=$(abspath $(FAST_CASE_DIR))/budget.tsv \
	  $(FAST_CASE_PORT) > $(FAST_CASE_DIR)/port_budget.log 2>&1; then \
	  echo "port_timing.tcl accepted the released budgets under $(FAST_FUNC_SDC)"; exit 1; fi
	@grep -q 'port_timing.tcl: the budget of' $(FAST_CASE_DIR)/port_budget.log
	@echo "views.tcl and port_timing.tcl refuse the released period and budgets for the 1.25 GHz grade"
