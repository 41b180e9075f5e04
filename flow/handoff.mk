# ============================================================================
# handoff.mk  Hand-off views of both levels from their final databases
# ============================================================================

HANDOFF_DIR := $(BUILD)/handoff
TOP_VIEWS   := $(TOP_DIR)/views
TOP_LEF     := $(TOP_VIEWS)/tfm_top.lef
TOP_LIBS    := $(foreach corner,$(CORNERS),$(TOP_VIEWS)/tfm_top.$(corner).lib)
MODES       := func shift

# Folder of each level's constraints by mode. Views gathered from databases
# of an earlier commit need that commit's constraints, given here and as
# SLICE_SDC and TOP_SDC. Make remakes each level's views/views.sdc only
# from a newer file, so remove those copies first.
CONSTRAINTS ?= constraints

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------
# As for the slice, each corner's view is written in a session of its own,
# from constraints without the driving cell.
$(TOP_VIEWS)/views.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@.new && mv $@.new $@

views-top: gds-top views-slice $(TOP_VIEWS)/views.sdc
	$(foreach corner,$(CORNERS),\
	  $(STAGE) $(TOP_VIEWS)/$(corner).stamp \
	    --in $(TOP_DIR)/final.$(PNR_DB) $(TOP_DIR)/final.spef $(TOP_VIEWS)/views.sdc $(SLICE_LEF) $(SLICE_LIBS) \
	         flow/top/views.tcl $(TECH_FILES) \
	    --out $(TOP_VIEWS)/tfm_top.$(corner).lib $(TOP_LEF) \
	    -- $(call pnr_run,flow/top/views.tcl,$(TOP_DIR),$(TOP_VIEWS)/$(corner).log,CORNER=$(corner) $(SLICE_VIEWS)) &&) true

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# Read on the routed level with its clock trees, and written out with their
# reference pins, so that they stand without the helper they source.
# $(call mode_sdc,LEVEL,MODE[,INPUTS,ENV])
mode_sdc = $(STAGE) $(BUILD)/$(1)/views/$(1).$(2).stamp \
             --in $(BUILD)/$(1)/final.$(PNR_DB) $(BUILD)/$(1)/final.spef $(CONSTRAINTS)/$(1).$(2).sdc \
                  flow/mode_sdc.tcl $(TECH_FILES) $(3) \
             --out $(BUILD)/$(1)/views/$(1).$(2).sdc \
             -- $(call pnr_run,flow/mode_sdc.tcl,$(BUILD)/$(1),$(BUILD)/$(1)/views/$(1).$(2).log,\
                  LEVEL=$(1) SDC_FILE=$(CONSTRAINTS)/$(1).$(2).sdc SDC_OUT=$(BUILD)/$(1)/views/$(1).$(2).sdc $(4))

sdc-modes: views-slice views-top
	$(foreach mode,$(MODES),\
	  $(call mode_sdc,tfm_slice,$(mode)) && \
	  $(call mode_sdc,tfm_top,$(mode),$(SLICE_LEF) $(SLICE_LIBS),$(SLICE_VIEWS)) &&) true

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level's folder holds its files under the level's name. One SPEF
# serves every corner, because the extraction rules have a single process
# model.
# $(call handoff_level,LEVEL)
handoff_level = for view in gds def v spef; do \
                  cp $(BUILD)/$(1)/final.$$view $(HANDOFF_DIR)/$(1)/$(1).$$view || exit 1; \
                done && \
                cp $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1).$(corner).lib) \
                   $(foreach mode,$(MODES),$(BUILD)/$(1)/views/$(1).$(mode).sdc) $(HANDOFF_DIR)/$(1)/

# Spare cells of each level and the top's revision tie pairs, in FOLDER/LEVEL
# $(call spare_tables,FOLDER)
spare_tables = $(PYTHON) flow/spare_table.py --level slice --def $(SLICE_DIR)/final.def \
                 --csv $(1)/tfm_slice/tfm_slice.spares.csv && \
               $(PYTHON) flow/spare_table.py --level top --def $(TOP_DIR)/final.def --netlist $(TOP_DIR)/synth.v \
                 --csv $(1)/tfm_top/tfm_top.spares.csv --revision-csv $(1)/tfm_top/tfm_top.revision.csv

handoff: gds-top views-slice views-top sdc-modes
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/tfm_slice $(HANDOFF_DIR)/tfm_top
	$(call handoff_level,tfm_slice)
	$(call handoff_level,tfm_top)
	$(call spare_tables,$(HANDOFF_DIR))
	$(PYTHON) flow/bank_map.py --slice-def $(SLICE_DIR)/final.def --top-def $(TOP_DIR)/final.def \
	  --platform $(PLATFORM_DIR) --out $(HANDOFF_DIR)/bank_map.csv
	$(PYTHON) flow/pin_table.py --def $(TOP_DIR)/final.def \
	  --csv $(HANDOFF_DIR)/tfm_top/pins.csv --rst $(HANDOFF_DIR)/tfm_top/pins.rst
	$(PYTHON) flow/size_report.py --slice-def $(SLICE_DIR)/final.def --top-def $(TOP_DIR)/final.def \
	  --report $(HANDOFF_DIR)/size.rpt > /dev/null
	sed -e "s|@SOURCE@|$$(git describe --always --dirty=' with uncommitted changes')|" \
	    -e "s|@BUILD@|$(BUILD)|" -e "s|@CONSTRAINTS@|$(CONSTRAINTS)|" flow/handoff_notes.rst.in > $(HANDOFF_DIR)/README.rst
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# The hand-off's spare tables, written beside each level's final layout
spare-tables: gds-top
	$(call spare_tables,$(BUILD))

# ----------------------------------------------------------------------------
# Figures of the documents
# ----------------------------------------------------------------------------
# Instances over the die by kind, and the top's pins by edge and layer
size: gds-top
	$(PYTHON) flow/size_report.py --slice-def $(SLICE_DIR)/final.def --top-def $(TOP_DIR)/final.def \
	  --report $(BUILD)/size.rpt

pin-table: gds-top
	$(PYTHON) flow/pin_table.py --def $(TOP_DIR)/final.def

.PHONY: views-top sdc-modes handoff size pin-table spare-tables
