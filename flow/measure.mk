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

# ----------------------------------------------------------------------------
# Slice base layer: hold groups by stage, leakage, clock tree
# ----------------------------------------------------------------------------
# Hold buffers by group on the tree stage's, the route stage's and the final
# database, so that what routing and the ECO added is their difference, and
# the shortfall as hold-budget gives it, for the slice alone.
BASE_LAYER_STAGES := cts route final

hold-budget-slice:
	mkdir -p $(MEASURE_DIR)
	$(foreach stage,$(BASE_LAYER_STAGES),\
	  $(call pnr_run,flow/hold_budget.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/hold_buffers.slice.$(stage).log,\
	    LEVEL=slice MODE=buffers DB=$(SLICE_DIR)/$(stage).$(PNR_DB) MARGIN=$(HOLD_MARGIN) \
	    REPORT=$(MEASURE_DIR)/hold_buffers.slice.$(stage).rpt) &&) true
	$(foreach stage,cts final,\
	  $(call pnr_run,flow/hold_budget.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/hold_shortfall.slice.$(stage).log,\
	    LEVEL=slice MODE=shortfall DB=$(SLICE_DIR)/$(stage).$(PNR_DB) MARGIN=$(HOLD_MARGIN) \
	    EST=$(if $(filter cts,$(stage)),placement,global) \
	    REPORT=$(MEASURE_DIR)/hold_shortfall.slice.$(stage).rpt) &&) true
	$(PYTHON) flow/hold_groups.py \
	  $(foreach stage,$(BASE_LAYER_STAGES),--stage $(stage) $(MEASURE_DIR)/hold_buffers.slice.$(stage).rpt) \
	  > $(MEASURE_DIR)/hold_groups.slice.rpt
	cat $(MEASURE_DIR)/hold_groups.slice.rpt

# Leakage by cell kind and threshold at the leakage corner, with the price
# of the SLVT cells against their LVT twins, and SLVT cells stage by stage
leakage-split-slice:
	mkdir -p $(MEASURE_DIR)
	$(call pnr_run,flow/leakage_split.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/leakage_split.slice.log,\
	  CORNER=$(LEAKAGE_CORNER) DB=$(SLICE_DIR)/final.$(PNR_DB) REPORT=$(MEASURE_DIR)/leakage_split.slice.rpt)
	$(PYTHON) flow/vt_stages.py \
	  $(foreach stage,place $(BASE_LAYER_STAGES),--stage $(stage) $(SLICE_DIR)/$(stage).def) \
	  > $(MEASURE_DIR)/vt_stages.slice.rpt
	cat $(MEASURE_DIR)/vt_stages.slice.rpt

# Register density of the placement, shape and leaves of the built tree,
# and the routed tree's arrivals, memory leads and scan hops
clock-tree-slice:
	mkdir -p $(MEASURE_DIR)
	$(call pnr_run,flow/clock_leaves.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/clock_leaves.place.log,\
	  PART=registers DB=$(SLICE_DIR)/place.$(PNR_DB) REPORT=$(MEASURE_DIR)/clock_leaves.place.rpt)
	$(call pnr_run,flow/clock_leaves.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/clock_leaves.cts.log,\
	  PART=tree DB=$(SLICE_DIR)/cts.$(PNR_DB) REPORT=$(MEASURE_DIR)/clock_leaves.cts.rpt)
	$(call pnr_run,flow/tree_timing.tcl,$(MEASURE_DIR),$(MEASURE_DIR)/tree_timing.slice.log,\
	  DB=$(SLICE_FINAL_DB) SPEF=$(SLICE_FINAL_SPEF) REPORT=$(MEASURE_DIR)/tree_timing.slice.rpt)

base-layer-slice: hold-budget-slice leakage-split-slice clock-tree-slice

# Each script of the base-layer targets must refuse a bad input: a buffer
# table whose rows miss its total, a missing database, an empty DEF, a
# placed layout with no clock tree and an empty parasitics file.
BASE_LAYER_TEST := $(MEASURE_DIR)/test

test-base-layer-slice: CHECKS_TEST := $(BASE_LAYER_TEST)
test-base-layer-slice:
	rm -rf $(BASE_LAYER_TEST)
	mkdir -p $(BASE_LAYER_TEST)
	printf '%s\n' 'Hold buffers by endpoint group, slice, none' '' 'input ports  10  5  10  0  0' 'total  12' \
	  > $(BASE_LAYER_TEST)/short_total.rpt
	: > $(BASE_LAYER_TEST)/empty.def
	: > $(BASE_LAYER_TEST)/empty.spef
	@$(call expect_failure,hold_groups,do not add up,\
	  $(PYTHON) flow/hold_groups.py --stage cts $(BASE_LAYER_TEST)/short_total.rpt \
	    --stage final $(BASE_LAYER_TEST)/short_total.rpt)
	@$(call expect_failure,leakage_split,missing or empty input,\
	  $(call pnr_run,flow/leakage_split.tcl,$(BASE_LAYER_TEST),$(BASE_LAYER_TEST)/leakage_split.pnr.log,\
	    CORNER=$(LEAKAGE_CORNER) DB=$(BASE_LAYER_TEST)/none.$(PNR_DB) REPORT=$(BASE_LAYER_TEST)/leakage_split.rpt))
	@$(call expect_failure,vt_stages,no components,\
	  $(PYTHON) flow/vt_stages.py --stage place $(BASE_LAYER_TEST)/empty.def --stage final $(SLICE_DIR)/final.def)
	@$(call expect_failure,clock_leaves,no clock tree,\
	  $(call pnr_run,flow/clock_leaves.tcl,$(BASE_LAYER_TEST),$(BASE_LAYER_TEST)/clock_leaves.pnr.log,\
	    PART=tree DB=$(SLICE_DIR)/place.$(PNR_DB) REPORT=$(BASE_LAYER_TEST)/clock_leaves.rpt))
	@$(call expect_failure,tree_timing,missing or empty input,\
	  $(call pnr_run,flow/tree_timing.tcl,$(BASE_LAYER_TEST),$(BASE_LAYER_TEST)/tree_timing.pnr.log,\
	    DB=$(SLICE_FINAL_DB) SPEF=$(BASE_LAYER_TEST)/empty.spef REPORT=$(BASE_LAYER_TEST)/tree_timing.rpt))

.PHONY: hold-budget-slice leakage-split-slice clock-tree-slice base-layer-slice test-base-layer-slice
