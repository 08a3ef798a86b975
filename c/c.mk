# ==============================================================================
# c.mk : revision C, the block in a 272 x 219 um rectangle
# ==============================================================================
# Included after fast/fast.mk. Revision C runs the flow's stage targets in a
# make of its own, with its folder, RTL and settings, and the release's
# constraints: its pin sides are floorplan settings and change no constraint.

C_DIR            ?= build/iommu_c
C_SRC            ?= build/c/src
C_FUNC_SDC       ?= constraints/iommu_func.sdc
C_BUDGET_SDC     ?= constraints/iommu_synth.sdc
C_RTL_PATCHES    ?=
C_PATCHES        := $(ECO3_PATCHES) $(C_RTL_PATCHES)
C_RTL             = $(patsubst $(RTL_DIR)/%,$(C_SRC)/rtl/%,$(RTL_FILES))
C_MAKE            = $(MAKE) --no-print-directory BUILD_DIR=$(C_DIR) REPORTS_DIR=$(C_DIR)/reports FUNC_SDC=$(C_FUNC_SDC) \
                    BUDGET_SDC=$(C_BUDGET_SDC) RTL_FILES="$(C_RTL)" FLOW_GRADE=c ROUTED_STAGE=5_4_eco

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The frozen RTL with ECO 1's and ECO 3's patches, as release 1.3 has it
.PHONY: c_sources
c_sources: $(C_SRC)/.patched

$(C_SRC)/.inputs: $(ECO1_SOURCES) $(C_PATCHES) FORCE
	@mkdir -p $(C_SRC)
	@sha256sum $(ECO1_SOURCES) $(C_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C_SRC)/.patched: $(C_SRC)/.inputs
	rm -rf $(C_SRC)/rtl $(C_SRC)/tb
	cp -r rtl tb $(C_SRC)/
	for patch in $(C_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(C_SRC) < $$patch || exit 1; done
	@touch $@

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------
C_STAGES = synth floorplan place cts route gds picture

.PHONY: $(addprefix c_,$(C_STAGES))
$(addprefix c_,$(C_STAGES)): c_%: c_sources
	$(C_MAKE) $*

# ------------------------------------------------------------------------------
# Failing endpoints by class, the handshake path and the regions
# ------------------------------------------------------------------------------
# At placement, behind the tree and at global routing, in the layout tool's
# timing, which reads port paths about 35 ps more pessimistically than
# sign-off (r07, r12); then the placed cell area of each floorplan region.
C_ENV         = FUNC_SDC=$(abspath $(C_FUNC_SDC)) FLOW_GRADE=c RESULTS_DIR=$(abspath $(C_DIR)/classes) \
                REPORTS_DIR=$(abspath $(C_DIR)/classes)
C_REGIONS     = walker_strip 0 0 40 208 south_band 40 0 210 26 way_rows 40 26 210 208 north_band 0 208 210 219 \
                east_column 210 0 272 219

# Revision A's regions of release 1.0, from which C's were sized
C_REGIONS_A   = strip 0 0 308 21 walker_strip 0 21 46 228 south_band 46 21 231 44 east_leg 231 21 308 160 \
                east_channel 215.88 44 231 160 notch_channel 215.88 160 231 228 way_rows 46 44 215.88 228 \
                north_band 0 228 231 240

.PHONY: c_classes c_regions c_regions_a c_regions_case
c_classes:
	@mkdir -p $(C_DIR)/classes
	@for entry in $(CLASS_STAGES); do \
	  database=$${entry%%:*}; stage=$${entry#*:}; \
	  test -f $(C_DIR)/$$database.odb || { echo "c_classes: $(C_DIR)/$$database.odb is missing"; exit 1; }; \
	  $(C_ENV) CHECK_DB=$(abspath $(C_DIR))/$$database.odb CLASSES_STAGE=$$stage \
	    CLASSES_OUT=$(abspath $(C_DIR))/classes/$$stage.tsv \
	    $(LAYOUT_RUN) scripts/path_classes.tcl > $(C_DIR)/classes/$$stage.log 2>&1 \
	    || { tail -5 $(C_DIR)/classes/$$stage.log; exit 1; }; \
	  $(C_ENV) CHECK_DB=$(abspath $(C_DIR))/$$database.odb CLASSES_STAGE=$$stage \
	    HANDSHAKE_OUT=$(abspath $(C_DIR))/classes/$$stage.handshake.tsv \
	    $(LAYOUT_RUN) scripts/handshake_path.tcl > $(C_DIR)/classes/$$stage.handshake.log 2>&1 \
	    || { tail -5 $(C_DIR)/classes/$$stage.handshake.log; exit 1; }; \
	  grep -h '^path_classes.tcl: [0-9]* failing\|^handshake_path.tcl' $(C_DIR)/classes/$$stage.log \
	    $(C_DIR)/classes/$$stage.handshake.log; \
	done
	$(MAKE) --no-print-directory c_regions

c_regions: $(C_DIR)/3_place.odb
	@mkdir -p $(C_DIR)/classes
	$(C_ENV) REGION_DB=$(abspath $<) REGIONS="$(C_REGIONS)" REGION_OUT=$(abspath $(C_DIR))/classes/regions.tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/region_table.tcl > $(C_DIR)/classes/regions.log 2>&1 \
	  || { tail -5 $(C_DIR)/classes/regions.log; exit 1; }
	@column -t $(C_DIR)/classes/regions.tsv

# The table must stop when a region is left out and cells lie in none.
c_regions_case: $(C_DIR)/3_place.odb
	@mkdir -p $(C_DIR)/classes
	@if $(C_ENV) REGION_DB=$(abspath $<) REGIONS="$(wordlist 1,20,$(C_REGIONS))" \
	  REGION_OUT=$(abspath $(C_DIR))/classes/regions_case.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) scripts/region_table.tcl > $(C_DIR)/classes/regions_case.log 2>&1; then \
	  echo "region_table.tcl accepted a list without the east column"; exit 1; fi
	@grep 'region_table.tcl: [0-9]* cells lie in no region' $(C_DIR)/classes/regions_case.log \
	  || { echo "region_table.tcl failed for another reason"; tail -3 $(C_DIR)/classes/regions_case.log; exit 1; }
	@echo "region_table.tcl refuses a region list that leaves cells out"

c_regions_a: $(REVISION_A_DIR)/3_place.odb
	@mkdir -p $(C_DIR)/classes
	FUNC_SDC=$(abspath $(FUNC_SDC)) RESULTS_DIR=$(abspath $(C_DIR)/classes) REGION_DB=$(abspath $<) \
	  REGIONS="$(C_REGIONS_A)" REGION_OUT=$(abspath $(C_DIR))/classes/regions_a.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) scripts/region_table.tcl > $(C_DIR)/classes/regions_a.log 2>&1 \
	  || { tail -5 $(C_DIR)/classes/regions_a.log; exit 1; }
	@column -t $(C_DIR)/classes/regions_a.tsv

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------
# Every signal pin of C's final DEF, for the integration notes
C_PIN_TABLE = c/pins_revision_c.tsv

.PHONY: c_pin_table
c_pin_table: $(C_DIR)/6_final.def
	$(PYTHON) scripts/pin_table.py $< $(C_PIN_TABLE) c_pin_table

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------
# The assumed bump array over the rectangle, from C's routed grid
.PHONY: c_bump_sources
c_bump_sources: $(C_DIR)/6_final.def
	$(MAKE) --no-print-directory bump_sources BUMPS_DEF=$< BUMPS_FILE=$(C_BUMPS_FILE) POWER_DIR=$(C_POWER_DIR)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# The released check recipes, run with C's folder, constraints and settings
# on its routed database. Nothing here rebuilds the layout: a missing
# database stops the check.
C_CHECKS        = c_check_flow c_check_floorplan c_scan_shift c_check_slvt c_unknowns c_early_ir c_equivalence \
                  c_clock_slew c_check_spares c_check_pins
C_CASES         = c_check_floorplan_case c_early_ir_case c_clock_slew_case c_check_spares_case c_check_spares_credit_case \
                  c_check_pins_case c_regions_case
C_IN_FOLDER     = c_check_flow c_check_floorplan c_check_floorplan_case c_scan_shift c_check_slvt c_equivalence \
                  c_check_spares c_check_spares_case c_check_spares_credit_case
C_FINAL        ?= $(C_DIR)/6_final.odb
C_SPEF         ?= $(C_DIR)/6_final.spef
C_DEF          ?= $(C_DIR)/6_final.def
C_LIMITS        = signoff/iommu_c.limits.toml
C_BUMPS_FILE   ?= signoff/iommu_c_bumps.toml

.PHONY: c_checks $(C_CHECKS) $(C_CASES)

$(C_IN_FOLDER): BUILD_DIR = $(C_DIR)
$(C_CHECKS) $(C_CASES): export RESULTS_DIR = $(abspath $(C_DIR))
$(C_CHECKS) $(C_CASES): export REPORTS_DIR = $(abspath $(C_DIR))/reports
$(C_CHECKS) $(C_CASES): FUNC_SDC = $(C_FUNC_SDC)
$(C_CHECKS) $(C_CASES): FLOW_GRADE = c

c_checks:
	status=0; \
	$(MAKE) -k $(C_CHECKS) || status=1; \
	$(MAKE) -k $(C_CASES) || status=1; \
	exit $$status

c_check_flow: ROUTED_DB = $(C_DIR)/5_4_eco.odb
c_check_flow: $(C_DIR)/5_4_eco.odb
	$(call check_routed,,$(PENDING),$(LOGS_DIR)/check_flow.log)

# ------------------------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------------------------
# C's outline binds and utilization is a result, held to 67% placed. The
# routed database is held to the same placed figure, read from the placed
# check, with its routed share printed beside it. The case moves one response
# pin to the north edge, which the pin item must refuse.
C_UTILIZATION ?= 67.0

c_check_floorplan: $(C_DIR)/3_place.odb $(C_FINAL)
	@mkdir -p $(LOGS_DIR)
	@status=0; \
	CHECK_DB=$(abspath $(C_DIR))/3_place.odb UTILIZATION_TARGET=$(C_UTILIZATION) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(LOGS_DIR)/check_floorplan_3_place.log 2>&1 || status=1; \
	echo "check_floorplan on $(abspath $(C_DIR))/3_place.odb:"; \
	grep -E '^(PASS|FAIL)|passed' $(LOGS_DIR)/check_floorplan_3_place.log || tail -5 $(LOGS_DIR)/check_floorplan_3_place.log; \
	content=$$(sed -n 's/^PASS utilization .*(\([0-9]*\) um2 over.*/\1/p' $(LOGS_DIR)/check_floorplan_3_place.log); \
	test -n "$$content" || { echo "check_floorplan: no placed content in the placed check"; exit 1; }; \
	CHECK_DB=$(abspath $(C_FINAL)) UTILIZATION_TARGET=$(C_UTILIZATION) PLACED_CONTENT_UM2=$$content \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(LOGS_DIR)/check_floorplan_6_final.log 2>&1 || status=1; \
	echo "check_floorplan on $(abspath $(C_FINAL)):"; \
	grep -E '^(PASS|FAIL)|passed' $(LOGS_DIR)/check_floorplan_6_final.log || tail -5 $(LOGS_DIR)/check_floorplan_6_final.log; \
	exit $$status

c_check_floorplan_case: $(C_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	@if CHECK_DB=$(abspath $(C_DIR))/3_place.odb UTILIZATION_TARGET=$(C_UTILIZATION) \
	  CHECK_EDIT=$(abspath tests/cases/response_pin_north.tcl) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(LOGS_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan accepted tests/cases/response_pin_north.tcl"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(LOGS_DIR)/check_floorplan_case.log)" -eq 1 \
	  && grep '^FAIL pin_sides .*rsp_valid\[2\]:north' $(LOGS_DIR)/check_floorplan_case.log \
	  || { echo "check_floorplan failed for another reason"; grep '^FAIL' $(LOGS_DIR)/check_floorplan_case.log; exit 1; }
	@echo "check_floorplan rejects tests/cases/response_pin_north.tcl on revision C"

c_scan_shift: THREADS = $(SCAN_THREADS)
c_scan_shift: SCAN_DB = $(C_FINAL)
c_scan_shift: $(C_FINAL)
	$(eco2_scan_shift)

c_check_slvt: THREADS = 1
c_check_slvt: FINAL_DB = $(C_FINAL)
c_check_slvt: SCAN_DIR = $(C_DIR)/slvt
c_check_slvt: $(C_FINAL)
	$(eco2_slvt)

# ------------------------------------------------------------------------------
# Known outputs after reset
# ------------------------------------------------------------------------------
$(eval $(call unknowns_netlist_target,c_unknowns,$(C_FINAL),build/unknowns-c,c/design.json,c_sources))

# ------------------------------------------------------------------------------
# Early drop
# ------------------------------------------------------------------------------
# Macro powers come from C's limits (91.3 mW for the 36 macros), the feed
# points from C's bumps. The case gives no power for the small SRAM.
C_POWER_DIR ?= build/power-c
C_MACRO_MW   = $(shell python3 -c 'import sys, tomllib; \
                 print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' \
                 $(C_LIMITS) 2>/dev/null)

c_early_ir: $(C_FINAL)
	@test -n "$(C_MACRO_MW)" || { echo "c_early_ir: no [power] macro_mw in $(C_LIMITS)"; exit 1; }
	$(MAKE) --no-print-directory early_ir IR_DB=$(C_FINAL) POWER_DIR=$(C_POWER_DIR) BUMPS_FILE=$(C_BUMPS_FILE) \
	  MACRO_POWER_MW="$(C_MACRO_MW)" FUNC_SDC=$(C_FUNC_SDC) FLOW_GRADE=c RESULTS_DIR=$(abspath $(C_DIR))

c_early_ir_case: $(C_FINAL)
	@mkdir -p $(C_POWER_DIR)/case
	@if POWER_DIR=$(abspath $(C_POWER_DIR))/case IR_DB=$(abspath $(C_FINAL)) BUMPS_FILE=$(abspath $(C_BUMPS_FILE)) \
	  MACRO_POWER_MW="fakeram_256x64 2.5" REPORTS_DIR=$(abspath $(C_POWER_DIR))/case/reports \
	  $(LAYOUT_RUN) $(FLOW_DIR)/early_ir.tcl > $(C_POWER_DIR)/case/early_ir.log 2>&1; then \
	  echo "early_ir.tcl ran without a power for fakeram7_64x28"; exit 1; fi
	@grep 'early_ir.tcl: no macro power for fakeram7_64x28' $(C_POWER_DIR)/case/early_ir.log \
	  || { echo "early_ir.tcl failed for another reason"; tail -3 $(C_POWER_DIR)/case/early_ir.log; exit 1; }
	@echo "early_ir.tcl refuses a macro without power"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The routed netlist against the patched RTL, guided by C's own synthesis.
# The spare groups sit off every function path, and the scan outputs are left
# out on both sides.
c_equivalence: ROUTED_DB = $(C_FINAL)
c_equivalence: EQUIV_SETTINGS = RTL_FILES="$(abspath $(C_RTL))" FUNC_SDC=$(abspath $(C_FUNC_SDC)) \
  SYNTH_BUDGET_SDC=$(abspath $(C_BUDGET_SDC)) FLOW_NETLIST=$(abspath $(C_DIR)/1_synth.v)
c_equivalence: $(C_FINAL) $(C_DIR)/1_synth.v c_sources
	$(eco2_equivalence)

# ------------------------------------------------------------------------------
# Clock slew at the registers
# ------------------------------------------------------------------------------
# Worst register clock pins and their leaves at each corner, with the flow's
# extraction; sign-off's 60 ps applies at the typical corner alone. The case
# must fail the typical corner against 1 ps.
C_SLEW_DIR   ?= $(C_DIR)/slew
C_SLEW_LIMIT ?= 60

# $(call c_slew,CORNER,LIMIT,NAME)
c_slew = SLEW_DB=$(abspath $(C_FINAL)) SLEW_SPEF=$(abspath $(C_SPEF)) SLEW_CORNER=$(1) \
  SLEW_LIMIT=$(2) SLEW_OUT=$(abspath $(C_SLEW_DIR))/$(3).tsv SLEW_LEAVES=$(abspath $(C_SLEW_DIR))/$(3)_leaves.tsv \
  PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(abspath $(C_FUNC_SDC)) $(LAYOUT_RUN) scripts/clock_slew.tcl \
  > $(C_SLEW_DIR)/$(3).log 2>&1

c_clock_slew: $(C_FINAL) $(C_SPEF)
	@mkdir -p $(C_SLEW_DIR)
	@status=0; for corner in slow typical fast; do \
	  $(call c_slew,$${corner},$$(test $${corner} = typical && echo $(C_SLEW_LIMIT)),$${corner}) || status=1; \
	  grep '^clock_slew: .*corner\|^PASS\|^FAIL' $(C_SLEW_DIR)/$$corner.log || tail -3 $(C_SLEW_DIR)/$$corner.log; \
	done; exit $$status

c_clock_slew_case: $(C_FINAL) $(C_SPEF)
	@mkdir -p $(C_SLEW_DIR)
	@if $(call c_slew,typical,1,case); then echo "clock_slew.tcl accepted a limit of 1 ps"; exit 1; fi
	@grep '^FAIL clock_slew typical corner' $(C_SLEW_DIR)/case.log \
	  || { echo "clock_slew.tcl failed for another reason"; tail -3 $(C_SLEW_DIR)/case.log; exit 1; }
	@echo "clock_slew.tcl rejects a limit of 1 ps"

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# The groups of release 1.2 or more, every one unused, with the reach of each
# region. Revision B's strip rule does not apply to C: the case applies it,
# and the keep-out item must refuse the groups of C's south band.
c_check_spares: $(C_FINAL)
	$(call check_spares,$(C_DIR),$(SPARES_MIN_A),$(C_FINAL))

c_check_spares_case: $(C_FINAL)
	@mkdir -p $(LOGS_DIR)
	@if CHECK_DB=$(abspath $(C_FINAL)) SPARE_GROUPS_MIN=$(SPARES_MIN_A) CHECK_EDIT=$(abspath tests/cases/strip_rule_c.tcl) \
	  $(LAYOUT_RUN) scripts/check_spares.tcl > $(LOGS_DIR)/check_spares_case.log 2>&1; then \
	  echo "check_spares accepted tests/cases/strip_rule_c.tcl"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(LOGS_DIR)/check_spares_case.log)" -eq 1 \
	  && grep '^FAIL spare_keepouts *[1-9][0-9]* cells below y 21.00 um' $(LOGS_DIR)/check_spares_case.log \
	  || { echo "check_spares failed for another reason"; grep '^FAIL' $(LOGS_DIR)/check_spares_case.log; exit 1; }
	@echo "check_spares rejects tests/cases/strip_rule_c.tcl on revision C"

# With the reset's distribution left out, the keep-out must still refuse a
# spare gate beside a credit counter register.
c_check_spares_credit_case: $(C_FINAL)
	@mkdir -p $(LOGS_DIR)
	@if CHECK_DB=$(abspath $(C_FINAL)) SPARE_GROUPS_MIN=$(SPARES_MIN_A) CHECK_EDIT=$(abspath tests/cases/spare_by_credit.tcl) \
	  $(LAYOUT_RUN) scripts/check_spares.tcl > $(LOGS_DIR)/check_spares_credit_case.log 2>&1; then \
	  echo "check_spares accepted tests/cases/spare_by_credit.tcl"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(LOGS_DIR)/check_spares_credit_case.log)" -eq 1 \
	  && grep '^FAIL spare_keepouts .* [1-9][0-9]* within 10 um of 64 handshake or [0-9]* credit cells' \
	    $(LOGS_DIR)/check_spares_credit_case.log \
	  || { echo "check_spares failed for another reason"; grep '^FAIL' $(LOGS_DIR)/check_spares_credit_case.log; exit 1; }
	@echo "check_spares rejects tests/cases/spare_by_credit.tcl on revision C"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
# Every signal pin on its interface's edge and layer, and the request
# handshake group together at the middle of the south edge. The case moves
# one response pin to the north edge and one handshake pin 30 um west, and
# only those two items may fail.
C_PINS_DIR ?= build/pins-c

c_check_pins: $(C_DEF)
	@mkdir -p $(C_PINS_DIR)
	$(PYTHON) scripts/pin_sides.py $(C_DEF) | tee $(C_PINS_DIR)/pin_sides.log; \
	exit $${PIPESTATUS[0]}

c_check_pins_case: $(C_DEF)
	@mkdir -p $(C_PINS_DIR)
	$(PYTHON) tests/cases/pins_off_edge.py $(C_DEF) $(C_PINS_DIR)/pins_off_edge.def
	@if $(PYTHON) scripts/pin_sides.py $(C_PINS_DIR)/pins_off_edge.def > $(C_PINS_DIR)/pin_sides_case.log 2>&1; then \
	  echo "pin_sides accepted tests/cases/pins_off_edge.py"; exit 1; fi
	@grep '^FAIL' $(C_PINS_DIR)/pin_sides_case.log
	@test "$$(grep -c '^FAIL' $(C_PINS_DIR)/pin_sides_case.log)" -eq 2 \
	  && grep -q '^FAIL edge_sides .*rsp_valid\[2\] on north, not east' $(C_PINS_DIR)/pin_sides_case.log \
	  && grep -q '^FAIL handshake_group .*req_ready\[0\] [0-9.]* um from x' $(C_PINS_DIR)/pin_sides_case.log \
	  || { echo "pin_sides failed for another reason"; exit 1; }
	@rm -f $(C_PINS_DIR)/pins_off_edge.def
	@echo "pin_sides rejects tests/cases/pins_off_edge.py"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The release's recipe at the release's period and budgets, in this make, so
# that no stage of C's layout is ever remade.
.PHONY: c_views
c_views: THREADS = $(VIEW_THREADS)
c_views: FUNC_SDC = $(C_FUNC_SDC)
c_views: export FLOW_GRADE = c
c_views: $(C_DIR)/6_final.gds
	$(call build_views,$(C_DIR),C,272 219,c_views)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# C through its routed hold repair, with sign-off's early checks on the
# placed design, the routed check and the proof on that database.
.PHONY: c_ci c_early
c_ci: c_sources
	$(C_MAKE) $(C_DIR)/5_4_eco.odb
	$(MAKE) --no-print-directory c_early c_check_flow c_equivalence C_FINAL=$(C_DIR)/5_4_eco.odb

c_early: $(C_DIR)/3_place.def
	$(SIGNOFF) run signoff/iommu_c.toml --early $< --out build/signoff/early_c
