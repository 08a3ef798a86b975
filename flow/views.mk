# ==============================================================================
# views.mk : hand-off views of both revisions and their port timing
# ==============================================================================
# Included by the top-level Makefile after eco/eco3.mk. Each revision's views
# are written from its final routed database into its own views/ folder. The
# delivered design is both revisions with ECO 3; VIEWS_A_DIR and VIEWS_B_DIR
# give an earlier release's views (build/iommu_eco2 and build/iommu_b_eco2
# for 1.2, build/iommu_eco1 and build/iommu_b_eco1 for 1.1, build/iommu and
# build/iommu_b for 1.0).

SHIFT_SDC      ?= constraints/iommu_shift.sdc
VIEW_CORNERS   ?= SS TT FF
VIEW_THREADS   ?= 4
STA            ?= sta
VIEWS_A_DIR    ?= $(ECO3_A_DIR)
VIEWS_B_DIR    ?= $(ECO3_B_DIR)
VIEW_FUNC_SDC  ?= $(FUNC_SDC)

.PHONY: views views_a views_b port_table_case read_views_case

views: views_a views_b

views_a views_b view_model: THREADS = $(VIEW_THREADS)

views_a: $(VIEWS_A_DIR)/6_final.gds
	$(call build_views,$(VIEWS_A_DIR),A,308 240)

views_b: $(VIEWS_B_DIR)/6_final.gds
	$(call build_views,$(VIEWS_B_DIR),B,308 219)

# $(call build_views,FOLDER,REVISION,OUTLINE,TARGET): TARGET names the make
# target in the port table's first line, views if left out. VIEW_FUNC_SDC is
# the functional SDC that the written constraints take their name from.
define build_views
	@rm -rf $(1)/views && mkdir -p $(1)/views/logs
	cp $(1)/6_final.gds $(1)/views/iommu.gds
	$(call view_step,$(1),physical,,physical)
	$(PYTHON) scripts/abstract_lef.py $(1)/views/iommu.raw.lef $(1)/6_final.def $(1)/views/iommu.lef
	rm $(1)/views/iommu.raw.lef
	for corner in $(VIEW_CORNERS); do ln -f $(1)/views/iommu.spef $(1)/views/iommu_$$corner.spef; done
	cp $(FUNC_SDC) $(1)/views/iommu_func.sdc
	cp $(SHIFT_SDC) $(1)/views/iommu_shift.sdc
	$(call view_step,$(1),constraints,VIEW_SDC=$(abspath $(VIEW_FUNC_SDC)),constraints_func)
	$(call view_step,$(1),constraints,VIEW_SDC=$(abspath $(SHIFT_SDC)),constraints_shift)
	@# The model's constraints are the functional ones less the drivers
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(1)/views/iommu_model.sdc
	@if grep -q driving_cell $(1)/views/iommu_model.sdc || cmp -s $(FUNC_SDC) $(1)/views/iommu_model.sdc; then \
	  echo "views: the drivers were not taken out of $(FUNC_SDC)"; exit 1; fi
	for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory view_model VIEW_FOLDER=$(1) VIEW_CORNER=$$corner || exit 1; done
	$(call port_timing,$(1),$(2),$(4))
	$(call read_views,$(1)/views,$(3),$(1)/views/logs/read_views.log)
	@ls -l $(1)/views
endef

# $(call read_views,VIEWS,OUTLINE,LOG): the abstract and models in OpenROAD
define read_views
	VIEW_DIR=$(abspath $(1)) VIEW_OUTLINE="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -threads $(VIEW_THREADS) -exit scripts/read_views.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -E '^(PASS|FAIL)|^read_views' $(3)
endef

# $(call view_step,FOLDER,STEP,SETTINGS,LOG)
define view_step
	RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1))/views/logs VIEW_DIR=$(abspath $(1))/views \
	VIEW_STEP=$(2) $(3) $(call run_layout,$(FLOW_DIR)/views.tcl,$(1)/views/logs/$(4).log)
endef

# One corner's timing model, in a session of its own
.PHONY: view_model
view_model:
	$(call view_step,$(VIEW_FOLDER),model,VIEW_CORNER=$(VIEW_CORNER) MODEL_SDC=$(abspath $(VIEW_FOLDER))/views/iommu_model.sdc,model_$(VIEW_CORNER))

# ------------------------------------------------------------------------------
# Port timing of the model against the routed block
# ------------------------------------------------------------------------------
# Each corner's block and model are timed in sessions of their own, the
# corners side by side and sharing VIEW_THREADS between them.
PORT_THREADS = $(shell echo $$(( $(VIEW_THREADS) / $(words $(VIEW_CORNERS)) > 1 ? $(VIEW_THREADS) / $(words $(VIEW_CORNERS)) : 1 )))

define port_timing
	@rm -f $(1)/views/port_timing.tsv
	@status=0; for corner in $(VIEW_CORNERS); do \
	  ( export VIEW_DIR=$(abspath $(1))/views PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	      PORT_CORNER=$$corner PORT_TABLE=$(abspath $(1))/views/port_timing_$$corner.tsv; rm -f $$PORT_TABLE; \
	    PORT_SIDE=block $(STA) -no_init -no_splash -threads $(PORT_THREADS) -exit scripts/port_timing.tcl \
	      > $(1)/views/logs/port_block_$$corner.log 2>&1 && \
	    PORT_SIDE=model $(STA) -no_init -no_splash -threads $(PORT_THREADS) -exit scripts/port_timing.tcl \
	      > $(1)/views/logs/port_model_$$corner.log 2>&1 ) & done; \
	for corner in $(VIEW_CORNERS); do wait -n || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(1)/views/logs/port_*.log; exit 1; fi
	cat $(foreach corner,$(VIEW_CORNERS),$(1)/views/port_timing_$(corner).tsv) > $(1)/views/port_timing.tsv
	$(PYTHON) scripts/port_table.py --revision $(2) --corners "$(VIEW_CORNERS)"$(if $(3), --target $(3)) $(1)/views/port_timing.tsv \
	  > $(1)/views/port_timing.rst || { cat $(1)/views/port_timing.rst; exit 1; }
	@cat $(1)/views/port_timing.rst
endef

# The reading must fail on an abstract that lost a pin and has the wrong size.
READ_CASE_DIR = build/read_views_case

read_views_case:
	@test -f $(VIEWS_A_DIR)/views/iommu.lef || { echo "read_views_case: run make views_a first"; exit 1; }
	@rm -rf $(READ_CASE_DIR) && mkdir -p $(READ_CASE_DIR)
	@for file in iommu_ss.lib iommu_tt.lib iommu_ff.lib port_wrapper_SS.v; do \
	  ln -s $(abspath $(VIEWS_A_DIR))/views/$$file $(READ_CASE_DIR)/$$file; done
	sed -f tests/cases/bad_abstract.sed $(VIEWS_A_DIR)/views/iommu.lef > $(READ_CASE_DIR)/iommu.lef
	@if VIEW_DIR=$(abspath $(READ_CASE_DIR)) VIEW_OUTLINE="308 240" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/read_views.tcl > $(READ_CASE_DIR)/read_views.log 2>&1; then \
	  echo "read_views.tcl accepted tests/cases/bad_abstract.sed"; exit 1; fi
	@grep -q '^FAIL abstract_size' $(READ_CASE_DIR)/read_views.log
	@grep -q '^FAIL abstract_netlist_pins' $(READ_CASE_DIR)/read_views.log
	@echo "read_views.tcl rejects tests/cases/bad_abstract.sed"

# The table must refuse a run that lost a row, one with an unparsed slack, a
# model more optimistic than the block and a reset arc faster than its path.
port_table_case:
	@if $(PYTHON) scripts/port_table.py --revision A --corners "SS TT FF" tests/cases/bad_port_timing.tsv \
	  > /dev/null 2> build/port_table_case.log; then \
	  echo "port_table.py accepted tests/cases/bad_port_timing.tsv"; exit 1; fi
	@grep -q 'missing' build/port_table_case.log && grep -q 'unparsed' build/port_table_case.log
	@grep -q 'ctl_clk_en hold: 1 of 1 arcs optimistic' build/port_table_case.log
	@grep -q 'ctl_clk_en hold: worst path +7.5 ps optimistic' build/port_table_case.log
	@grep -q 'missing reset rows of TT' build/port_table_case.log
	@grep -q 'rst_n to rsp_valid\[3\]: reset arc +5.44 ps optimistic' build/port_table_case.log
	@grep -q 'ctl_rst_n to csr_irq: the model has an arc where the block has no path' build/port_table_case.log
	@echo "port_table.py rejects tests/cases/bad_port_timing.tsv"
