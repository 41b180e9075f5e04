# ============================================================================
# fabric_reset_seen.mk  Release 1.4 metal-only change of the top
# ============================================================================
# STATUS[5] fabric reset seen and ID 0x54464D03, made on the routed top of
# release 1.3 in M1 to M4 and V1 to V3 alone. rtl/, tb/ and tests/cases/
# stay those of release 1.3, so make signoff still builds its base layer;
# the patches in eco/fabric_reset_seen are applied to copies under
# $(R03_SRC). Stages are named r03-*. This include runs at commit 6ebe880,
# whose Makefile includes it; release 1.5 holds the change in its RTL.

R03_NAME   := fabric_reset_seen
R03_PATCH  := eco/$(R03_NAME)
R03_DIR    := $(BUILD)/$(R03_NAME)
R03_SRC    := $(R03_DIR)/src
R03_RECORD := $(R03_PATCH)/change.csv

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# patch fails on any hunk that does not apply exactly.
r03-rtl:
	$(STAGE) $(R03_DIR)/rtl.stamp --in rtl $(R03_PATCH)/rtl.patch --out $(R03_SRC)/rtl/top/host_fabric.sv \
	  -- sh -c 'rm -rf $(R03_SRC)/rtl && mkdir -p $(R03_SRC) && cp -r rtl $(R03_SRC)/ && \
	            patch -p1 -s -F 0 -N -d $(R03_SRC) < $(R03_PATCH)/rtl.patch'

# The cases' folder also holds the fixtures of the project's checks, one of
# which names the withdrawn macro on purpose. They are left out of the copy,
# since check-withdrawn reads the whole build folder.
r03-tb:
	$(STAGE) $(R03_DIR)/tb.stamp --in tb tests/cases $(R03_PATCH)/tb.patch --out $(R03_SRC)/tb/tfm_tb.sv \
	  -- sh -c 'rm -rf $(R03_SRC)/tb $(R03_SRC)/tests && mkdir -p $(R03_SRC)/tests && cp -r tb $(R03_SRC)/ && \
	            cp -r tests/cases $(R03_SRC)/tests/ && rm -rf $(R03_SRC)/tests/cases/checks && \
	            patch -p1 -s -F 0 -N -d $(R03_SRC) < $(R03_PATCH)/tb.patch'

r03-src: r03-rtl r03-tb

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
# The release settings and slice views; the netlist is the reference that
# the changed layout is proved against.
R03_RTL := $(patsubst %,$(R03_SRC)/%,$(TOP_RTL))

r03-synth: r03-rtl platform $(TOP_BLOCKS)
	$(call rtl_list,$(R03_DIR)/rtl.f,$(R03_RTL))
	$(STAGE) $(R03_DIR)/synth.stamp \
	  --in $(R03_DIR)/rtl.f $(R03_RTL) $(TOP_SDC) $(SLICE_LIB_SS) tools/synth.tcl $(TECH_FILES) \
	  --out $(R03_DIR)/synth.v \
	  -- env KEEP_MODULES="$(TOP_UNITS)" WHOLE_MODULES="$(TOP_WHOLE)" \
	     $(call synth_run,tfm_top,$(R03_DIR)/rtl.f,$(TOP_SDC),$(R03_DIR),$(SLICE_LIB_SS))

.PHONY: r03-rtl r03-tb r03-src r03-synth

# ----------------------------------------------------------------------------
# Layout in metal only
# ----------------------------------------------------------------------------
# The start is release 1.3's final top DEF after its timing ECO. The edit
# joins the spares of the record to the base nets and prunes the wiring of
# the pins they leave; a scratch session routes the new branches on M2 to
# M4 with every other wire held; the splice adds their wiring to the edited
# DEF; the final stage checks, extracts and times the whole top.
R03_START  := $(TOP_DIR)/final.def
R03_LEFS   := $(PLATFORM_STAMP) $(SLICE_LEF)
R03_LIB    := eco/lib/def_wiring.py eco/lib/held_route.tcl

r03-start: gds-top
	$(STAGE) $(R03_DIR)/start.stamp \
	  --in $(R03_START) $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds \
	       $(R03_PATCH)/start.py $(R03_PATCH)/release_1_3.sha256 \
	  --out $(R03_DIR)/start.rpt \
	  -- $(PYTHON) $(R03_PATCH)/start.py --release $(R03_PATCH)/release_1_3.sha256 --def $(R03_START) \
	       --netlist $(TOP_DIR)/final.v --spef $(TOP_DIR)/final.spef --gds $(TOP_DIR)/final.gds \
	       --out $(R03_DIR)/start.rpt

# Each round edits the start again, routes the branches in a scratch
# session and reads the router's markers. A branch whose source pin gives no
# clean way in (no access point, or an end-of-line marker beside a held
# wire) takes the next nearest pin of its net in the next round.
R03_ROUNDS := 8
R03_CHANGE  = $(PYTHON) $(R03_PATCH)/change.py

r03-route: r03-start
	$(STAGE) $(R03_DIR)/route.stamp \
	  --in $(R03_START) $(TOP_DIR)/synth.v $(R03_RECORD) $(R03_PATCH)/change.py $(R03_PATCH)/route.tcl \
	       $(R03_LIB) $(ECO_HOOKS) $(R03_LEFS) $(TECH_FILES) \
	  --out $(R03_DIR)/change.def $(R03_DIR)/change.rpt $(R03_DIR)/route.list $(R03_DIR)/rounds.rpt \
	        $(R03_DIR)/scratch_routed.def $(R03_DIR)/patched.def $(R03_DIR)/splice.rpt \
	  -- sh -c 'set -e; mkdir -p $(R03_DIR); rm -f $(R03_DIR)/avoid.txt $(R03_DIR)/rounds.rpt; status=1; \
	      for round in $$(seq $(R03_ROUNDS)); do \
	        echo "round $$round" >> $(R03_DIR)/rounds.rpt; \
	        $(R03_CHANGE) edit --start $(R03_START) --synth $(TOP_DIR)/synth.v --record $(R03_RECORD) \
	          --platform $(PLATFORM_DIR) --slice-lef $(SLICE_LEF) --avoid $(R03_DIR)/avoid.txt \
	          --out-def $(R03_DIR)/change.def --scratch-def $(R03_DIR)/scratch.def \
	          --route-list $(R03_DIR)/route.list --branches $(R03_DIR)/branches.txt --report $(R03_DIR)/change.rpt; \
	        rm -f $(R03_DIR)/scratch_routed.def $(R03_DIR)/scratch_drc.rpt; \
	        $(call pnr_run,$(R03_PATCH)/route.tcl,$(R03_DIR),$(R03_DIR)/route.log,ECO_HOOKS=$(ECO_HOOKS) $(SLICE_VIEWS)) || true; \
	        status=0; $(R03_CHANGE) classify --drc $(R03_DIR)/scratch_drc.rpt --log $(R03_DIR)/route.log \
	          --routed-def $(R03_DIR)/scratch_routed.def --branches $(R03_DIR)/branches.txt \
	          --avoid $(R03_DIR)/avoid.txt --report $(R03_DIR)/rounds.rpt || status=$$?; \
	        [ $$status -eq 1 ] || break; \
	      done; \
	      [ $$status -eq 0 ] || { echo "r03-route: branches not clean after $$round rounds" >&2; exit 1; }; \
	      $(R03_CHANGE) splice --change-def $(R03_DIR)/change.def --routed-def $(R03_DIR)/scratch_routed.def \
	        --route-list $(R03_DIR)/route.list --platform $(PLATFORM_DIR) --slice-lef $(SLICE_LEF) \
	        --out-def $(R03_DIR)/patched.def --report $(R03_DIR)/splice.rpt'

R03_TIMING := $(R03_PATCH)/slack.tcl $(TOP_ROUTE)

r03-final: r03-route
	$(STAGE) $(R03_DIR)/final.stamp \
	  --in $(R03_DIR)/patched.def $(R03_DIR)/route.list $(R03_PATCH)/final.tcl $(R03_TIMING) \
	  --out $(R03_DIR)/final.def $(R03_DIR)/final.$(PNR_DB) $(R03_DIR)/final.v $(R03_DIR)/final.spef \
	        $(R03_DIR)/final.sdc $(R03_DIR)/final.rpt $(R03_DIR)/final_drc.rpt \
	  -- $(call pnr_run,$(R03_PATCH)/final.tcl,$(R03_DIR),$(R03_DIR)/final.log,$(SLICE_VIEWS))
	$(STAGE) $(R03_DIR)/before.stamp \
	  --in $(R03_START) $(R03_DIR)/route.list $(R03_PATCH)/before.tcl $(R03_TIMING) \
	  --out $(R03_DIR)/before.rpt \
	  -- $(call pnr_run,$(R03_PATCH)/before.tcl,$(R03_DIR),$(R03_DIR)/before.log,\
	       START_DEF=$(R03_START) $(SLICE_VIEWS))

r03-gds: r03-final
	$(STAGE) $(R03_DIR)/gds.stamp \
	  --in $(R03_DIR)/final.def $(SLICE_LEF) $(SLICE_DIR)/final.gds flow/top/merge_gds.py $(TECH_FILES) \
	  --out $(R03_DIR)/final.gds \
	  -- $(PYTHON) flow/top/merge_gds.py --platform $(PLATFORM_DIR) --def $(R03_DIR)/final.def \
	       --block-lef $(SLICE_LEF) --block-gds $(SLICE_DIR)/final.gds --out $(R03_DIR)/final.gds
	$(STAGE) $(R03_DIR)/final_picture.stamp \
	  --in $(R03_DIR)/final.def $(SLICE_LEF) flow/top/picture.tcl $(TECH_FILES) \
	  --out $(R03_DIR)/final.png \
	  -- $(call top_picture,$(R03_DIR)/final.def,$(R03_DIR)/final.png)

	$(STAGE) $(R03_DIR)/region_picture.stamp \
	  --in $(R03_DIR)/final.def $(R03_DIR)/route.list $(SLICE_LEF) $(R03_PATCH)/picture.tcl $(TECH_FILES) \
	  --out $(R03_DIR)/region.png \
	  -- env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) \
	       DEF_FILE=$(R03_DIR)/final.def ROUTE_LIST=$(R03_DIR)/route.list IMAGE_FILE=$(R03_DIR)/region.png \
	       $(OPENROAD) -no_init -no_splash -exit $(R03_PATCH)/picture.tcl

.PHONY: r03-start r03-route r03-final r03-gds

# ----------------------------------------------------------------------------
# Project checks of the changed top
# ----------------------------------------------------------------------------
# The same scripts as for release 1.3's top, pointed at the changed layout.
# The slice views are those of release 1.3, and the top's scan chains are
# unchanged, because the new register is on no chain.
R03_CHECKS_DIR := $(R03_DIR)/checks
R03_CHECK_VIEWS      := TOP_FINAL_DEF=$(R03_DIR)/final.def TOP_FINAL_NETLIST=$(R03_DIR)/final.v \
                  TOP_FINAL_SPEF=$(R03_DIR)/final.spef CHECKS_DIR=$(R03_CHECKS_DIR)

r03-check-flat-timing:
	$(MAKE) check-flat-timing $(R03_CHECK_VIEWS)

r03-check-top-drop:
	$(MAKE) check-top-drop $(R03_CHECK_VIEWS) TOP_DROP_REPORT=$(R03_CHECKS_DIR)/top_drop.rpt

r03-check-clocks:
	$(MAKE) check-clocks $(R03_CHECK_VIEWS)

r03-scan-top:
	$(MAKE) scan-top SCAN_NETLISTS= TOP_SCAN_NETLIST=$(R03_DIR)/final.v SCAN_DIR=$(R03_DIR)/scan

# The four-state reset check runs on the patched RTL with the release
# bench, whose file list names the sources from the project's root.
r03-sim-xcheck: r03-src
	mkdir -p $(R03_CHECKS_DIR)
	sed -e 's#^\(-y \)\{0,1\}rtl/#\1$(R03_SRC)/rtl/#' -e 's#^tb/#$(R03_SRC)/tb/#' tb/xcheck_tb.f \
	  > $(R03_CHECKS_DIR)/xcheck_tb.f
	$(call sim_run,$(R03_CHECKS_DIR)/xcheck_tb.f,xcheck_tb,1) $(XCHECK_ARGS)

# Every cell of release 1.3 keeps its master, place and orientation, fill
# included. The check must refuse a copy with one spare moved by one site.
R03_CELLS_TEST := $(R03_CHECKS_DIR)/cells_test
R03_COMPARE     = $(PYTHON) flow/compare_cells.py --start $(R03_START)

r03-check-cells:
	$(R03_COMPARE) --final $(R03_DIR)/final.def --report $(R03_CHECKS_DIR)/cells.rpt

test-cells-r03: CHECKS_TEST := $(R03_CELLS_TEST)
test-cells-r03:
	rm -rf $(R03_CELLS_TEST) && mkdir -p $(R03_CELLS_TEST)
	sed 's/^\(    - spare_h3_and2 [^ ]* + FIXED ( \)408402 /\1408456 /' $(R03_DIR)/final.def > $(R03_CELLS_TEST)/moved.def
	@$(call expect_failure,cells_moved,spare_h3_and2,\
	  $(R03_COMPARE) --final $(R03_CELLS_TEST)/moved.def --report $(R03_CELLS_TEST)/moved.rpt)
	$(MAKE) r03-check-cells

.PHONY: r03-check-flat-timing r03-check-top-drop r03-check-clocks r03-scan-top r03-sim-xcheck \
        r03-check-cells test-cells-r03

# ----------------------------------------------------------------------------
# Spare and mask checks of the changed top
# ----------------------------------------------------------------------------
# The changed top of release 1.4 against its change record and its start,
# the routed top of release 1.3. The check must refuse a copy of the record
# without one row, naming that spare, and then pass the whole record. The
# ties keep their names of release 1.3, which the patched synthesis
# renumbers, so the bits are paired by the base netlist.
R03_SPARES_DEF  ?= $(R03_DIR)/final.def
R03_SPARES_DROP ?= spare_h3_or2
R03_SPARES_TEST := $(CHECKS_DIR)/spares_r03
CHECK_SPARES_R03 = $(PYTHON) flow/check_spares.py --level top --platform $(PLATFORM_DIR) \
                   --netlist $(TOP_DIR)/synth.v --block-lef $(SLICE_LEF) --start $(TOP_DIR)/final.def \
                   --def $(R03_SPARES_DEF)

test-spares-r03: CHECKS_TEST := $(R03_SPARES_TEST)
test-spares-r03:
	rm -rf $(R03_SPARES_TEST)
	mkdir -p $(R03_SPARES_TEST)
	grep -v '^$(R03_SPARES_DROP),' $(R03_RECORD) > $(R03_SPARES_TEST)/change.csv; \
	  dropped=$$(( $$(wc -l < $(R03_RECORD)) - $$(wc -l < $(R03_SPARES_TEST)/change.csv) )); \
	  if [ $$dropped -ne 1 ]; then echo "FAIL $(R03_RECORD) has $$dropped rows of $(R03_SPARES_DROP)"; exit 1; fi
	@$(call expect_failure,spares_r03_short_record,$(R03_SPARES_DROP) no longer looks untouched and is not in the change record,\
	  $(CHECK_SPARES_R03) --change-record $(R03_SPARES_TEST)/change.csv)
	$(CHECK_SPARES_R03) --change-record $(R03_RECORD)

.PHONY: test-spares-r03

# Layers of the changed top's GDS against those of release 1.3. Only the
# layers of the change may differ. The bad copy has one square more on M5.
MASK_LAYERS := M1 V1 M2 V2 M3 V3 M4
MASK_TEST   := $(CHECKS_DIR)/mask_list
MASK_LIST    = $(PYTHON) flow/mask_list.py --platform $(PLATFORM_DIR) --base $(TOP_DIR)/final.gds \
               --base-release 1.3 --changed-release 1.4 --layers $(MASK_LAYERS) --threads $(THREADS)

test-mask-list: CHECKS_TEST := $(MASK_TEST)
test-mask-list:
	rm -rf $(MASK_TEST)
	mkdir -p $(MASK_TEST)
	$(PYTHON) flow/mask_list.py --platform $(PLATFORM_DIR) --changed $(R03_DIR)/final.gds --add-shape M5 \
	  --out $(MASK_TEST)/extra_m5.gds
	@$(call expect_failure,mask_list_extra_m5,M5 (50/0) differs and may not change,\
	  $(MASK_LIST) --changed $(MASK_TEST)/extra_m5.gds --csv $(MASK_TEST)/extra_m5.csv --rst $(MASK_TEST)/extra_m5.rst)
	$(MASK_LIST) --changed $(R03_DIR)/final.gds --csv $(MASK_TEST)/mask_list.csv --rst $(MASK_TEST)/mask_list.rst

.PHONY: test-mask-list

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------
# The slice is release 1.3's and is not signed off again. As in make
# signoff, every step runs and the target fails at the end if any failed.
R03_OWN_CHECKS     := r03-sim-xcheck r03-scan-top r03-check-flat-timing r03-check-clocks \
                      r03-check-top-drop test-cells-r03 test-spares-r03 test-mask-list
R03_OWN_CHECKS_LOG := $(CI_OUT)/own_checks_r03.txt

signoff-r03: r03-gds r03-src r03-synth
	mkdir -p $(CI_OUT)
	status=0; \
	$(SIGNOFF) run signoff/tfm_top_r03.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(CI_OUT)/tfm_top_r03 || status=1; \
	: > $(R03_OWN_CHECKS_LOG); \
	for check in $(R03_OWN_CHECKS); do \
	  if $(MAKE) $$check > $(CI_OUT)/$$check.log 2>&1; then \
	    echo "PASS  $$check" >> $(R03_OWN_CHECKS_LOG); \
	  else \
	    echo "FAIL  $$check" >> $(R03_OWN_CHECKS_LOG); status=1; \
	  fi; \
	done; \
	cat $(R03_OWN_CHECKS_LOG); \
	exit $$status

# Setup and hold in every mode and corner, flat timing, power and wire of
# the changed top against release 1.3's, from both sign-off runs
r03-compare:
	$(PYTHON) $(R03_PATCH)/compare.py --before $(CI_OUT)/tfm_top/report.json \
	  --after $(CI_OUT)/tfm_top_r03/report.json --flat-before $(CHECKS_DIR) --flat-after $(R03_CHECKS_DIR)

.PHONY: r03-compare

# ----------------------------------------------------------------------------
# Continuous integration of the change
# ----------------------------------------------------------------------------
# The patched bench on the patched RTL, and the change made again on the
# routed top of the CI flow with the spare check reading the change record.
ci-r03: ci-flow-top
	$(MAKE) r03-src
	$(SIGNOFF) run signoff/tfm_top_r03.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/tfm_top_r03.ci
	$(MAKE) r03-route
	$(MAKE) test-spares-r03 R03_SPARES_DEF=$(R03_DIR)/patched.def

.PHONY: signoff-r03 ci-r03

# Hand-off of the changed top
include eco/fabric_reset_seen_handoff.mk
