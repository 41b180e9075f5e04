# ============================================================================
# top.mk  Top-level flow targets, included by the Makefile
# ============================================================================

TOP_DIR     := $(BUILD)/tfm_top
TOP_RTL     ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC     := constraints/tfm_top.func.sdc
TOP_SDCS    := $(TOP_SDC) constraints/tfm_top.shift.sdc

# The slice enters as a hardened block by its abstract and Liberty views.
# TOP_BLOCKS is the target that makes them.
TOP_BLOCKS   ?= views-slice
SLICE_LIB_SS ?= $(filter %.SS.lib,$(SLICE_LIBS))
SLICE_LIB_FF ?= $(filter %.FF.lib,$(SLICE_LIBS))
SLICE_LIB_TT ?= $(filter %.TT.lib,$(SLICE_LIBS))
SLICE_VIEWS  := SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SS=$(SLICE_LIB_SS) SLICE_LIB_FF=$(SLICE_LIB_FF) SLICE_LIB_TT=$(SLICE_LIB_TT)

# Units of the top that synthesis keeps as modules, so that placement finds
# every cell of a unit by its path
TOP_UNITS   := ascan_rx host_if shot_ctrl corner_turn_xbar row_reduce image_tx pass_through

# Modules that synthesis holds whole, with each constant output on a tie cell
# of its own: the revision byte of ID
TOP_WHOLE   := revision

# $(call top_picture,DEF,PNG)
top_picture = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) \
                DEF_FILE=$(1) IMAGE_FILE=$(2) $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-top: platform $(TOP_BLOCKS)
	$(call rtl_list,$(TOP_DIR)/rtl.f,$(TOP_RTL))
	$(STAGE) $(TOP_DIR)/synth.stamp \
	  --in $(TOP_DIR)/rtl.f $(TOP_RTL) $(TOP_SDC) $(SLICE_LIB_SS) tools/synth.tcl $(TECH_FILES) \
	  --out $(TOP_DIR)/synth.v \
	  -- env KEEP_MODULES="$(TOP_UNITS)" WHOLE_MODULES="$(TOP_WHOLE)" \
	     $(call synth_run,tfm_top,$(TOP_DIR)/rtl.f,$(TOP_SDC),$(TOP_DIR),$(SLICE_LIB_SS))

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------
floorplan-top: synth-top
	$(STAGE) $(TOP_DIR)/floorplan.stamp \
	  --in $(TOP_DIR)/synth.v $(SLICE_LEF) $(SLICE_LIB_SS) $(TOP_SDC) flow/top/floorplan.tcl flow/scan_swap.tcl $(TECH_FILES) \
	  --out $(TOP_DIR)/floorplan.def $(TOP_DIR)/floorplan.$(PNR_DB) \
	  -- $(call pnr_run,flow/top/floorplan.tcl,$(TOP_DIR),$(TOP_DIR)/floorplan.log,$(SLICE_VIEWS))

pdn-top: floorplan-top
	$(STAGE) $(TOP_DIR)/pdn.stamp \
	  --in $(TOP_DIR)/floorplan.$(PNR_DB) flow/top/pdn.tcl $(TECH_FILES) \
	  --out $(TOP_DIR)/pdn.def $(TOP_DIR)/pdn.$(PNR_DB) \
	  -- $(call pnr_run,flow/top/pdn.tcl,$(TOP_DIR),$(TOP_DIR)/pdn.log,$(SLICE_VIEWS))

place-top: pdn-top
	$(STAGE) $(TOP_DIR)/place.stamp \
	  --in $(TOP_DIR)/pdn.$(PNR_DB) $(TOP_DIR)/synth.v $(SLICE_LEF) $(SLICE_LIB_SS) $(TOP_SDC) flow/top/place.tcl flow/top/pins.csv flow/scan_stitch.tcl flow/top/scan_gate.tcl flow/spares.tcl $(TECH_FILES) \
	  --out $(TOP_DIR)/placed.def $(TOP_DIR)/placed.$(PNR_DB) $(TOP_DIR)/place.rpt $(TOP_DIR)/spares.rpt \
	  -- $(call pnr_run,flow/top/place.tcl,$(TOP_DIR),$(TOP_DIR)/place.log,$(SLICE_VIEWS))
	$(STAGE) $(TOP_DIR)/place_picture.stamp \
	  --in $(TOP_DIR)/placed.def $(SLICE_LEF) flow/top/picture.tcl $(TECH_FILES) \
	  --out $(TOP_DIR)/place.png \
	  -- $(call top_picture,$(TOP_DIR)/placed.def,$(TOP_DIR)/place.png)

# ----------------------------------------------------------------------------
# Clock trees, routing and GDS
# ----------------------------------------------------------------------------
TOP_ROUTE := flow/top/corners.tcl $(SLICE_LEF) $(SLICE_LIBS) $(TOP_SDC) $(TECH_FILES)

cts-top: place-top
	$(STAGE) $(TOP_DIR)/cts.stamp \
	  --in $(TOP_DIR)/placed.$(PNR_DB) flow/top/cts.tcl flow/scan_reorder.tcl $(TOP_ROUTE) \
	  --out $(TOP_DIR)/cts.def $(TOP_DIR)/cts.$(PNR_DB) $(TOP_DIR)/cts.rpt \
	  -- $(call pnr_run,flow/top/cts.tcl,$(TOP_DIR),$(TOP_DIR)/cts.log,$(SLICE_VIEWS))

route-top: cts-top
	$(STAGE) $(TOP_DIR)/route.stamp \
	  --in $(TOP_DIR)/cts.$(PNR_DB) flow/top/route.tcl $(TOP_ROUTE) \
	  --out $(TOP_DIR)/route.def $(TOP_DIR)/route.$(PNR_DB) $(TOP_DIR)/route.rpt \
	  -- $(let THREADS,$(ROUTE_THREADS),$(call pnr_run,flow/top/route.tcl,$(TOP_DIR),$(TOP_DIR)/route.log,$(SLICE_VIEWS)))

eco-top: route-top
	$(STAGE) $(TOP_DIR)/eco.stamp \
	  --in $(TOP_DIR)/route.$(PNR_DB) flow/top/eco.tcl flow/reroute.tcl $(TOP_ROUTE) \
	  --out $(TOP_DIR)/eco.def $(TOP_DIR)/eco.$(PNR_DB) $(TOP_DIR)/eco.rpt \
	  -- $(let THREADS,$(ROUTE_THREADS),$(call pnr_run,flow/top/eco.tcl,$(TOP_DIR),$(TOP_DIR)/eco.log,$(SLICE_VIEWS)))

gds-top: eco-top gds-slice
	$(STAGE) $(TOP_DIR)/final.stamp \
	  --in $(TOP_DIR)/eco.$(PNR_DB) flow/top/final.tcl $(TOP_ROUTE) \
	  --out $(TOP_DIR)/final.def $(TOP_DIR)/final.$(PNR_DB) $(TOP_DIR)/final.v \
	        $(TOP_DIR)/final.spef $(TOP_DIR)/final.sdc \
	  -- $(call pnr_run,flow/top/final.tcl,$(TOP_DIR),$(TOP_DIR)/final.log,$(SLICE_VIEWS))
	$(STAGE) $(TOP_DIR)/gds.stamp \
	  --in $(TOP_DIR)/final.def $(SLICE_LEF) $(SLICE_DIR)/final.gds flow/top/merge_gds.py $(TECH_FILES) \
	  --out $(TOP_DIR)/final.gds \
	  -- $(PYTHON) flow/top/merge_gds.py --platform $(PLATFORM_DIR) --def $(TOP_DIR)/final.def \
	       --block-lef $(SLICE_LEF) --block-gds $(SLICE_DIR)/final.gds --out $(TOP_DIR)/final.gds
	$(STAGE) $(TOP_DIR)/final_picture.stamp \
	  --in $(TOP_DIR)/final.def $(SLICE_LEF) flow/top/picture.tcl $(TECH_FILES) \
	  --out $(TOP_DIR)/final.png \
	  -- $(call top_picture,$(TOP_DIR)/final.def,$(TOP_DIR)/final.png)
	$(PYTHON) flow/check_flow.py --level top --routed \
	  --report $(TOP_DIR)/cts.rpt --report $(TOP_DIR)/route.rpt --report $(TOP_DIR)/eco.rpt

.PHONY: cts-top route-top eco-top gds-top

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-top-floorplan:
	$(PYTHON) flow/check_top_floorplan.py --results $(TOP_DIR) --slice-lef $(SLICE_LEF) \
	  --scripts flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/place.tcl

test-top-floorplan:
	$(PYTHON) flow/check_top_floorplan.py --self-test

.PHONY: synth-top floorplan-top pdn-top place-top check-top-floorplan test-top-floorplan

# ----------------------------------------------------------------------------
# Supply bumps for the sign-off's drop analysis
# ----------------------------------------------------------------------------
# The generated file is committed; this target writes it again from the
# final layout.
bump-sources: gds-top
	$(PYTHON) flow/top/bump_sources.py --def $(TOP_DIR)/final.def --out signoff/tfm_top.sources.toml

.PHONY: bump-sources

# ----------------------------------------------------------------------------
# Figures of the documents
# ----------------------------------------------------------------------------
# The routed layouts at a resolution that suits the README, written into
# doc/figures, which holds them committed.
figures: gds-top
	env RESOLUTION=0.5 $(call top_picture,$(TOP_DIR)/final.def,doc/figures/top_final.png)
	env RESOLUTION=1.6 $(call top_picture,$(TOP_DIR)/final.def,doc/figures/top_final_small.png)
	env RESOLUTION=0.2 $(call picture,$(SLICE_DIR)/final.def,doc/figures/slice_final.png)

.PHONY: figures
