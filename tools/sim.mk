# ==============================================================================
# sim.mk : testbench builds and runs in both simulators
# ==============================================================================
# Included from the top Makefile. Only this file names the simulators.

SIM_DIR        ?= build/tb
SIM_THREADS    ?= 4
SIM_PERIOD_NS  ?= 0.851
SIM_DESIGN     ?= design.json

SIM_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_BENCH      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
SIM_MODELS     := models/fakeram_256x64.sv models/fakeram7_64x28.sv models/cells/ICGx1_ASAP7_75t_L.v
SIM_PACKAGE    := $(firstword $(SIM_RTL))
SIM_SOURCES     = $(SIM_PACKAGE) $(SIM_MODELS) $(SIM_BENCH) $(filter-out $(SIM_PACKAGE),$(SIM_RTL))

# Runs of the sign-off configuration, as test.seed (a run without +seed has seed 1)
SIM_RUNS       ?= $(shell python3 -c 'import json, re; print(" ".join( \
                    re.search(r"test=(\w+)", a).group(1) + "." + (re.search(r"seed=(\d+)", a) or [0, "1"])[1] \
                    for a in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')

sim_plusargs    = +test=$(basename $(1)) +seed=$(patsubst .%,%,$(suffix $(1))) +period_ns=$(SIM_PERIOD_NS)

# ------------------------------------------------------------------------------
# Two-state runs
# ------------------------------------------------------------------------------
VERILATOR      ?= verilator
VERILATOR_BIN   = $(SIM_DIR)/verilator/Viommu_tb

$(VERILATOR_BIN): $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module iommu_tb -j $(SIM_THREADS) -Mdir $(SIM_DIR)/verilator $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -30 $(SIM_DIR)/verilator/build.log; exit 1; }

.PHONY: tb-build tb-run tb-all tb-4state-run tb-4state-all

tb-build: $(VERILATOR_BIN)

# make tb-run RUN=walks.4
tb-run: $(VERILATOR_BIN)
	$(VERILATOR_BIN) $(call sim_plusargs,$(RUN)) | tee $(SIM_DIR)/$(RUN).log | tail -6

tb-all: $(VERILATOR_BIN)
	@pass=0; fail=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%.*}; seed=$${run#*.}; \
	  $(VERILATOR_BIN) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  if grep -v '^- ' $(SIM_DIR)/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then pass=$$((pass+1)); echo "$$run: pass"; \
	  else fail=$$((fail+1)); echo "$$run: $$(grep -m1 'BENCH FAIL' $(SIM_DIR)/$$run.log)"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# ------------------------------------------------------------------------------
# Four-state runs
# ------------------------------------------------------------------------------
POPPY          ?= poppy

tb-4state-run:
	@mkdir -p $(SIM_DIR)/poppy
	$(POPPY) sim --top iommu_tb --threads $(SIM_THREADS) --timescale 1ns/1ps $(SIM_SOURCES) \
	  $(call sim_plusargs,$(RUN)) > $(SIM_DIR)/poppy/$(RUN).log 2>&1; tail -6 $(SIM_DIR)/poppy/$(RUN).log

tb-4state-all:
	@mkdir -p $(SIM_DIR)/poppy
	@pass=0; fail=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%.*}; seed=$${run#*.}; \
	  $(POPPY) sim --top iommu_tb --threads $(SIM_THREADS) --timescale 1ns/1ps $(SIM_SOURCES) \
	    +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/$$run.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/poppy/$$run.log; then pass=$$((pass+1)); echo "$$run: pass"; \
	  else fail=$$((fail+1)); echo "$$run: $$(grep -m1 'BENCH FAIL' $(SIM_DIR)/poppy/$$run.log)"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# ------------------------------------------------------------------------------
# Known outputs after reset
# ------------------------------------------------------------------------------
# The resets run in four states, where every control output must be known
# once both resets have acted, with fills after each reset. The case builds
# the same run with the write response register left without its reset, which
# the check must reject.
UNKNOWN_RUN    ?= resets.8
UNKNOWN_DIR    ?= $(SIM_DIR)/unknowns

# $(call unknowns_run,SOURCES,LOG)
define unknowns_run
	$(POPPY) sim --top iommu_tb --threads $(SIM_THREADS) --timescale 1ns/1ps $(1) \
	  $(call sim_plusargs,$(UNKNOWN_RUN)) > $(2) 2>&1
endef

.PHONY: unknowns unknowns_case

unknowns:
	@mkdir -p $(UNKNOWN_DIR)
	@$(call unknowns_run,$(SIM_SOURCES),$(UNKNOWN_DIR)/run.log) && grep -qx 'BENCH PASS' $(UNKNOWN_DIR)/run.log \
	  || { grep -m3 'BENCH FAIL\|ERROR\|error' $(UNKNOWN_DIR)/run.log; echo "unknowns: $(UNKNOWN_RUN) failed"; exit 1; }
	@echo "unknowns: $(UNKNOWN_RUN) passed in four states"

unknowns_case:
	@mkdir -p $(UNKNOWN_DIR)/case
	sed -f tests/cases/unreset_bvalid.sed rtl/csr_slave.sv > $(UNKNOWN_DIR)/case/csr_slave.sv
	@if $(call unknowns_run,$(subst rtl/csr_slave.sv,$(UNKNOWN_DIR)/case/csr_slave.sv,$(SIM_SOURCES)),$(UNKNOWN_DIR)/case.log) \
	  && grep -qx 'BENCH PASS' $(UNKNOWN_DIR)/case.log; then \
	  echo "unknowns accepted tests/cases/unreset_bvalid.sed"; exit 1; fi
	@grep -q 'unknown after reset' $(UNKNOWN_DIR)/case.log || { echo "unknowns_case failed for another reason"; exit 1; }
	@echo "unknowns rejects tests/cases/unreset_bvalid.sed: $$(grep -m1 'unknown after reset' $(UNKNOWN_DIR)/case.log)"

# ------------------------------------------------------------------------------
# Known outputs after reset, routed netlists
# ------------------------------------------------------------------------------
# The same run on the netlist of a routed database, fill, decap and tap cells
# left out, with the kit's cell models and the SRAM models. The testbench
# drives scan enable and the scan inputs low, and test mode from its own pin.
UNKNOWN_LIMIT_S  ?= 900
UNKNOWN_SRAMS    := models/fakeram_256x64.sv models/fakeram7_64x28.sv
UNKNOWN_KIT       = $(PLATFORM_DIR)/verilog/stdcell
UNKNOWN_CASE_DB  ?= build/iommu/6_final.odb
UNKNOWN_CASE_DIR ?= build/unknowns-case

design_bench      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

# $(call unknowns_netlist_bench,DATABASE,FOLDER,DESIGN,EDIT)
define unknowns_netlist_bench
	@test -f $(1) || { echo "unknowns: $(1) is missing"; exit 1; }
	@test -n "$(strip $(call design_bench,$(3)))" || { echo "unknowns: no bench files in $(3)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	SIM_DB=$(abspath $(1)) SIM_NETLIST_DIR=$(abspath $(2)) SIM_EDIT=$(4) RESULTS_DIR=$(abspath $(2)) \
	REPORTS_DIR=$(abspath $(2)) $(call run_layout,scripts/sim_netlist.tcl,$(2)/netlist.log)
	$(PYTHON) scripts/netlist_cells.py --netlist $(2)/routed.v --kit-models $(UNKNOWN_KIT) --out $(2)/cells.v
	@printf '%s\n' $(abspath $(call design_bench,$(3)) $(UNKNOWN_SRAMS) $(2)/cells.v $(2)/routed.v) > $(2)/files.f
endef

# $(call unknowns_netlist_run,FOLDER): the simulator's exit status, 124 or 137
# after the time limit
unknowns_netlist_run = timeout -k 30 $(UNKNOWN_LIMIT_S) $(POPPY) sim --top iommu_tb --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --timescale 1ns/1ps -f $(1)/files.f $(call sim_plusargs,$(UNKNOWN_RUN)) > $(1)/run.log 2>&1

# $(call unknowns_netlist_check,TARGET,DATABASE,FOLDER,DESIGN)
define unknowns_netlist_check
	$(call unknowns_netlist_bench,$(2),$(3),$(4),)
	@start=$$(date +%s); status=0; $(call unknowns_netlist_run,$(3)) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(FIGURE cycles|BENCH)' $(3)/run.log; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "$(1): time-out after $$seconds s on $(2)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -m3 -i 'error' $(3)/run.log; \
	  echo "$(1): $(UNKNOWN_RUN) failed on $(2), simulator exit $$status after $$seconds s"; exit 1; fi; \
	grep -qx 'BENCH PASS' $(3)/run.log || { echo "$(1): no BENCH PASS line in $(3)/run.log"; exit 1; }; \
	echo "$(1): $(UNKNOWN_RUN) passed in four states on $(2) in $$seconds s"
endef

# $(call unknowns_netlist_target,TARGET,DATABASE,FOLDER,DESIGN,PREREQUISITES)
define unknowns_netlist_target
.PHONY: $(1)
$(1): THREADS = $(SIM_THREADS)
$(1): $(5) $(call design_bench,$(4)) $(UNKNOWN_SRAMS)
	$$(call unknowns_netlist_check,$(1),$(2),$(3),$(4))
endef

# One line a database
$(eval $(call unknowns_netlist_target,unknowns_netlist,build/iommu/6_final.odb,build/unknowns-a,design.json))
$(eval $(call unknowns_netlist_target,unknowns_netlist_b,build/iommu_b/6_final.odb,build/unknowns-b,design.json))

# The write response register of revision A's netlist loses its reset in
# tests/cases/unreset_bvalid.tcl, and the bench must fail on an unknown output.
.PHONY: unknowns_netlist_case
unknowns_netlist_case: THREADS = $(SIM_THREADS)
unknowns_netlist_case: $(call design_bench,design.json) $(UNKNOWN_SRAMS)
	$(call unknowns_netlist_bench,$(UNKNOWN_CASE_DB),$(UNKNOWN_CASE_DIR),design.json,$(abspath tests/cases/unreset_bvalid.tcl))
	@grep '^unreset_bvalid.tcl' $(UNKNOWN_CASE_DIR)/netlist.log
	@start=$$(date +%s); status=0; $(call unknowns_netlist_run,$(UNKNOWN_CASE_DIR)) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(FIGURE cycles|BENCH)' $(UNKNOWN_CASE_DIR)/run.log; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "unknowns_netlist_case: time-out after $$seconds s"; exit 1; fi; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(UNKNOWN_CASE_DIR)/run.log; then \
	  echo "unknowns_netlist accepted tests/cases/unreset_bvalid.tcl"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q '^BENCH FAIL' $(UNKNOWN_CASE_DIR)/run.log; then \
	  echo "unknowns_netlist_case: simulator exit $$status after $$seconds s, not a bench failure"; exit 1; fi; \
	grep -q 'unknown after reset' $(UNKNOWN_CASE_DIR)/run.log \
	  || { echo "unknowns_netlist_case failed for another reason"; exit 1; }; \
	echo "unknowns_netlist rejects tests/cases/unreset_bvalid.tcl in $$seconds s:" \
	  "$$(grep -m1 'unknown after reset' $(UNKNOWN_CASE_DIR)/run.log)"
