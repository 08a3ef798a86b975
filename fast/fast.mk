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

# ------------------------------------------------------------------------------
# Failing endpoints by class and the handshake path
# ------------------------------------------------------------------------------
# At placement, behind the tree and at global routing, in the layout tool's
# timing, which reads port paths about 35 ps more pessimistically than
# sign-off (r07, r12).
FAST_ENV      = FUNC_SDC=$(abspath $(FAST_FUNC_SDC)) FLOW_GRADE=fast RESULTS_DIR=$(abspath $(FAST_DIR)/classes) \
                REPORTS_DIR=$(abspath $(FAST_DIR)/classes)
CLASS_STAGES  = 3_place:placement 4_cts:cts 5_1_global_route:global_route

.PHONY: fast_classes
fast_classes:
	@mkdir -p $(FAST_DIR)/classes
	@for entry in $(CLASS_STAGES); do \
	  database=$${entry%%:*}; stage=$${entry#*:}; \
	  test -f $(FAST_DIR)/$$database.odb || { echo "fast_classes: $(FAST_DIR)/$$database.odb is missing"; exit 1; }; \
	  $(FAST_ENV) CHECK_DB=$(abspath $(FAST_DIR))/$$database.odb CLASSES_STAGE=$$stage \
	    CLASSES_OUT=$(abspath $(FAST_DIR))/classes/$$stage.tsv \
	    $(LAYOUT_RUN) scripts/path_classes.tcl > $(FAST_DIR)/classes/$$stage.log 2>&1 \
	    || { tail -5 $(FAST_DIR)/classes/$$stage.log; exit 1; }; \
	  $(FAST_ENV) CHECK_DB=$(abspath $(FAST_DIR))/$$database.odb CLASSES_STAGE=$$stage \
	    HANDSHAKE_OUT=$(abspath $(FAST_DIR))/classes/$$stage.handshake.tsv \
	    $(LAYOUT_RUN) scripts/handshake_path.tcl > $(FAST_DIR)/classes/$$stage.handshake.log 2>&1 \
	    || { tail -5 $(FAST_DIR)/classes/$$stage.handshake.log; exit 1; }; \
	  grep -h '^path_classes.tcl: [0-9]* failing\|^handshake_path.tcl' $(FAST_DIR)/classes/$$stage.log \
	    $(FAST_DIR)/classes/$$stage.handshake.log; \
	done
