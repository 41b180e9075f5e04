# ============================================================================
# measure.mk  Hold budget and hold gap measurements
# ============================================================================

MEASURE_DIR ?= $(BUILD)/measure
HOLD_MARGIN ?= $(shell sed -n 's/^set hold_margin *\([0-9.]*\).*/\1/p' flow/technology.tcl)

# ----------------------------------------------------------------------------
# Hold buffers and shortfall by endpoint group
# ----------------------------------------------------------------------------
# Buffers on each level's final database; shortfall with every hold buffer
# taken out, on the tree stage's estimates and on global routes found again.
hold-budget:
	mkdir -p $(MEASURE_DIR)
	$(call pnr_run,flow/hold_budget.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/hold_buffers.slice.log,\
	  LEVEL=slice MODE=buffers DB=$(SLICE_DIR)/final.$(PNR_DB) MARGIN=$(HOLD_MARGIN) REPORT=$(MEASURE_DIR)/hold_buffers.slice.rpt)
	$(call pnr_run,flow/hold_budget.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/hold_buffers.top.log,\
	  LEVEL=top MODE=buffers DB=$(TOP_DIR)/final.$(PNR_DB) MARGIN=$(HOLD_MARGIN) REPORT=$(MEASURE_DIR)/hold_buffers.top.rpt $(SLICE_VIEWS))
	$(foreach level,slice top,$(foreach stage,cts final,\
	  $(call pnr_run,flow/hold_budget.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/hold_shortfall.$(level).$(stage).log,\
	    LEVEL=$(level) MODE=shortfall DB=$(BUILD)/tfm_$(level)/$(stage).$(PNR_DB) MARGIN=$(HOLD_MARGIN) \
	    EST=$(if $(filter cts,$(stage)),placement,global) \
	    REPORT=$(MEASURE_DIR)/hold_shortfall.$(level).$(stage).rpt $(SLICE_VIEWS)) &&)) true

# ----------------------------------------------------------------------------
# Hold gap between the views and flat timing
# ----------------------------------------------------------------------------
hold-gap:
	mkdir -p $(MEASURE_DIR)
	$(call pnr_run,flow/hold_gap.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/hold_gap.slice.log,\
	  SESSION=slice LIMIT=40 SLICE_DB=$(SLICE_FINAL_DB) SLICE_SPEF=$(SLICE_FINAL_SPEF) OUT=$(MEASURE_DIR)/hold_gap.slice.txt)
	$(call pnr_run,flow/hold_gap.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/hold_gap.top.log,\
	  SESSION=top LIMIT=40 TOP_DB=$(TOP_DIR)/final.$(PNR_DB) TOP_SPEF=$(TOP_FINAL_SPEF) OUT=$(MEASURE_DIR)/hold_gap.top.txt $(SLICE_VIEWS))
	$(call pnr_run,flow/hold_gap.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/hold_gap.flat.log,\
	  SESSION=flat LIMIT=40 SLICE_GAP=$(MEASURE_DIR)/hold_gap.slice.txt OUT=$(MEASURE_DIR)/hold_gap.flat.txt $(FLAT_VIEWS))
	$(PYTHON) flow/hold_gap.py --slice $(MEASURE_DIR)/hold_gap.slice.txt --top $(MEASURE_DIR)/hold_gap.top.txt \
	  --flat $(MEASURE_DIR)/hold_gap.flat.txt | tee $(MEASURE_DIR)/hold_gap.rpt

.PHONY: hold-budget hold-gap

# ----------------------------------------------------------------------------
# Power by cell kind
# ----------------------------------------------------------------------------
# Sign-off's instance table at its power corner, and leakage at SS from the
# routed databases
LEAKAGE_CORNER ?= SS

power-split:
	mkdir -p $(MEASURE_DIR)
	$(foreach level,slice top,\
	  $(PYTHON) flow/power_split.py $(CI_OUT)/tfm_$(level)/power/instances.tsv > $(MEASURE_DIR)/power_split.$(level).rpt &&) true
	$(call pnr_run,flow/leakage.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/leakage.slice.log,\
	  CORNER=$(LEAKAGE_CORNER) DB=$(SLICE_DIR)/final.$(PNR_DB))
	$(call pnr_run,flow/leakage.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/leakage.top.log,\
	  CORNER=$(LEAKAGE_CORNER) DB=$(TOP_DIR)/final.$(PNR_DB) SLICE_LEF=$(SLICE_LEF) \
	  SLICE_LIB=$(SLICE_DIR)/views/tfm_slice.$(LEAKAGE_CORNER).lib)

.PHONY: power-split
