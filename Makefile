# ============================================================================
# Makefile : build, check and sign off the iommu level
# ============================================================================

SHELL          := /bin/bash
.DEFAULT_GOAL  := help

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/scan.mk
include flow/power.mk
include model/model.mk
include eco/eco.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include fast/fast.mk
include c/c.mk
include eco/eco4.mk
include formal/formal.mk
include flow/views.mk

SIGNOFF        ?= signoff
CONFIG         ?= signoff/iommu.toml
CONFIG_B       ?= signoff/iommu_b.toml
CONFIG_ECO1    ?= signoff/iommu_eco1.toml
CONFIG_B_ECO1  ?= signoff/iommu_b_eco1.toml
CONFIG_ECO2    ?= signoff/iommu_eco2.toml
CONFIG_B_ECO2  ?= signoff/iommu_b_eco2.toml
CONFIG_ECO3    ?= signoff/iommu_eco3.toml
CONFIG_B_ECO3  ?= signoff/iommu_b_eco3.toml
CONFIG_FAST    ?= signoff/iommu_fast.toml
CONFIG_C       ?= signoff/iommu_c.toml
CONFIG_ECO4    ?= signoff/iommu_eco4.toml
CONFIG_B_ECO4  ?= signoff/iommu_b_eco4.toml
CONFIG_FAST_ECO4 ?= signoff/iommu_fast_eco4.toml
CONFIG_C_ECO4  ?= signoff/iommu_c_eco4.toml
SIGNOFF_CORES  ?= 8
FUNCTION_CORES ?= 4
SIGNOFF_FLAGS  ?=

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: help test function function_eco1 function_eco3 function_fast function_c function_eco4 signoff

help:
	@echo "make test        what CI runs: the function checks beside revision A's flow to routing with its checks, early"
	@echo "                 sign-off and equivalence, revision B with the pin comparison, ECO 1 on revision A with its"
	@echo "                 clock case, ECO 2 on revision A with its routed, floorplan and spare checks and equivalence,"
	@echo "                 ECO 3 on revision A with its equivalence and spare checks, revision C to its routed hold"
	@echo "                 repair with its routed check, proof and early sign-off, and the rebuilt DEFs against the"
	@echo "                 signed-off ones, and the ECO 4 bench with ECO 4 on revision A, its proof and floorplan check"
	@echo "                 (the 1.25 GHz grade's layout is left to make signoff)"
	@echo "make function    sign-off's lock, design, bench, coverage and mutants checks (RTL and bench only)"
	@echo "make synth | floorplan | place | cts | route | gds | picture    flow stages of revision A"
	@echo "make revision_b | picture_b    revision B, cut from revision A's routed layout"
	@echo "make eco1_a | eco1_b | picture_eco1_a | picture_eco1_b    ECO 1 (access type in the fault record) on each"
	@echo "                 revision's routed 1.0 layout; eco1_checks runs the own checks of both, eco1_paths the paths"
	@echo "make eco2_a | eco2_b | picture_eco2_a | picture_eco2_b    ECO 2 (spare cells) on each revision's routed 1.1"
	@echo "                 layout; eco2_checks runs the own checks of both, eco2_paths the paths before and after"
	@echo "make eco3_a | eco3_b | picture_eco3_a | picture_eco3_b    ECO 3 (context-write interrupt on the spares) on"
	@echo "                 each revision's routed 1.2 layout; eco3_dry, eco3_list_a | eco3_list_b the taps and the proof"
	@echo "                 of the cell list, eco3_checks the own checks of both, eco3_paths the paths before and after"
	@echo "make model       protocol models (outside CI)"
	@echo "make mutant_proofs | mutant_proofs_eco1 | mutant_proofs_case    proofs that the two surviving mutants change no"
	@echo "                 output, on release 1.0's and on the patched RTL (outside CI)"
	@echo "make views       hand-off views of both revisions with ECO 3, their port timing against the routed blocks and"
	@echo "                 a reading in OpenROAD"
	@echo "make fast_gds | fast_checks | fast_views | fast_classes    release 1.4: the 1.25 GHz grade of revision A"
	@echo "                 from synthesis to GDS, its own checks and cases, its views, its failing endpoints by class"
	@echo "make c_gds | c_checks | c_views | c_classes    release 1.5: revision C, the 272 x 219 um rectangle,"
	@echo "                 from synthesis to GDS, its own checks and cases, its views, its failing endpoints by class"
	@echo "make eco4_a | eco4_b | eco4_fast | eco4_c    release 1.6: ECO 4 (stale-walk requests in the old epoch) on"
	@echo "                 revisions A and B of 1.3, the 1.25 GHz grade and revision C; eco4_checks_a (_b, _fast, _c)"
	@echo "                 their own checks, views_eco4 their views, picture_eco4_a (_b, _fast, _c) their pictures"
	@echo "make signoff     release 1.6 from a clean build folder, with 1.0 to 1.5 rebuilt and every final DEF checked"
	@echo "                 against the recorded ones, the four sign-offs of 1.6 two at a time, own checks and views"
	@echo "                 (SIGNOFF_FLAGS=--release for the release bars, SIGNOFF_RELEASES=\"1.0 1.1 1.2 1.3 1.4 1.5 1.6\" for all)"

# Function checks need only the sources
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff/function

# ECO 1's bench and design checks run in CI; its coverage, mutants and planted
# faults run in the whole sign-off.
function_eco1: eco1_sources
	$(SIGNOFF) run $(CONFIG_ECO1) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_eco1

function_eco3: eco3_sources
	$(SIGNOFF) run $(CONFIG_ECO3) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_eco3

function_fast: fast_sources
	$(SIGNOFF) run $(CONFIG_FAST) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_fast

function_c: c_sources
	$(SIGNOFF) run $(CONFIG_C) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_c

function_eco4: eco4_sources
	$(SIGNOFF) run $(CONFIG_ECO4) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_eco4

# CI: the function checks run beside the layout chain, which builds revision
# A, revision B, and ECO 1 to ECO 4 on revision A, and revision C through its
# routed hold repair, TEST_JOBS targets at a time. Make starts targets in the
# order in which it meets them, so with two slots revision A's stages waited
# behind checks and synthesis runs for 14 minutes. Revision A and ECO 2
# and ECO 3 on it get the equivalence proof and their own checks, revision C
# its routed check, proof and sign-off's early checks; revision B and ECO 1
# are held to their signed-off DEFs. The 1.25 GHz grade's layout chain, which
# took CI to 34 minutes beside C's, is left to make signoff, which rebuilds it
# and checks its DEF; its function checks stay. The function checks call the command directly, so that no
# two makes share a stamp.
TEST_JOBS   ?= 4
TEST_LAYOUT = flow-ci check_flow check_floorplan scan_shift early equivalence revision_b compare_pins eco1_a \
  eco1_clock_case eco2_a check_flow_eco2_a equivalence_eco2_a check_floorplan_eco2_a check_spares_eco2_a \
  check_spares_case eco3_a equivalence_eco3_a check_spares_eco3_a c_ci eco4_ci
TEST_DEFS   = build/iommu/6_final.def build/iommu_b/6_final.def build/iommu_eco1/6_final.def build/iommu_eco2/6_final.def \
  build/iommu_eco3/6_final.def build/iommu_eco4/6_final.def

test:
	$(MAKE) eco1_sources eco3_sources fast_sources c_sources eco4_sources
	status=0; \
	( $(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff/function \
	  && $(SIGNOFF) run $(CONFIG_ECO1) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_eco1 \
	  && $(SIGNOFF) run $(CONFIG_ECO3) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_eco3 \
	  && $(SIGNOFF) run $(CONFIG_FAST) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_fast \
	  && $(SIGNOFF) run $(CONFIG_C) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_c \
	  && $(SIGNOFF) run $(CONFIG_ECO4) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/function_eco4; \
	  echo $$? > build/test_function.status ) > build/test_function.log 2>&1 & \
	$(MAKE) -j$(TEST_JOBS) $(TEST_LAYOUT) || status=1; \
	$(MAKE) release_defs RELEASE_DEFS_CHECKED="$(TEST_DEFS)" release_defs_case || status=1; \
	wait; cat build/test_function.log; \
	test "$$(cat build/test_function.status)" = 0 || status=1; \
	exit $$status

# Rebuilt final DEFs against those of the signed-off releases
RELEASE_DEFS_CHECKED ?= $(shell sed -n 's/^[0-9a-f]*  //p' $(RELEASE_DEFS))

.PHONY: release_defs release_defs_case
release_defs:
	grep -F -f <(printf '  %s\n' $(RELEASE_DEFS_CHECKED)) $(RELEASE_DEFS) > build/release_defs.sha256
	test $$(wc -l < build/release_defs.sha256) -eq $(words $(RELEASE_DEFS_CHECKED))
	sha256sum --check --strict build/release_defs.sha256

# The comparison must refuse a record with one digit changed.
release_defs_case:
	awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(RELEASE_DEFS) > build/release_defs_case.sha256
	@if sha256sum --check --strict build/release_defs_case.sha256 > build/release_defs_case.log 2>&1; then \
	  echo "the DEF comparison accepted a changed checksum"; exit 1; fi
	@grep -q 'FAILED' build/release_defs_case.log && echo "the DEF comparison rejects a changed checksum"

# The delivered release is rebuilt from nothing with the releases it starts
# from, whose final DEFs must equal the signed-off ones recorded in runs/.
# A release's revisions are signed off two side by side, then the own
# checks and the views run. A release's paths before and after read the
# routed checks of the release it starts from, which run first. SIGNOFF_RELEASES="1.0 1.1 1.2" also signs off
# the earlier releases, one release at a time: more than two runs at once
# ran out of memory (47 GB).
SIGNOFF_RELEASES ?= 1.6
RELEASE_DEFS     ?= runs/release_defs.sha256
RUNS_1.0          = iommu-a:$(CONFIG) iommu-b:$(CONFIG_B)
RUNS_1.1          = iommu-a-eco1:$(CONFIG_ECO1) iommu-b-eco1:$(CONFIG_B_ECO1)
RUNS_1.2          = iommu-a-eco2:$(CONFIG_ECO2) iommu-b-eco2:$(CONFIG_B_ECO2)
RUNS_1.3          = iommu-a-eco3:$(CONFIG_ECO3) iommu-b-eco3:$(CONFIG_B_ECO3)
RUNS_1.4          = iommu-a-fast:$(CONFIG_FAST)
RUNS_1.5          = iommu-c:$(CONFIG_C)
RUNS_1.6          = iommu-a-eco4:$(CONFIG_ECO4) iommu-b-eco4:$(CONFIG_B_ECO4) iommu-a-fast-eco4:$(CONFIG_FAST_ECO4) \
                    iommu-c-eco4:$(CONFIG_C_ECO4)
CHECKS_1.0        = check_flow check_floorplan scan_shift check_slvt unknowns unknowns_netlist early_ir equivalence \
                    check_flow_b check_floorplan_b scan_shift_b check_slvt_b unknowns_netlist_b early_ir_b equivalence_b \
                    compare_pins
CHECKS_1.1        = check_flow check_flow_b eco1_checks unknowns_netlist_eco1_a unknowns_netlist_eco1_b eco1_paths
CHECKS_1.2        = check_flow_eco1_a check_flow_eco1_b eco2_checks eco2_paths
CHECKS_1.3        = check_flow_eco2_a check_flow_eco2_b eco3_checks eco3_paths clock_slew clock_slew_case
CHECKS_1.4        = fast_checks fast_classes
CHECKS_1.5        = c_checks c_classes
CHECKS_1.6        = equivalence_eco4_synth eco4_checks_a eco4_checks_b eco4_checks_fast eco4_checks_c eco4_clock_case \
                    check_floorplan_eco4_case mutant_proofs_eco4
VIEWS_1.3         = views port_table_case read_views_case
VIEWS_1.4         = fast_views fast_views_case
VIEWS_1.5         = c_views
VIEWS_1.6         = views_eco4

signoff:
	rm -rf $(BUILD_DIR) $(REVISION_B_DIR) $(ECO1_DIR) $(ECO1_A_DIR) $(ECO1_B_DIR) $(ECO2_DIR) $(ECO2_A_DIR) $(ECO2_B_DIR) \
	  $(ECO3_DIR) $(ECO3_A_DIR) $(ECO3_B_DIR) $(FAST_SRC) $(FAST_DIR) $(C_SRC) $(C_DIR) $(ECO4_SRC) $(ECO4_DIR) \
	  $(ECO4_A_DIR) $(ECO4_B_DIR) $(ECO4_FAST_DIR) $(ECO4_C_DIR)
	$(MAKE) gds picture
	$(MAKE) revision_b picture_b
	$(MAKE) eco1_synth eco1_a eco1_b picture_eco1_a picture_eco1_b
	$(MAKE) eco2_a eco2_b picture_eco2_a picture_eco2_b
	$(MAKE) eco3_synth eco3_a eco3_b picture_eco3_a picture_eco3_b
	$(MAKE) fast_gds fast_picture
	$(MAKE) c_gds c_picture
	$(MAKE) eco4_synth eco4_a eco4_b eco4_fast eco4_c picture_eco4_a picture_eco4_b picture_eco4_fast picture_eco4_c
	$(MAKE) release_defs
	mkdir -p build/signoff
	status=0; \
	for release in $(SIGNOFF_RELEASES); do \
	  runs="$$(case $$release in 1.0) echo '$(RUNS_1.0)';; 1.1) echo '$(RUNS_1.1)';; 1.2) echo '$(RUNS_1.2)';; \
	    1.3) echo '$(RUNS_1.3)';; 1.4) echo '$(RUNS_1.4)';; 1.5) echo '$(RUNS_1.5)';; 1.6) echo '$(RUNS_1.6)';; \
	    esac)"; \
	  test -n "$$runs" || { echo "signoff: no release $$release"; exit 1; }; \
	  set -- $$runs; \
	  while [ $$# -gt 0 ]; do \
	    pair="$$1 $${2:-}"; shift; [ $$# -gt 0 ] && shift; \
	    cores=$$(( $(SIGNOFF_CORES) / $$(echo $$pair | wc -w) )); \
	    for run in $$pair; do \
	      ( $(SIGNOFF) run $${run#*:} $(SIGNOFF_FLAGS) -j $$cores --out build/signoff/$${run%%:*} \
	        > build/signoff/$${run%%:*}.log 2>&1; echo $$? > build/signoff/$${run%%:*}.status ) & \
	    done; \
	    wait; \
	    for run in $$pair; do \
	      tail -n 1 build/signoff/$${run%%:*}.log; \
	      test "$$(cat build/signoff/$${run%%:*}.status)" = 0 || status=1; \
	    done; \
	  done; \
	done; \
	for release in $(SIGNOFF_RELEASES); do \
	  checks="$$(case $$release in 1.0) echo '$(CHECKS_1.0)';; 1.1) echo '$(CHECKS_1.1)';; 1.2) echo '$(CHECKS_1.2)';; \
	    1.3) echo '$(CHECKS_1.3) $(VIEWS_1.3)';; 1.4) echo '$(CHECKS_1.4) $(VIEWS_1.4)';; \
	    1.5) echo '$(CHECKS_1.5) $(VIEWS_1.5)';; 1.6) echo '$(CHECKS_1.6) $(VIEWS_1.6)';; esac)"; \
	  $(MAKE) $$checks || status=1; \
	done; \
	exit $$status
