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
include formal/formal.mk

SIGNOFF        ?= signoff
CONFIG         ?= signoff/iommu.toml
CONFIG_B       ?= signoff/iommu_b.toml
SIGNOFF_CORES  ?= 4

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: help test function signoff

help:
	@echo "make test        what CI runs: function checks, flow to routing, flow checks, scan shift, early sign-off, equivalence,"
	@echo "                 then revision B to routing with its routed-design check and the pin comparison"
	@echo "make function    sign-off's lock, design, bench, coverage and mutants checks (RTL and bench only)"
	@echo "make synth | floorplan | place | cts | route | gds | picture    flow stages of revision A"
	@echo "make revision_b | picture_b    revision B, cut from revision A's routed layout"
	@echo "make model       protocol models (outside CI)"
	@echo "make mutant_proofs | mutant_proofs_case    proofs that the two surviving mutants change no output (outside CI)"
	@echo "make signoff     both revisions from a clean build folder, the whole sign-off of each and the own scripts"

# Function checks need only the sources
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

test: function flow-ci check_flow check_floorplan scan_shift early equivalence revision_b check_flow_b compare_pins

# Both revisions rebuilt from nothing, the whole sign-off of each, then the
# own checks of each
signoff:
	rm -rf $(BUILD_DIR) $(REVISION_B_DIR)
	$(MAKE) gds picture
	$(MAKE) revision_b picture_b
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/iommu-a || status=1; \
	$(SIGNOFF) run $(CONFIG_B) -j $(SIGNOFF_CORES) --out build/signoff/iommu-b || status=1; \
	$(MAKE) check_flow check_floorplan scan_shift check_slvt unknowns early_ir equivalence || status=1; \
	$(MAKE) check_flow_b check_floorplan_b scan_shift_b check_slvt_b early_ir_b equivalence_b compare_pins || status=1; \
	exit $$status
