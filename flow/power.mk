# ==============================================================================
# power.mk : bump feed points and the early drop analysis
# ==============================================================================
# Included by the top-level Makefile after flow/flow.mk. The targets read the
# flow's databases and never rebuild them.

POWER_DIR      ?= build/power-dev
POWER_THREADS  ?= 4
BUMPS_DEF      ?= $(BUILD_DIR)/6_final.def
BUMPS_FILE     ?= signoff/iommu_bumps.toml
IR_DB          ?= $(BUILD_DIR)/3_place.odb
MACRO_POWER_MW ?=

.PHONY: bump_sources bump_sources_case early_ir

# ------------------------------------------------------------------------------
# Feed points under the bump pads
# ------------------------------------------------------------------------------
bump_sources:
	@test -f $(BUMPS_DEF) || { echo "bump_sources: $(BUMPS_DEF) is missing, run make gds"; exit 1; }
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/bump_sources.py $(BUMPS_DEF) $(BUMPS_FILE) --sites $(POWER_DIR)/bump_sites.csv

# The generator must refuse a grid whose VSS straps are gone from M9, and
# write nothing.
bump_sources_case:
	@test -f $(BUMPS_DEF) || { echo "bump_sources_case: $(BUMPS_DEF) is missing, run make gds"; exit 1; }
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/no_vss_straps.toml
	$(PYTHON) tests/cases/no_vss_straps.py $(BUMPS_DEF) $(POWER_DIR)/no_vss_straps.def
	@if $(PYTHON) scripts/bump_sources.py $(POWER_DIR)/no_vss_straps.def $(POWER_DIR)/no_vss_straps.toml \
	  > $(POWER_DIR)/bump_sources_case.log 2>&1; then \
	  echo "bump_sources accepted tests/cases/no_vss_straps.py"; exit 1; fi
	@grep -q 'ERROR VSS pad' $(POWER_DIR)/bump_sources_case.log
	@! grep -q 'ERROR VDD pad' $(POWER_DIR)/bump_sources_case.log
	@test ! -f $(POWER_DIR)/no_vss_straps.toml
	@tail -2 $(POWER_DIR)/bump_sources_case.log
	@echo "bump_sources rejects tests/cases/no_vss_straps.py"

# ------------------------------------------------------------------------------
# Early drop analysis
# ------------------------------------------------------------------------------
early_ir: THREADS = $(POWER_THREADS)
early_ir:
	@test -f $(IR_DB) || { echo "early_ir: $(IR_DB) is missing, run make place"; exit 1; }
	@mkdir -p $(POWER_DIR)
	POWER_DIR=$(abspath $(POWER_DIR)) IR_DB=$(abspath $(IR_DB)) BUMPS_FILE=$(abspath $(BUMPS_FILE)) \
	MACRO_POWER_MW="$(MACRO_POWER_MW)" REPORTS_DIR=$(abspath $(POWER_DIR)/reports) \
	  $(call run_layout,$(FLOW_DIR)/early_ir.tcl,$(POWER_DIR)/early_ir.log)
	@grep '^early_ir' $(POWER_DIR)/early_ir.log
