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
