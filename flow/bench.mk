# ============================================================================
# bench.mk  Release testbench from the locked bench and its patch
# ============================================================================
# tb/ and tests/cases/ stay the bench of release 1.3. make applies
# patches/tb.patch to copies under $(BENCH_SRC), and the sign-off's bench,
# coverage and mutants at both levels run those copies.

BENCH_PATCH := patches/tb.patch
BENCH_DIR   := $(BUILD)/bench
BENCH_SRC   := $(BENCH_DIR)/src

# patch fails on any hunk that does not apply exactly. The cases' folder
# also holds the fixtures of the project's checks, one of which names the
# withdrawn macro on purpose; they are left out of the copy, since
# check-withdrawn reads the whole build folder.
bench-src:
	$(STAGE) $(BENCH_DIR)/tb.stamp --in tb tests/cases $(BENCH_PATCH) --out $(BENCH_SRC)/tb/tfm_tb.sv \
	  -- sh -c 'rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)/tests && cp -r tb $(BENCH_SRC)/ && \
	            cp -r tests/cases $(BENCH_SRC)/tests/ && rm -rf $(BENCH_SRC)/tests/cases/checks && \
	            patch -p1 -s -F 0 -N -d $(BENCH_SRC) < $(BENCH_PATCH)'

# One run of the release bench in the simulator, for work on a single case:
# make sim-bench BENCH_TEST=host
BENCH_TEST ?= workload
BENCH_SEED ?= 1

sim-bench: bench-src
	mkdir -p $(BENCH_DIR)/run
	sed -e 's#^tb/#$(BENCH_SRC)/tb/#' -e 's#^-y tb#-y $(BENCH_SRC)/tb#' $(BENCH_SRC)/tb/tfm_tb.f > $(BENCH_DIR)/run/tfm_tb.f
	$(call sim_run,$(BENCH_DIR)/run/tfm_tb.f,tfm_tb,$(BENCH_SEED)) +test=$(BENCH_TEST) +case_root=$(BENCH_SRC)/tests/cases

.PHONY: bench-src sim-bench

# ----------------------------------------------------------------------------
# Other lane counts
# ----------------------------------------------------------------------------
# The release bench on a copy of the RTL whose package sets LANES to 2 or 3:
# make sim-bench-lanes BENCH_LANES=3 BENCH_TEST=framing. The bench requires
# the row time of 4 lanes, so workload misses it there by design of the test.
BENCH_LANES ?= 2
LANES_DIR    = $(BENCH_DIR)/lanes$(BENCH_LANES)
LANES_TESTS := workload backpressure gaps framing host reset_core reset_fabric reset_pass reset_all \
               pass tables clamps enable_edge reset_error

sim-bench-lanes: bench-src
	rm -rf $(LANES_DIR)
	mkdir -p $(LANES_DIR)
	cp -r rtl $(LANES_DIR)/
	sed -i 's/^\( *localparam int LANES *= *\)4;/\1$(BENCH_LANES);/' $(LANES_DIR)/rtl/common/tfm_pkg.sv
	grep -q 'localparam int LANES *= *$(BENCH_LANES);' $(LANES_DIR)/rtl/common/tfm_pkg.sv
	sed -e 's#^tb/#$(BENCH_SRC)/tb/#' -e 's#^-y tb#-y $(BENCH_SRC)/tb#' \
	    -e 's#^rtl/#$(LANES_DIR)/rtl/#' -e 's#^-y rtl#-y $(LANES_DIR)/rtl#' \
	    $(BENCH_SRC)/tb/tfm_tb.f > $(LANES_DIR)/tfm_tb.f
	$(call sim_run,$(LANES_DIR)/tfm_tb.f,tfm_tb,$(BENCH_SEED)) +test=$(BENCH_TEST) +case_root=$(BENCH_SRC)/tests/cases

# Every run at 2 and 3 lanes, one line each in build/bench/lanes.txt
bench-lanes: bench-src
	for lanes in 2 3; do \
	  for test in $(LANES_TESTS); do \
	    $(MAKE) --no-print-directory sim-bench-lanes BENCH_LANES=$$lanes BENCH_TEST=$$test \
	      > $(BENCH_DIR)/lanes$$lanes.$$test.log 2>&1; \
	    echo "lanes $$lanes  $$test  exit $$?  $$(grep -h 'errors$$' $(BENCH_DIR)/lanes$$lanes.$$test.log | tail -1)"; \
	  done; \
	done | tee $(BENCH_DIR)/lanes.txt

.PHONY: sim-bench-lanes bench-lanes
