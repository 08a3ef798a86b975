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
include formal/formal.mk
include flow/views.mk

SIGNOFF        ?= signoff
CONFIG         ?= signoff/iommu.toml
CONFIG_B       ?= signoff/iommu_b.toml
CONFIG_ECO1    ?= signoff/iommu_eco1.toml
CONFIG_B_ECO1  ?= signoff/iommu_b_eco1.toml
SIGNOFF_CORES  ?= 4
SIGNOFF_FLAGS  ?=

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: help test function function_eco1 signoff

help:
	@echo "make test        what CI runs: function checks, revision A's flow to routing and its checks, early sign-off and"
	@echo "                 equivalence, revision B to routing with its check and the pin comparison, ECO 1 on revision A"
	@echo "                 to routing with its check and equivalence, and revision A's views with ECO 1"
	@echo "make function    sign-off's lock, design, bench, coverage and mutants checks (RTL and bench only)"
	@echo "make synth | floorplan | place | cts | route | gds | picture    flow stages of revision A"
	@echo "make revision_b | picture_b    revision B, cut from revision A's routed layout"
	@echo "make eco1_a | eco1_b | picture_eco1_a | picture_eco1_b    ECO 1 (access type in the fault record) on each"
	@echo "                 revision's routed 1.0 layout; eco1_checks runs the own checks of both, eco1_paths the paths"
	@echo "                 before and after"
	@echo "make model       protocol models (outside CI)"
	@echo "make mutant_proofs | mutant_proofs_case    proofs that the two surviving mutants change no output (outside CI)"
	@echo "make views       hand-off views of both revisions with ECO 1, their port timing against the routed blocks and"
	@echo "                 a reading in OpenROAD"
	@echo "make signoff     release 1.0's two revisions and both with ECO 1 from a clean build folder, the whole sign-off"
	@echo "                 of each, the own checks and the views (SIGNOFF_FLAGS=--release for the release bars)"

# Function checks need only the sources
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# ECO 1's bench and design checks run in CI; its coverage, mutants and planted
# faults run in the whole sign-off.
function_eco1: eco1_sources
	$(SIGNOFF) run $(CONFIG_ECO1) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/function_eco1

test: function function_eco1 flow-ci check_flow check_floorplan scan_shift early equivalence revision_b check_flow_b \
  compare_pins eco1_a_route check_flow_eco1_a equivalence_eco1_a eco1_clock_case views_a port_table_case read_views_case

# Release 1.0's revisions and both with ECO 1 rebuilt from nothing, the whole
# sign-off of each, then the own checks of each and the views of the patched
# revisions. The sign-off runs go one at a time: two side by side ran out of
# memory in their rule checks with the views building (47 GB).
signoff:
	rm -rf $(BUILD_DIR) $(REVISION_B_DIR) $(ECO1_DIR) $(ECO1_A_DIR) $(ECO1_B_DIR)
	$(MAKE) gds picture
	$(MAKE) revision_b picture_b
	$(MAKE) eco1_synth eco1_a eco1_b picture_eco1_a picture_eco1_b
	mkdir -p build/signoff
	status=0; \
	for run in iommu-a:$(CONFIG) iommu-b:$(CONFIG_B) iommu-a-eco1:$(CONFIG_ECO1) iommu-b-eco1:$(CONFIG_B_ECO1); do \
	  $(SIGNOFF) run $${run#*:} $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/$${run%%:*} \
	    2>&1 | tee build/signoff/$${run%%:*}.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	$(MAKE) check_flow check_floorplan scan_shift check_slvt unknowns unknowns_netlist early_ir equivalence || status=1; \
	$(MAKE) check_flow_b check_floorplan_b scan_shift_b check_slvt_b unknowns_netlist_b early_ir_b equivalence_b \
	  compare_pins || status=1; \
	$(MAKE) eco1_checks unknowns_netlist_eco1_a unknowns_netlist_eco1_b eco1_paths || status=1; \
	$(MAKE) views || status=1; \
	tail -n 1 build/signoff/iommu-a.log build/signoff/iommu-b.log build/signoff/iommu-a-eco1.log \
	  build/signoff/iommu-b-eco1.log; \
	exit $$status
