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
                    BUDGET_SDC=$(FAST_BUDGET_SDC) RTL_FILES="$(FAST_RTL)" FLOW_GRADE=fast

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
# Flow stages
# ------------------------------------------------------------------------------
FAST_STAGES = synth floorplan place cts route gds picture

.PHONY: $(addprefix fast_,$(FAST_STAGES))
$(addprefix fast_,$(FAST_STAGES)): fast_%: fast_sources
	$(FAST_MAKE) $*
