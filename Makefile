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
include formal/formal.mk
include flow/views.mk

SIGNOFF        ?= signoff
CONFIG         ?= signoff/iommu.toml
CONFIG_B       ?= signoff/iommu_b.toml
SIGNOFF_CORES  ?= 4
SIGNOFF_FLAGS  ?=

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: help test function signoff

help:
	@echo "make test        what CI runs: function checks, flow to routing, flow checks, scan shift, early sign-off, equivalence,"
	@echo "                 then revision B to routing with its routed-design check and the pin comparison, and the views"
	@echo "make function    sign-off's lock, design, bench, coverage and mutants checks (RTL and bench only)"
	@echo "make synth | floorplan | place | cts | route | gds | picture    flow stages of revision A"
	@echo "make revision_b | picture_b    revision B, cut from revision A's routed layout"
	@echo "make model       protocol models (outside CI)"
	@echo "make mutant_proofs | mutant_proofs_case    proofs that the two surviving mutants change no output (outside CI)"
	@echo "make views       hand-off views of both revisions, their port timing against the routed blocks and a reading in OpenROAD"
	@echo "make signoff     both revisions from a clean build folder, the whole sign-off of each, the own scripts and the views"
	@echo "                 (SIGNOFF_FLAGS=--release for the release bars)"

# Function checks need only the sources
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

test: function flow-ci check_flow check_floorplan scan_shift early equivalence revision_b check_flow_b compare_pins \
  views port_table_case read_views_case

# Both revisions rebuilt from nothing, the whole sign-off of each, then the
# own checks and the views of each
signoff:
	rm -rf $(BUILD_DIR) $(REVISION_B_DIR)
	$(MAKE) gds picture
	$(MAKE) revision_b picture_b
	mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/iommu-a \
	  2>&1 | tee build/signoff/iommu-a.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(SIGNOFF) run $(CONFIG_B) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/iommu-b \
	  2>&1 | tee build/signoff/iommu-b.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) check_flow check_floorplan scan_shift check_slvt unknowns early_ir equivalence || status=1; \
	$(MAKE) check_flow_b check_floorplan_b scan_shift_b check_slvt_b early_ir_b equivalence_b compare_pins || status=1; \
	$(MAKE) views || status=1; \
	tail -n 1 build/signoff/iommu-a.log build/signoff/iommu-b.log; \
	exit $$status
