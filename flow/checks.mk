# ============================================================================
# checks.mk  Project checks over both levels, and their tests
# ============================================================================

CHECKS_DIR ?= $(BUILD)/checks

# ----------------------------------------------------------------------------
# Routed views of each level
# ----------------------------------------------------------------------------
# In a parasitics name, % stands for the corner (SS, FF, TT). A name
# without it serves every corner, as the flow's single extraction does.
SLICE_FINAL_DB      ?= $(SLICE_DIR)/final.$(PNR_DB)
SLICE_FINAL_DEF     ?= $(SLICE_DIR)/final.def
SLICE_FINAL_NETLIST ?= $(SLICE_DIR)/final.v
SLICE_FINAL_SPEF    ?= $(SLICE_DIR)/final.spef
TOP_FINAL_DEF       ?= $(TOP_DIR)/final.def
TOP_FINAL_NETLIST   ?= $(TOP_DIR)/final.v
TOP_FINAL_SPEF      ?= $(TOP_DIR)/final.spef

SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/tfm_slice/report.json
TOP_SIGNOFF_REPORT   ?= $(BUILD)/signoff/tfm_top/report.json

FLAT_MODES := func shift
FLAT_VIEWS  = TOP_NETLIST=$(TOP_FINAL_NETLIST) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
              TOP_SPEF=$(TOP_FINAL_SPEF) SLICE_SPEF=$(SLICE_FINAL_SPEF)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every mode is timed, and the target fails if any of them does.
check-flat-timing:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  $(call pnr_run,flow/flat_timing.tcl,$(CHECKS_DIR),$(CHECKS_DIR)/flat_timing.$$mode.log,\
	    MODE=$$mode $(FLAT_VIEWS)) || status=1; \
	done; \
	exit $$status

check-slvt-share:
	$(PYTHON) flow/slvt_share.py --top-def $(TOP_FINAL_DEF) --slice-def $(SLICE_FINAL_DEF) \
	  --report $(CHECKS_DIR)/slvt_share.rpt

# The sign-off's drop analysis feeds each slice at one node joined to the
# middle of its pin shapes, whatever the number of via stacks onto them, so
# the top's drop is judged by the project's own check, and the split adds
# that to the slice's own drop from its sign-off run.
TOP_DROP_REPORT ?= $(CHECKS_DIR)/top_drop.rpt

check-top-drop:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) flow/top/slice_drop.py --def $(TOP_FINAL_DEF) --slice-lef $(SLICE_LEF) \
	  --sources signoff/tfm_top.sources.toml --report $(TOP_DROP_REPORT)

check-ir-split:
	$(PYTHON) flow/ir_split.py --slice-report $(SLICE_SIGNOFF_REPORT) --top-drop $(TOP_DROP_REPORT) \
	  --report $(CHECKS_DIR)/ir_split.rpt

check-clocks:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	$(call pnr_run,flow/clock_report.tcl,$(CHECKS_DIR),$(CHECKS_DIR)/clock_report.slice.log,\
	  LEVEL=slice SLICE_DB=$(SLICE_FINAL_DB) SLICE_SPEF=$(SLICE_FINAL_SPEF)) || status=1; \
	$(call pnr_run,flow/clock_report.tcl,$(CHECKS_DIR),$(CHECKS_DIR)/clock_report.top.log,\
	  LEVEL=top $(FLAT_VIEWS)) || status=1; \
	exit $$status

check-levels: check-flat-timing check-slvt-share check-top-drop check-ir-split check-clocks

.PHONY: check-flat-timing check-slvt-share check-top-drop check-ir-split check-clocks check-levels

# Spare cells of one placed level. At the top, SPARES_NETLIST names the
# synthesized netlist, whose revision module gives the bit of each tie.
SPARES_DEF     ?= $(SLICE_DIR)/place.def
SPARES_LEVEL   ?= slice
SPARES_NETLIST ?=
CHECK_SPARES    = $(PYTHON) flow/check_spares.py --level $(SPARES_LEVEL) --platform $(PLATFORM_DIR) \
                  $(if $(SPARES_NETLIST),--netlist $(SPARES_NETLIST))

check-spares:
	$(CHECK_SPARES) --def $(SPARES_DEF)

.PHONY: check-spares

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
# Each check must refuse a bad input with exit 1 and the expected words. The
# place-and-route checks get an empty parasitics file and netlists that do
# not exist, so they fail before any design is read.
CHECKS_TEST := $(CHECKS_DIR)/test
BAD_VIEWS   := TOP_NETLIST=$(CHECKS_TEST)/none.v SLICE_NETLIST=$(CHECKS_TEST)/none.v \
               TOP_SPEF=$(CHECKS_TEST)/empty.spef SLICE_SPEF=$(CHECKS_TEST)/empty.spef

# $(call expect_failure,NAME,WORDS,COMMAND)
expect_failure = { $(3); } > $(CHECKS_TEST)/$(1).log 2>&1; \
                 status=$$?; \
                 if [ $$status -eq 1 ] && grep -q '$(2)' $(CHECKS_TEST)/$(1).log; then \
                   echo "PASS $(1) refused its bad input"; \
                 else \
                   echo "FAIL $(1) (exit $$status)"; cat $(CHECKS_TEST)/$(1).log; exit 1; \
                 fi

test-level-checks:
	rm -rf $(CHECKS_TEST)
	mkdir -p $(CHECKS_TEST)
	touch $(CHECKS_TEST)/empty.spef
	$(PYTHON) flow/slvt_share.py --self-test
	$(PYTHON) flow/ir_split.py --self-test
	$(PYTHON) flow/top/slice_drop.py --self-test
	@$(call expect_failure,flat_timing,missing or empty input,\
	  $(call pnr_run,flow/flat_timing.tcl,$(CHECKS_TEST),$(CHECKS_TEST)/flat_timing.pnr.log,MODE=func $(BAD_VIEWS)))
	@$(call expect_failure,clock_report_slice,missing or empty input,\
	  $(call pnr_run,flow/clock_report.tcl,$(CHECKS_TEST),$(CHECKS_TEST)/clock_report.pnr.log,\
	    LEVEL=slice SLICE_DB=$(CHECKS_TEST)/none.$(PNR_DB) SLICE_SPEF=$(CHECKS_TEST)/empty.spef))
	@$(call expect_failure,clock_report_top,missing or empty input,\
	  $(call pnr_run,flow/clock_report.tcl,$(CHECKS_TEST),$(CHECKS_TEST)/clock_report.pnr.log,LEVEL=top $(BAD_VIEWS)))
	@$(call expect_failure,host_latency,BOUND status0,$(HOST_LATENCY) +core_ps=1250 +bounds)
	@$(call expect_failure,reset_timing,result=MISS,\
	  $(RESET_TIMING) +core_ps=5000 +core_low_ps=26664 +fabric_low_ps=26664 +trials=32)
	@$(call expect_failure,reset_sweep,a stated minimum failed,$(PYTHON) tests/latency/reset_sweep.py --bench false 714)

.PHONY: test-level-checks

# The spare check must refuse two copies of the placed layout and then pass
# the layout itself. One copy lacks the grid island whose loss leaves the
# widest gap, the other has an input of the first grid island off its tie.
# The logs of expect_failure go with the copies.
SPARES_TEST       := $(CHECKS_DIR)/spares
SPARES_OPEN_INPUT := spare_g00_nand2a/A

test-spares: CHECKS_TEST := $(SPARES_TEST)
test-spares:
	rm -rf $(SPARES_TEST)
	mkdir -p $(SPARES_TEST)
	$(CHECK_SPARES) --def $(SPARES_DEF) --damage island --out $(SPARES_TEST)/no_island.def
	$(CHECK_SPARES) --def $(SPARES_DEF) --damage input --input $(SPARES_OPEN_INPUT) \
	  --out $(SPARES_TEST)/open_input.def
	@$(call expect_failure,spares_no_island,grid islands\|from an island,\
	  $(CHECK_SPARES) --def $(SPARES_TEST)/no_island.def)
	@$(call expect_failure,spares_open_input,input $(SPARES_OPEN_INPUT) is open,\
	  $(CHECK_SPARES) --def $(SPARES_TEST)/open_input.def)
	$(CHECK_SPARES) --def $(SPARES_DEF)

.PHONY: test-spares
