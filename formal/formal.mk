# ==============================================================================
# formal.mk : mutant equivalence proofs and the rate band case
# ==============================================================================
# Included from the top Makefile, after tools/sim.mk. A proof passes only when
# SBY reports PASS. A case runs the same setup on a mutant that does change an
# output and passes only when SBY reports a failed assertion, not on an error
# or a time-out.

FORMAL_DIR     ?= build/formal
MUTANT_RTL_DIR ?= rtl
SBY            ?= sby
FORMAL_TIMEOUT ?= 3600

# $(call formal_run,JOB,WORK,TASK): status in WORK/status, log in WORK.log
define formal_run
	status=0; timeout --kill-after=30 $(FORMAL_TIMEOUT) $(SBY) -f -d $(2) $(1) $(3) > $(2).log 2>&1 || status=$$?
endef

# $(call formal_expect_pass,WORK,WHAT)
define formal_expect_pass
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1)/status; then \
	  tail -5 $(1).log; echo "$(2): no proof (sby exit $$status)"; exit 1; fi; \
	echo "$(2): proved ($$(cat $(1)/status))"
endef

# $(call formal_expect_fail,WORK,WHAT)
define formal_expect_fail
	if [ $$status -ne 2 ] || ! grep -q '^FAIL' $(1)/status || ! grep -q 'failed assertion' $(1).log; then \
	  tail -5 $(1).log; echo "$(2): a failed assertion was expected (sby exit $$status)"; exit 1; fi; \
	echo "$(2): difference found, $$(grep -m1 -o 'failed assertion.*' $(1).log)"
endef

# $(call mutant_copy,SED,RTL,MODULE,OUT): the mutated copy, renamed MODULE_mutant
define mutant_copy
	@mkdir -p $(dir $(4))
	sed -f $(1) -e 's/^module $(3)$$/module $(3)_mutant/' $(2) > $(4)
	@if cmp -s <(sed 's/^module $(3)_mutant$$/module $(3)/' $(4)) $(2); then echo "$(1) left $(2) unchanged"; exit 1; fi
endef

.PHONY: mutant_proofs mutant_proofs_case
.PHONY: head_age_proof head_age_case record3_proof record3_case

mutant_proofs: head_age_proof record3_proof

# The same proofs on the RTL with ECO 1's patch. The jobs read the package,
# the response port and the maintenance unit from rtl/, which the patch
# leaves as they are; the mutated copies come from the patched RTL.
.PHONY: mutant_proofs_eco1
mutant_proofs_eco1: eco1_sources
	for file in iommu_pkg.sv rsp_port.sv maintenance.sv; do \
	  cmp rtl/$$file $(ECO1_SRC)/rtl/$$file || { echo "mutant_proofs_eco1: the patch changes $$file"; exit 1; }; done
	$(MAKE) --no-print-directory mutant_proofs MUTANT_RTL_DIR=$(ECO1_SRC)/rtl FORMAL_DIR=build/formal-eco1

mutant_proofs_case: head_age_case record3_case

# ------------------------------------------------------------------------------
# Response port: head_age bit 1 inverted at its flip-flop
# ------------------------------------------------------------------------------
# The starvation counter passes other values but reads 15 in the same cycle,
# and its output is only starving. The miter compares every output of the two
# copies from a start of zeros, with reset and all inputs free.
HEAD_AGE_DIR   := $(FORMAL_DIR)/head_age

head_age_proof:
	$(call mutant_copy,formal/rsp_port_head_age_bit1.sed,$(MUTANT_RTL_DIR)/rsp_port.sv,rsp_port,$(HEAD_AGE_DIR)/proof/rsp_port_mutant.sv)
	@$(call formal_run,formal/rsp_port_mutant.sby,$(HEAD_AGE_DIR)/proof/sby,); \
	$(call formal_expect_pass,$(HEAD_AGE_DIR)/proof/sby,rsp_port with head_age bit 1 inverted)

head_age_case:
	$(call mutant_copy,tests/cases/rsp_port_head_age_bit0.sed,rtl/rsp_port.sv,rsp_port,$(HEAD_AGE_DIR)/case/rsp_port_mutant.sv)
	@$(call formal_run,formal/rsp_port_mutant.sby,$(HEAD_AGE_DIR)/case/sby,); \
	$(call formal_expect_fail,$(HEAD_AGE_DIR)/case/sby,rsp_port with head_age bit 0 inverted)

# ------------------------------------------------------------------------------
# Miss handler: bit 1 of the written id lost in record 3's stale release
# ------------------------------------------------------------------------------
# A copy of record 3 with the mutated compare runs beside the design, and every
# reader of record 3 must see the same through it. The comparison assumes
# three facts of the design, each proved in a run of its own with the
# maintenance unit driving the fill handshake.
RECORD3_DIR    := $(FORMAL_DIR)/record3
RECORD3_FACTS  := release free alloc

# $(call record3_sources,WORK,SHADOW_SED): the miss handler with the check, and the copy of record 3
define record3_sources
	@mkdir -p $(1)
	sed 's/^endmodule$$/`include "record3_check.svh"\nendmodule/' $(MUTANT_RTL_DIR)/miss_handler.sv > $(1)/miss_handler.sv
	@grep -q '^`include "record3_check.svh"$$' $(1)/miss_handler.sv || { echo "no check in $(1)/miss_handler.sv"; exit 1; }
	sed $(if $(2),-f $(2),-e '') formal/record_shadow.sv > $(1)/record_shadow.sv
	@if [ -n "$(2)" ] && cmp -s formal/record_shadow.sv $(1)/record_shadow.sv; then echo "$(2) left the copy unchanged"; exit 1; fi
endef

.PHONY: record3_sources record3_compare $(RECORD3_FACTS:%=record3_fact_%)

record3_sources:
	$(call record3_sources,$(RECORD3_DIR)/proof,)

$(RECORD3_FACTS:%=record3_fact_%): record3_fact_%: record3_sources
	@$(call formal_run,formal/miss_handler_mutant.sby,$(RECORD3_DIR)/proof/$*,$*); \
	$(call formal_expect_pass,$(RECORD3_DIR)/proof/$*,record 3 fact $*)

record3_compare: record3_sources
	@$(call formal_run,formal/miss_handler_mutant.sby,$(RECORD3_DIR)/proof/compare,compare); \
	$(call formal_expect_pass,$(RECORD3_DIR)/proof/compare,miss handler record 3 with bit 1 of the written id lost)

record3_proof: $(RECORD3_FACTS:%=record3_fact_%) record3_compare

record3_case:
	$(call record3_sources,$(RECORD3_DIR)/case,tests/cases/record_shadow_hold_bit1.sed)
	@$(call formal_run,formal/miss_handler_mutant.sby,$(RECORD3_DIR)/case/compare,compare); \
	$(call formal_expect_fail,$(RECORD3_DIR)/case/compare,miss handler record 3 that never holds)

# ------------------------------------------------------------------------------
# Rate band of the random run
# ------------------------------------------------------------------------------
# The window's traffic kept on bank 0 must fail the band check of the run.
RATE_CASE_DIR  := $(FORMAL_DIR)/rate_case
RATE_CASE_RUN  := +test=random +seed=2 +period_ns=$(SIM_PERIOD_NS)

.PHONY: rate_band_case

rate_band_case:
	@mkdir -p $(RATE_CASE_DIR)
	sed -f tests/cases/random_rate_one_bank.sed tb/iommu_tb_test_pkg.sv > $(RATE_CASE_DIR)/iommu_tb_test_pkg.sv
	@if cmp -s tb/iommu_tb_test_pkg.sv $(RATE_CASE_DIR)/iommu_tb_test_pkg.sv; then echo "random_rate_one_bank.sed left the bench unchanged"; exit 1; fi
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module iommu_tb -j $(SIM_THREADS) -Mdir $(RATE_CASE_DIR)/obj \
	  $(subst tb/iommu_tb_test_pkg.sv,$(RATE_CASE_DIR)/iommu_tb_test_pkg.sv,$(SIM_SOURCES)) \
	  > $(RATE_CASE_DIR)/build.log 2>&1 || { tail -30 $(RATE_CASE_DIR)/build.log; exit 1; }
	@$(RATE_CASE_DIR)/obj/Viommu_tb $(RATE_CASE_RUN) > $(RATE_CASE_DIR)/run.log 2>&1; \
	if ! grep -q '^BENCH FAIL .*hit translations in 4000 cycles with random page bit 0' $(RATE_CASE_DIR)/run.log; then \
	  grep -m3 'BENCH\|ERROR' $(RATE_CASE_DIR)/run.log; echo "rate_band_case: the band check did not fail"; exit 1; fi; \
	echo "rate band rejects tests/cases/random_rate_one_bank.sed: $$(grep -m1 '^FIGURE random' $(RATE_CASE_DIR)/run.log)"

# The two proofs on release 1.6's RTL. ECO 4 changes the miss handler and the
# maintenance unit; the miss handler's new inputs stay free in the harness.
.PHONY: mutant_proofs_eco4
mutant_proofs_eco4: eco4_sources
	for file in iommu_pkg.sv rsp_port.sv; do \
	  cmp rtl/$$file $(ECO4_SRC)/rtl/$$file || { echo "mutant_proofs_eco4: the patch changes $$file"; exit 1; }; done
	$(MAKE) --no-print-directory mutant_proofs MUTANT_RTL_DIR=$(ECO4_SRC)/rtl FORMAL_DIR=build/formal-eco4
