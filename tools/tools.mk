# ==============================================================================
# tools.mk : commands of the flow's tools
# ==============================================================================
# Only this file and the rest of tools/ name the tools. Other makefiles call
# the recipes below.

TOOLS_DIR      ?= tools
THREADS        ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_TOOL      = gatesyn
SYNTH_SCRIPT    = $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION   = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# $(call run_synthesis,LOG): settings are passed in the environment
define run_synthesis
	THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
LAYOUT_TOOL     = laypnr
LAYOUT_VERSION  = $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -1)
LAYOUT_RUN      = THREADS=$(THREADS) $(LAYOUT_TOOL) -exit

# $(call run_layout,SCRIPT,LOG)
define run_layout
	$(LAYOUT_RUN) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
SIM_TOOL        = poppy
SIM_VERSION     = $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)

# $(call run_simulation,FILE_LIST,TOP,SEED,LOG)
define run_simulation
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# $(call simulation_command,FILE_LIST,TOP,SEED,THREADS): a netlist run whose
# exit status the caller judges; sources without a timescale take 1ns/1ps
simulation_command = $(SIM_TOOL) sim --threads $(4) --build-threads $(4) --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV_TOOL      = eqcheck
EQUIV_VERSION   = $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)

# $(call run_equivalence,FOLDER,LOG): the reference, the job and the proof in
# FOLDER, whose inputs/ holds the netlist; only exit 0 is a proof
EQUIV_RUN       = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_SCRIPT=$(SYNTH_SCRIPT) $(TOOLS_DIR)/equivalence.sh

define run_equivalence
	$(EQUIV_RUN) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@tail -3 $(2)
endef

# $(call run_equivalence_case,FOLDER,LOG): the same on a broken netlist, which
# passes only when eqcheck reports a difference, not on a time-out or crash
define run_equivalence_case
	$(EQUIV_RUN) $(1) > $(2) 2>&1; status=$$?; tail -3 $(2); \
	  if [ $$status -ne 1 ] || ! grep -q '^Verdict: NOT-EQUIVALENT (exit 1)' $(2); then \
	  echo "equivalence.sh exit $$status on the broken netlist, a difference was expected"; exit 1; fi
endef

# $(call run_equivalence_refusal,FOLDER,LOG): the same where the broken part
# sits behind registers that the search can't pair, which it reports as no
# relation between the registers; a time-out or a crash still fails
define run_equivalence_refusal
	$(EQUIV_RUN) $(1) > $(2) 2>&1; status=$$?; tail -3 $(2); \
	  if ! { [ $$status -eq 1 ] && grep -q '^Verdict: NOT-EQUIVALENT (exit 1)' $(2); } && \
	     ! { [ $$status -eq 2 ] && grep -q '^Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers' $(2); }; then \
	  echo "equivalence.sh exit $$status on the broken netlist, a difference or no relation was expected"; exit 1; fi
endef
