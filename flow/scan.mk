# ============================================================================
# scan.mk  Scan shift simulation of the stitched netlists
# ============================================================================

SCAN_DIR    = $(BUILD)/scan
SCAN_SEED  ?= 1
SCAN_SHIFT  = $(PYTHON) flow/scan_shift.py --platform $(PLATFORM_DIR)

# Netlists and chain reports of both levels. The placement scripts write the
# reports, and netlist-slice and netlist-top write the netlists. Set
# SCAN_NETLISTS empty to simulate files that exist already.
SCAN_NETLISTS      ?= netlist-slice netlist-top
SLICE_SCAN_NETLIST ?= $(SLICE_DIR)/final.v
SLICE_SCAN_CHAINS  ?= $(SLICE_DIR)/scan_chains.rpt
TOP_SCAN_NETLIST   ?= $(TOP_DIR)/final.v
TOP_SCAN_CHAINS    ?= $(TOP_DIR)/scan_chains.rpt

SLICE_SCAN_FILES = --netlist $(SLICE_SCAN_NETLIST) --chains $(SLICE_SCAN_CHAINS)
TOP_SCAN_FILES   = --netlist $(TOP_SCAN_NETLIST) --chains $(TOP_SCAN_CHAINS) --top \
                   --block-netlist $(SLICE_SCAN_NETLIST) --block-chains $(SLICE_SCAN_CHAINS)

# $(call scan_sim,FOLDER) runs the bench of FOLDER/scan.f into FOLDER/sim.log
scan_sim = $(call sim_run,$(1)/scan.f,scan_tb,$(SCAN_SEED)) > $(1)/sim.log 2>&1

# ----------------------------------------------------------------------------
# Shift through every chain
# ----------------------------------------------------------------------------
scan-slice: $(filter netlist-slice,$(SCAN_NETLISTS))
	$(SCAN_SHIFT) --out $(SCAN_DIR)/slice $(SLICE_SCAN_FILES)
	$(call scan_sim,$(SCAN_DIR)/slice); status=$$?; tail -n 3 $(SCAN_DIR)/slice/sim.log; exit $$status

scan-top: $(SCAN_NETLISTS)
	$(SCAN_SHIFT) --out $(SCAN_DIR)/top $(TOP_SCAN_FILES)
	$(call scan_sim,$(SCAN_DIR)/top); status=$$?; tail -n 3 $(SCAN_DIR)/top/sim.log; exit $$status

# ----------------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------------
# The slice netlist is damaged in one chain, once cut and once a flop short,
# and each copy must fail on that chain alone.
SCAN_TEST_CHAIN ?= 5

test-scan: $(filter netlist-slice,$(SCAN_NETLISTS))
	$(foreach fault,cut skip,\
	  $(SCAN_SHIFT) --out $(SCAN_DIR)/$(fault) $(SLICE_SCAN_FILES) --fault $(fault) --chain $(SCAN_TEST_CHAIN) && \
	  if $(call scan_sim,$(SCAN_DIR)/$(fault)); then \
	    echo "test-scan: $(fault) in chain $(SCAN_TEST_CHAIN) was not caught"; exit 1; \
	  fi && \
	  grep -qE "chain $(SCAN_TEST_CHAIN) (is broken|shifts through)" $(SCAN_DIR)/$(fault)/sim.log && \
	  grep -qx "[0-9]* passed, 1 failed" $(SCAN_DIR)/$(fault)/sim.log && \
	  echo "test-scan: $(fault) in chain $(SCAN_TEST_CHAIN) caught" &&) true

.PHONY: scan-slice scan-top test-scan
