# ============================================================================
# eco.mk  Functional ECO of the routed top: STATUS[4] reset seen, ID 0x54464D02
# ============================================================================
# The frozen design (rtl/, tb/, tests/cases/ and the layout scripts) builds
# release 1.1 unchanged. This change lives in eco/status_reset_seen: patches
# to the RTL and the bench, applied to a copy in $(RS_DIR)/src, and a layout
# script that edits the routed top of release 1.1 ($(TOP_DIR)/final.odb).
# Its stages are named rs-*, apart from the frozen flow's eco-slice and
# eco-top.

RS_NAME   := status_reset_seen
RS_PATCH  := eco/$(RS_NAME)
RS_DIR    := $(BUILD)/$(RS_NAME)
RS_SRC    := $(RS_DIR)/src
RS_TB_SRC := tb tests/cases

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Fresh copies of the frozen sources with each patch applied, the RTL and the
# bench apart, so that a change of the bench leaves synthesis alone. patch
# fails on any hunk that does not apply exactly.
rs-rtl:
	$(STAGE) $(RS_DIR)/rtl.stamp --in rtl $(RS_PATCH)/rtl.patch --out $(RS_SRC)/rtl/top/host_fabric.sv \
	  -- sh -c 'rm -rf $(RS_SRC)/rtl && mkdir -p $(RS_SRC) && cp -r rtl $(RS_SRC)/ && \
	            patch -p1 -s -F 0 -N -d $(RS_SRC) < $(RS_PATCH)/rtl.patch'

rs-tb:
	$(STAGE) $(RS_DIR)/tb.stamp --in $(RS_TB_SRC) $(RS_PATCH)/tb.patch --out $(RS_SRC)/tb/tfm_tb.sv \
	  -- sh -c 'rm -rf $(RS_SRC)/tb $(RS_SRC)/tests && mkdir -p $(RS_SRC)/tests && cp -r tb $(RS_SRC)/ && \
	            cp -r tests/cases $(RS_SRC)/tests/ && \
	            patch -p1 -s -F 0 -N -d $(RS_SRC) < $(RS_PATCH)/tb.patch'

rs-src: rs-rtl rs-tb

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
# The same script, settings and slice view as the frozen top. Its netlist is
# the reference that the ECO's netlist is proved against.
RS_RTL := $(patsubst %,$(RS_SRC)/%,$(TOP_RTL))

rs-synth: rs-rtl platform $(TOP_BLOCKS)
	$(call rtl_list,$(RS_DIR)/rtl.f,$(RS_RTL))
	$(STAGE) $(RS_DIR)/synth.stamp \
	  --in $(RS_DIR)/rtl.f $(RS_RTL) $(TOP_SDC) $(SLICE_LIB_SS) tools/synth.tcl $(TECH_FILES) \
	  --out $(RS_DIR)/synth.v \
	  -- env KEEP_MODULES="$(TOP_UNITS)" \
	     $(call synth_run,tfm_top,$(RS_DIR)/rtl.f,$(TOP_SDC),$(RS_DIR),$(SLICE_LIB_SS))

.PHONY: rs-rtl rs-tb rs-src rs-synth

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The patch stage edits release 1.1's final top database, routes the nets it
# touched and writes patch.odb; the final stage writes the netlist,
# parasitics and constraints from it, and the GDS is merged as the top's.
RS_START := $(TOP_DIR)/final.$(PNR_DB)
RS_ROUTE := $(RS_PATCH)/eco.tcl $(RS_PATCH)/patch.tcl flow/reroute.tcl $(TOP_ROUTE)

rs-patch: gds-top
	$(STAGE) $(RS_DIR)/patch.stamp \
	  --in $(RS_START) $(TOP_DIR)/scan_chains.rpt $(RS_ROUTE) \
	  --out $(RS_DIR)/patch.def $(RS_DIR)/patch.$(PNR_DB) $(RS_DIR)/patch.rpt $(RS_DIR)/scan_chains.rpt \
	  -- $(let THREADS,$(ROUTE_THREADS),$(call pnr_run,$(RS_PATCH)/eco.tcl,$(RS_DIR),$(RS_DIR)/patch.log,\
	       START_DB=$(RS_START) $(SLICE_VIEWS)))

rs-gds: rs-patch
	$(STAGE) $(RS_DIR)/final.stamp \
	  --in $(RS_DIR)/patch.$(PNR_DB) $(RS_PATCH)/final.tcl $(TOP_ROUTE) \
	  --out $(RS_DIR)/final.def $(RS_DIR)/final.$(PNR_DB) $(RS_DIR)/final.v $(RS_DIR)/final.spef $(RS_DIR)/final.sdc \
	  -- $(call pnr_run,$(RS_PATCH)/final.tcl,$(RS_DIR),$(RS_DIR)/final.log,$(SLICE_VIEWS))
	$(STAGE) $(RS_DIR)/gds.stamp \
	  --in $(RS_DIR)/final.def $(SLICE_LEF) $(SLICE_DIR)/final.gds flow/top/merge_gds.py $(TECH_FILES) \
	  --out $(RS_DIR)/final.gds \
	  -- $(PYTHON) flow/top/merge_gds.py --platform $(PLATFORM_DIR) --def $(RS_DIR)/final.def \
	       --block-lef $(SLICE_LEF) --block-gds $(SLICE_DIR)/final.gds --out $(RS_DIR)/final.gds
	$(STAGE) $(RS_DIR)/final_picture.stamp \
	  --in $(RS_DIR)/final.def $(SLICE_LEF) flow/top/picture.tcl $(TECH_FILES) \
	  --out $(RS_DIR)/final.png \
	  -- $(call top_picture,$(RS_DIR)/final.def,$(RS_DIR)/final.png)
	$(STAGE) $(RS_DIR)/region.stamp \
	  --in $(RS_DIR)/final.def $(RS_PATCH)/region.py $(SLICE_LEF) $(PLATFORM_STAMP) \
	  --out $(RS_DIR)/region.png \
	  -- $(PYTHON) $(RS_PATCH)/region.py --def $(RS_DIR)/final.def --out $(RS_DIR)/region.png \
	       $(foreach tag,L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) --lef $(SLICE_LEF) \
	       --new 'u_host_if/rs_*' --new 'u_host_if/u_fabric.reset_seen*'

.PHONY: rs-patch rs-gds

# ----------------------------------------------------------------------------
# Checks of the changed top
# ----------------------------------------------------------------------------
# The project's own checks of the top, on the ECO's layout, netlist and
# patched RTL. The slice's views are release 1.1's.
RS_CHECKS := $(RS_DIR)/checks
RS_VIEWS  := TOP_FINAL_DEF=$(RS_DIR)/final.def TOP_FINAL_NETLIST=$(RS_DIR)/final.v \
             TOP_FINAL_SPEF=$(RS_DIR)/final.spef CHECKS_DIR=$(RS_CHECKS) \
             TOP_SIGNOFF_REPORT=$(BUILD)/signoff/tfm_top_eco/report.json

rs-scan: rs-gds
	$(MAKE) scan-top SCAN_NETLISTS= SCAN_DIR=$(RS_DIR)/scan \
	  TOP_SCAN_NETLIST=$(RS_DIR)/final.v TOP_SCAN_CHAINS=$(RS_DIR)/scan_chains.rpt

rs-xcheck: rs-src
	cd $(RS_SRC) && $(call sim_run,tb/xcheck_tb.f,xcheck_tb,1)

rs-flat-timing: rs-gds
	$(MAKE) check-flat-timing $(RS_VIEWS)

rs-slvt-share: rs-gds
	$(MAKE) check-slvt-share $(RS_VIEWS)

rs-clocks: rs-gds
	$(MAKE) check-clocks $(RS_VIEWS)

rs-top-drop: rs-gds
	$(MAKE) check-top-drop $(RS_VIEWS)

rs-ir-split: rs-top-drop
	$(MAKE) check-ir-split $(RS_VIEWS)

.PHONY: rs-scan rs-xcheck rs-flat-timing rs-slvt-share rs-clocks rs-top-drop rs-ir-split

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------
# Release 1.1 is built and signed off first (make signoff), so that the
# slice's report and views are those of the same build.
RS_OWN_CHECKS := rs-xcheck rs-scan rs-flat-timing rs-slvt-share rs-clocks rs-top-drop rs-ir-split
RS_CHECKS_LOG := $(CI_OUT)/tfm_top_eco.own_checks.txt

signoff-eco: rs-src rs-synth rs-gds
	mkdir -p $(CI_OUT)
	status=0; \
	$(SIGNOFF) run signoff/tfm_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(CI_OUT)/tfm_top_eco || status=1; \
	: > $(RS_CHECKS_LOG); \
	for check in $(RS_OWN_CHECKS); do \
	  if $(MAKE) $$check > $(CI_OUT)/tfm_top_eco.$$check.log 2>&1; then \
	    echo "PASS  $$check" >> $(RS_CHECKS_LOG); \
	  else \
	    echo "FAIL  $$check" >> $(RS_CHECKS_LOG); status=1; \
	  fi; \
	done; \
	cat $(RS_CHECKS_LOG); \
	exit $$status

.PHONY: signoff-eco

# ----------------------------------------------------------------------------
# Hand-off of the changed top
# ----------------------------------------------------------------------------
# The same views as the top's, from the ECO's database, each corner's view in
# a session of its own. The slice's files are copied unchanged.
RS_HANDOFF := $(BUILD)/handoff_eco

rs-views: rs-gds views-slice
	mkdir -p $(RS_DIR)/views
	grep -v '^set_driving_cell' $(TOP_SDC) > $(RS_DIR)/views/views.sdc
	$(foreach corner,$(CORNERS),\
	  $(STAGE) $(RS_DIR)/views/$(corner).stamp \
	    --in $(RS_DIR)/final.$(PNR_DB) $(RS_DIR)/final.spef $(RS_DIR)/views/views.sdc $(SLICE_LEF) $(SLICE_LIBS) \
	         flow/top/views.tcl $(TECH_FILES) \
	    --out $(RS_DIR)/views/tfm_top.$(corner).lib $(RS_DIR)/views/tfm_top.lef \
	    -- $(call pnr_run,flow/top/views.tcl,$(RS_DIR),$(RS_DIR)/views/$(corner).log,CORNER=$(corner) $(SLICE_VIEWS)) &&) true
	$(foreach mode,$(MODES),\
	  $(STAGE) $(RS_DIR)/views/tfm_top.$(mode).stamp \
	    --in $(RS_DIR)/final.$(PNR_DB) $(RS_DIR)/final.spef $(CONSTRAINTS)/tfm_top.$(mode).sdc flow/mode_sdc.tcl \
	         $(SLICE_LEF) $(SLICE_LIBS) $(TECH_FILES) \
	    --out $(RS_DIR)/views/tfm_top.$(mode).sdc \
	    -- $(call pnr_run,flow/mode_sdc.tcl,$(RS_DIR),$(RS_DIR)/views/tfm_top.$(mode).log,\
	         LEVEL=tfm_top SDC_FILE=$(CONSTRAINTS)/tfm_top.$(mode).sdc SDC_OUT=$(RS_DIR)/views/tfm_top.$(mode).sdc $(SLICE_VIEWS)) &&) true

handoff-eco: rs-views handoff
	rm -rf $(RS_HANDOFF) && mkdir -p $(RS_HANDOFF)/tfm_top && cp -r $(HANDOFF_DIR)/tfm_slice $(RS_HANDOFF)/
	for view in gds def v spef; do cp $(RS_DIR)/final.$$view $(RS_HANDOFF)/tfm_top/tfm_top.$$view || exit 1; done
	cp $(RS_DIR)/views/tfm_top.lef $(foreach corner,$(CORNERS),$(RS_DIR)/views/tfm_top.$(corner).lib) \
	   $(foreach mode,$(MODES),$(RS_DIR)/views/tfm_top.$(mode).sdc) $(RS_HANDOFF)/tfm_top/
	$(PYTHON) flow/bank_map.py --slice-def $(SLICE_DIR)/final.def --top-def $(RS_DIR)/final.def \
	  --platform $(PLATFORM_DIR) --out $(RS_HANDOFF)/bank_map.csv
	$(PYTHON) flow/pin_table.py --def $(RS_DIR)/final.def \
	  --csv $(RS_HANDOFF)/tfm_top/pins.csv --rst $(RS_HANDOFF)/tfm_top/pins.rst
	$(PYTHON) flow/size_report.py --slice-def $(SLICE_DIR)/final.def --top-def $(RS_DIR)/final.def \
	  --report $(RS_HANDOFF)/size.rpt > /dev/null
	sed -e "s|@SOURCE@|$$(git describe --always --dirty=' with uncommitted changes')|" \
	    -e "s|@BUILD@|$(BUILD)|" -e "s|@CONSTRAINTS@|$(CONSTRAINTS)|" \
	    -e "s|were written by \`\`make handoff\`\`|were written by \`\`make handoff-eco\`\`, the top after the STATUS ECO of release 1.2|" \
	    flow/handoff_notes.rst.in > $(RS_HANDOFF)/README.rst
	cd $(RS_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

.PHONY: rs-views handoff-eco

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The patched RTL and bench under the ECO's configuration, then the ECO on
# the frozen flow's routed top through incremental routing and GDS.
ci-eco: ci-flow-top rs-src
	$(SIGNOFF) run signoff/tfm_top_eco.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/tfm_top_eco.ci
	$(MAKE) rs-gds
	$(PYTHON) flow/check_flow.py --level top_eco --routed --report $(RS_DIR)/patch_figures.rpt

.PHONY: ci-eco
