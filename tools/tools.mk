# ============================================================================
# tools.mk  Tool commands of the flow
# ============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synth_run,TOP,RTL_LIST,SDC,RESULTS_DIR[,BLOCK_LIBS])
synth_run = env DESIGN=$(1) RTL_LIST=$(2) SDC_FILE=$(3) RESULTS_DIR=$(4) BLOCK_LIBS="$(strip $(5))" \
              PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
              $(SYNTH) --run-record $(4)/synth.record.json tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# $(call pnr_run,SCRIPT,RESULTS_DIR,LOG[,EXTRA_ENV])
pnr_run = env RESULTS_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=tools/pnr_hooks.tcl $(4) \
            $(PNR) -threads $(THREADS) -no_splash -exit -log $(3) $(1)

# Router commands of a metal-only change, for its scratch session
ECO_HOOKS := tools/eco_hooks.tcl

# Database suffix of the place-and-route tool's own format
PNR_DB := odb

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
# $(call sim_run,FILE_LIST,TOP,SEED)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call equiv_run,JOB_FILE)
equiv_run = $(EQUIV) --config $(1)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version

.PHONY: tool-versions
