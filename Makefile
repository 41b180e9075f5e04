# ============================================================================
# Makefile  Enzara-TFM implementation flow
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
BUILD        := build
PLATFORM_DIR := $(BUILD)/platform/asap7
THREADS      ?= 8
PYTHON       ?= python3
OPENROAD     ?= openroad
STAGE        := $(PYTHON) flow/stage.py

include tools/tools.mk

.DEFAULT_GOAL := place-slice

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
PLATFORM_STAMP := $(BUILD)/platform/asap7.stamp

platform:
	$(STAGE) $(PLATFORM_STAMP) --in flow/platform.py $(FLOW_HOME)/platforms/asap7 \
	  --out $(PLATFORM_DIR)/config.mk \
	  -- $(PYTHON) flow/platform.py --source $(FLOW_HOME)/platforms/asap7 --target $(PLATFORM_DIR)

# Files to check; none checks every netlist and layout under $(BUILD) and
# every view of the hand-off, which is built first
WITHDRAWN_SCAN ?=

check-withdrawn: $(if $(WITHDRAWN_SCAN),,handoff)
	$(PYTHON) flow/check_withdrawn.py $(or $(WITHDRAWN_SCAN),--root $(BUILD) --handoff $(HANDOFF_DIR))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each level builds in $(BUILD)/LEVEL from an RTL list written from the
# sources below; package first, then wrappers, then the level's own units.
# A stage runs again only when the content of an input has changed.
COMMON_RTL := rtl/common/tfm_pkg.sv $(filter-out rtl/common/tfm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TECH_FILES := flow/technology.tcl tools/pnr_hooks.tcl $(PLATFORM_STAMP)

# $(call rtl_list,FILE,SOURCES)
rtl_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).new && \
           { cmp -s $(1).new $(1) || mv $(1).new $(1); } && rm -f $(1).new

# $(call picture,DEF,PNG)
picture = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(1) IMAGE_FILE=$(2) \
            $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
SLICE_DIR   := $(BUILD)/tfm_slice
SLICE_RTL   ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC   := constraints/tfm_slice.func.sdc
CORNERS     := SS FF TT

synth-slice: platform
	$(call rtl_list,$(SLICE_DIR)/rtl.f,$(SLICE_RTL))
	$(STAGE) $(SLICE_DIR)/synth.stamp \
	  --in $(SLICE_DIR)/rtl.f $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(TECH_FILES) \
	  --out $(SLICE_DIR)/synth.v \
	  -- $(call synth_run,tfm_slice,$(SLICE_DIR)/rtl.f,$(SLICE_SDC),$(SLICE_DIR))
	$(PYTHON) flow/cell_counts.py --platform $(PLATFORM_DIR) $(SLICE_DIR)/synth.v | tee $(SLICE_DIR)/synth_counts.rpt

floorplan-slice: synth-slice
	$(STAGE) $(SLICE_DIR)/floorplan.stamp \
	  --in $(SLICE_DIR)/synth.v flow/slice/floorplan.tcl flow/slice/pdn.tcl \
	       flow/scan_swap.tcl $(TECH_FILES) \
	  --out $(SLICE_DIR)/floorplan.def $(SLICE_DIR)/floorplan.$(PNR_DB) \
	  -- $(call pnr_run,flow/slice/floorplan.tcl,$(SLICE_DIR),$(SLICE_DIR)/floorplan.log)

place-slice: floorplan-slice
	$(STAGE) $(SLICE_DIR)/place.stamp \
	  --in $(SLICE_DIR)/floorplan.$(PNR_DB) $(SLICE_SDC) flow/slice/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(TECH_FILES) \
	  --out $(SLICE_DIR)/place.def $(SLICE_DIR)/place.$(PNR_DB) $(SLICE_DIR)/spares.rpt \
	  -- $(call pnr_run,flow/slice/place.tcl,$(SLICE_DIR),$(SLICE_DIR)/place.log)
	$(STAGE) $(SLICE_DIR)/place_picture.stamp \
	  --in $(SLICE_DIR)/place.def flow/picture.tcl $(TECH_FILES) \
	  --out $(SLICE_DIR)/place.png \
	  -- $(call picture,$(SLICE_DIR)/place.def,$(SLICE_DIR)/place.png)

# Timing views carry no driver of the slow library, so each corner's view
# is read with the top's own drivers.
$(SLICE_DIR)/views/views.sdc: $(SLICE_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@.new && mv $@.new $@

views-slice: gds-slice $(SLICE_DIR)/views/views.sdc
	$(foreach corner,$(CORNERS),\
	  $(STAGE) $(SLICE_DIR)/views/$(corner).stamp \
	    --in $(SLICE_DIR)/final.$(PNR_DB) $(SLICE_DIR)/final.spef $(SLICE_DIR)/views/views.sdc flow/slice/views.tcl $(TECH_FILES) \
	    --out $(SLICE_DIR)/views/tfm_slice.$(corner).lib $(SLICE_DIR)/views/tfm_slice.lef \
	    -- $(call pnr_run,flow/slice/views.tcl,$(SLICE_DIR),$(SLICE_DIR)/views/$(corner).log,CORNER=$(corner)) &&) true

check-floorplan:
	$(PYTHON) flow/check_floorplan.py --platform $(PLATFORM_DIR) --results $(SLICE_DIR)

# Clock tree, routing, timing ECO and GDS, each from the last stage's database
ROUTE_THREADS ?= 8
SLICE_ROUTE   := flow/slice/corners.tcl $(SLICE_SDC) $(TECH_FILES)

cts-slice: place-slice
	$(STAGE) $(SLICE_DIR)/cts.stamp \
	  --in $(SLICE_DIR)/place.$(PNR_DB) flow/slice/cts.tcl flow/scan_reorder.tcl $(SLICE_ROUTE) \
	  --out $(SLICE_DIR)/cts.def $(SLICE_DIR)/cts.$(PNR_DB) \
	  -- $(call pnr_run,flow/slice/cts.tcl,$(SLICE_DIR),$(SLICE_DIR)/cts.log)

route-slice: cts-slice
	$(STAGE) $(SLICE_DIR)/route.stamp \
	  --in $(SLICE_DIR)/cts.$(PNR_DB) flow/slice/route.tcl $(SLICE_ROUTE) \
	  --out $(SLICE_DIR)/route.def $(SLICE_DIR)/route.$(PNR_DB) \
	  -- $(let THREADS,$(ROUTE_THREADS),$(call pnr_run,flow/slice/route.tcl,$(SLICE_DIR),$(SLICE_DIR)/route.log))

eco-slice: route-slice
	$(STAGE) $(SLICE_DIR)/eco.stamp \
	  --in $(SLICE_DIR)/route.$(PNR_DB) flow/slice/eco.tcl flow/reroute.tcl $(SLICE_ROUTE) \
	  --out $(SLICE_DIR)/eco.def $(SLICE_DIR)/eco.$(PNR_DB) \
	  -- $(let THREADS,$(ROUTE_THREADS),$(call pnr_run,flow/slice/eco.tcl,$(SLICE_DIR),$(SLICE_DIR)/eco.log))

gds-slice: eco-slice
	$(STAGE) $(SLICE_DIR)/final.stamp \
	  --in $(SLICE_DIR)/eco.$(PNR_DB) flow/slice/final.tcl $(SLICE_SDC) $(TECH_FILES) \
	  --out $(SLICE_DIR)/final.def $(SLICE_DIR)/final.$(PNR_DB) $(SLICE_DIR)/final.v \
	        $(SLICE_DIR)/final.spef $(SLICE_DIR)/final.sdc \
	  -- $(call pnr_run,flow/slice/final.tcl,$(SLICE_DIR),$(SLICE_DIR)/final.log)
	$(STAGE) $(SLICE_DIR)/gds.stamp \
	  --in $(SLICE_DIR)/final.def flow/slice/merge_gds.py $(TECH_FILES) \
	  --out $(SLICE_DIR)/final.gds \
	  -- $(PYTHON) flow/slice/merge_gds.py --platform $(PLATFORM_DIR) \
	       --def $(SLICE_DIR)/final.def --out $(SLICE_DIR)/final.gds
	$(STAGE) $(SLICE_DIR)/final_picture.stamp \
	  --in $(SLICE_DIR)/final.def flow/picture.tcl $(TECH_FILES) \
	  --out $(SLICE_DIR)/final.png \
	  -- $(call picture,$(SLICE_DIR)/final.def,$(SLICE_DIR)/final.png)
	$(PYTHON) flow/check_flow.py --level slice --routed \
	  --report $(SLICE_DIR)/cts.rpt --report $(SLICE_DIR)/route.rpt --report $(SLICE_DIR)/eco.rpt

# Routed slice views for the top: abstract and one Liberty file a corner
SLICE_LEF   := $(SLICE_DIR)/views/tfm_slice.lef
SLICE_LIBS  := $(foreach corner,$(CORNERS),$(SLICE_DIR)/views/tfm_slice.$(corner).lib)

.PHONY: platform check-withdrawn synth-slice floorplan-slice place-slice views-slice check-floorplan
.PHONY: cts-slice route-slice eco-slice gds-slice

# ----------------------------------------------------------------------------
# Flow script tests
# ----------------------------------------------------------------------------
test-flow: platform
	$(PYTHON) flow/test_checks.py --platform $(PLATFORM_DIR)

.PHONY: test-flow

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top's targets (synth-top, floorplan-top, place-top) follow the slice's
# pattern in flow/top/top.mk, with their scripts in flow/top/ and results in
# $(BUILD)/tfm_top. They take the slice as a hardened block through
# SLICE_LEF and SLICE_LIBS (views-slice), and synth_run's fifth argument
# names the Liberty files of such blocks.
-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The top's abstract and timing views, each mode's constraints, and every
# view of both levels gathered in $(BUILD)/handoff with the bank map
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
include flow/ci.mk
include flow/scan.mk
include flow/checks.mk
include flow/measure.mk

# ----------------------------------------------------------------------------
# Final netlists and equivalence
# ----------------------------------------------------------------------------
# Each level's routed netlist is proved against the level's RTL. The top
# holds each slice as a black box.
include tools/equiv.mk

# ----------------------------------------------------------------------------
# Release testbench
# ----------------------------------------------------------------------------
include flow/bench.mk

# The final netlists of both levels, without taps and fillers, are written
# by their final stages.
netlist-slice: gds-slice

netlist-top: gds-top

equiv-slice: netlist-slice
	$(call equiv_check,tfm_slice,$(SLICE_DIR),$(SLICE_DIR)/final.v,core_clk)

equiv-top: netlist-top
	$(call equiv_check,tfm_top,$(TOP_DIR),$(TOP_DIR)/final.v,core_clk fabric_clk pass_clk,\
	  tfm_slice,$(SLICE_DIR)/rtl.f)

.PHONY: netlist-slice netlist-top equiv-slice equiv-top

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# The top starts from unknown state, takes each reset for its minimum time,
# and no control port may be unknown afterwards. XCHECK_ARGS=+skip_reset=core
# or +skip_reset=fabric leaves that reset out, and the check must then fail.
XCHECK_ARGS ?=

sim-xcheck:
	$(call sim_run,tb/xcheck_tb.f,xcheck_tb,1) $(XCHECK_ARGS)

.PHONY: sim-xcheck

# ----------------------------------------------------------------------------
# Host queue waits and STATUS latencies
# ----------------------------------------------------------------------------
# The latency bench runs the top at one core clock period (in ps) against the
# rated fabric clock and prints its figures. check-host-latency holds the
# rated clocks to the bounds of the Interface document, sections 5.1, 5.3 and 7.
# measure-host-latency runs each period of HOST_CORE_PS without the bounds.
HOST_LATENCY   := $(call sim_run,tests/latency/host_latency.f,host_latency_tb,1)
HOST_CHECK_PS  ?= 714
HOST_CORE_PS   ?= 714 1000 1250 5000
HOST_MEASURE   := $(BUILD)/measure/host_latency

check-host-latency:
	$(HOST_LATENCY) +core_ps=$(HOST_CHECK_PS) +bounds

measure-host-latency:
	mkdir -p $(HOST_MEASURE)
	$(foreach ps,$(HOST_CORE_PS),$(HOST_LATENCY) +core_ps=$(ps) > $(HOST_MEASURE)/$(ps).log 2>&1 &&) true
	grep -h '^HOST' $(foreach ps,$(HOST_CORE_PS),$(HOST_MEASURE)/$(ps).log) | tee $(HOST_MEASURE)/figures.txt

.PHONY: check-host-latency measure-host-latency

# ----------------------------------------------------------------------------
# Reset lengths and reopen times
# ----------------------------------------------------------------------------
# The reset bench holds each reset for the minimum low time of the
# Specification, section 3.2, at one core clock period (in ps) against the
# rated fabric clock, and fails if a transfer after the release meets the
# old state, a write answered OKAY is lost, or a time of the Interface
# document, section 7, is exceeded. +core_low_ps and +fabric_low_ps set
# other lengths.
RESET_TIMING  := $(call sim_run,tests/latency/reset_timing.f,reset_timing_tb,1)
RESET_CORE_PS ?= 714 1000 2500 5000 10000 50000
RESET_MEASURE := $(BUILD)/measure/reset_timing

measure-reset-timing:
	mkdir -p $(RESET_MEASURE)
	$(foreach ps,$(RESET_CORE_PS),$(RESET_TIMING) +core_ps=$(ps) > $(RESET_MEASURE)/$(ps).log 2>&1 &&) true
	grep -h '^RESET' $(foreach ps,$(RESET_CORE_PS),$(RESET_MEASURE)/$(ps).log) | tee $(RESET_MEASURE)/figures.txt

# measure-reset-lengths steps each reset's low time up to its minimum at the
# periods of RESET_SWEEP_PS, and fails if a length from the minimum up fails.
RESET_SWEEP_PS ?= 714 2000 3333 4000 5000 10000 20000 50000

measure-reset-lengths:
	mkdir -p $(RESET_MEASURE)
	$(PYTHON) tests/latency/reset_sweep.py --bench "$(RESET_TIMING)" --jobs $(THREADS) \
	  $(RESET_SWEEP_PS) > $(RESET_MEASURE)/lengths.txt; \
	  status=$$?; grep '^SWEEP' $(RESET_MEASURE)/lengths.txt; exit $$status

.PHONY: measure-reset-timing measure-reset-lengths
