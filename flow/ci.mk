# ============================================================================
# ci.mk  Continuous-integration and sign-off targets
# ============================================================================

SIGNOFF   ?= signoff
CI_OUT    := $(BUILD)/signoff
CI_LEVELS := tfm_slice tfm_top

# ----------------------------------------------------------------------------
# Sources and bench
# ----------------------------------------------------------------------------
ci-lock:
	$(SIGNOFF) lock

ci-model:
	$(PYTHON) model/test_model.py

CI_JOBS   ?= 12

ci-bench-%: bench-src
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/$*.ci

# ----------------------------------------------------------------------------
# Flow at full size, to GDS at both levels
# ----------------------------------------------------------------------------
# gds-slice and gds-top hold each stage's report to signoff/pending. The
# early sign-off reads the placed layouts for taps and constraints.
ci-flow-slice: gds-slice views-slice
	$(PYTHON) flow/check_flow.py --level slice --report $(SLICE_DIR)/place.rpt
	$(PYTHON) flow/check_flow.py --level slice_cts --report $(SLICE_DIR)/cts.rpt
	$(SIGNOFF) run signoff/tfm_slice.toml --early $(SLICE_DIR)/place.def --out $(CI_OUT)/tfm_slice.early || \
	  $(PYTHON) flow/listed.py --report $(CI_OUT)/tfm_slice.early/report.json
	$(MAKE) check-floorplan
	$(MAKE) test-spares

ci-flow-top: ci-flow-slice gds-top
	$(PYTHON) flow/check_flow.py --level top --report $(TOP_DIR)/place.rpt
	$(SIGNOFF) run signoff/tfm_top.toml --early $(TOP_DIR)/placed.def --out $(CI_OUT)/tfm_top.early || \
	  $(PYTHON) flow/listed.py --report $(CI_OUT)/tfm_top.early/report.json
	$(MAKE) check-top-floorplan
	$(MAKE) test-spares SPARES_LEVEL=top SPARES_DEF=$(TOP_DIR)/placed.def SPARES_NETLIST=$(TOP_DIR)/synth.v

# Coverage of the RTL by the bench at each level
ci-coverage-%: bench-src
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(CI_JOBS) --out $(CI_OUT)/$*.coverage

ci-checks: test-flow
	$(PYTHON) flow/listed.py --self-test
	$(MAKE) check-withdrawn
	$(MAKE) sim-xcheck
	$(MAKE) check-host-latency
	$(MAKE) test-level-checks

# Routed netlists: equivalence, scan shift and the checks across levels
ci-equiv: ci-flow-top
	$(MAKE) equiv-slice
	$(MAKE) equiv-top

ci-scan: ci-flow-top
	$(MAKE) scan-slice scan-top test-scan

# A check that fails passes here only while its miss is listed as pending
ci-levels: ci-flow-top
	$(MAKE) check-flat-timing || $(PYTHON) flow/listed.py flat_timing
	$(MAKE) check-slvt-share || $(PYTHON) flow/listed.py slvt_share
	$(MAKE) check-clocks || $(PYTHON) flow/listed.py clock_report
	$(MAKE) check-top-drop || $(PYTHON) flow/listed.py top_drop

# ----------------------------------------------------------------------------
# Whole CI
# ----------------------------------------------------------------------------
ci: ci-lock ci-model ci-bench-tfm_top ci-bench-tfm_slice ci-coverage-tfm_top ci-coverage-tfm_slice \
    ci-flow-slice ci-flow-top ci-equiv ci-scan ci-levels ci-checks
	@echo "CI: every step passed"

.PHONY: ci ci-lock ci-model ci-flow-slice ci-flow-top ci-equiv ci-scan ci-levels ci-checks

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels are rebuilt to GDS with their ECOs, the sign-off command runs
# on the slice and then on the top, and every project check follows. Each
# step runs whatever the ones before gave, and the target fails at the end
# if any step failed; build/signoff/own_checks.txt lists them.
SIGNOFF_JOBS   ?= 6
SIGNOFF_FLAGS  ?=
OWN_CHECKS     := check-floorplan check-top-floorplan check-withdrawn sim-xcheck check-host-latency \
                  scan-slice scan-top check-flat-timing check-slvt-share check-clocks check-top-drop \
                  check-ir-split
OWN_CHECKS_LOG := $(CI_OUT)/own_checks.txt

signoff: bench-src gds-slice views-slice gds-top
	mkdir -p $(CI_OUT)
	status=0; \
	for level in $(CI_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(CI_OUT)/$$level || status=1; \
	done; \
	: > $(OWN_CHECKS_LOG); \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) $$check > $(CI_OUT)/$$check.log 2>&1; then \
	    echo "PASS  $$check" >> $(OWN_CHECKS_LOG); \
	  else \
	    echo "FAIL  $$check" >> $(OWN_CHECKS_LOG); status=1; \
	  fi; \
	done; \
	cat $(OWN_CHECKS_LOG); \
	exit $$status

.PHONY: signoff
