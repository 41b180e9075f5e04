# ============================================================================
# fabric_reset_seen_handoff.mk  Hand-off of the release 1.4 top
# ============================================================================

R03_HANDOFF := $(BUILD)/handoff_r03
R03_VIEWS   := $(R03_DIR)/views
R03_LEVELS  := $(R03_DIR)/levels

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------
# As for release 1.3, one session a corner, from constraints without the
# driving cell
$(R03_VIEWS)/views.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@.new && mv $@.new $@

views-r03: r03-gds $(R03_VIEWS)/views.sdc
	$(foreach corner,$(CORNERS),\
	  $(STAGE) $(R03_VIEWS)/$(corner).stamp \
	    --in $(R03_DIR)/final.$(PNR_DB) $(R03_DIR)/final.spef $(R03_VIEWS)/views.sdc $(SLICE_LEF) $(SLICE_LIBS) \
	         flow/top/views.tcl $(TECH_FILES) \
	    --out $(R03_VIEWS)/tfm_top.$(corner).lib $(R03_VIEWS)/tfm_top.lef \
	    -- $(call pnr_run,flow/top/views.tcl,$(R03_DIR),$(R03_VIEWS)/$(corner).log,CORNER=$(corner) $(SLICE_VIEWS)) &&) true

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# The macros of handoff.mk read a level's results from $(BUILD)/LEVEL. The
# changed top is given to them as tfm_top in a folder of links, with
# $(BUILD) set to that folder for these targets alone, so that its views
# and their stamps are written beside it and release 1.3's stay untouched.
$(R03_LEVELS)/tfm_top: | $(R03_VIEWS)/views.sdc
	mkdir -p $@
	for name in final.$(PNR_DB) final.spef final.def final.v final.gds views; do \
	  ln -sfn ../../$$name $@/$$name || exit 1; \
	done

sdc-modes-r03: private BUILD := $(R03_LEVELS)
sdc-modes-r03: views-r03 $(R03_LEVELS)/tfm_top
	$(foreach mode,$(MODES),\
	  $(call mode_sdc,tfm_top,$(mode),$(SLICE_LEF) $(SLICE_LIBS),$(SLICE_VIEWS)) &&) true

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The spare check and the mask list must pass before anything is copied.
# The revision table pairs the ties by the base netlist, whose names the
# changed layout keeps.
R03_HANDOFF_TOP := $(R03_HANDOFF)/tfm_top

handoff-r03: private BUILD := $(R03_LEVELS)
handoff-r03: private HANDOFF_DIR := $(R03_HANDOFF)
handoff-r03: r03-gds views-r03 sdc-modes-r03
	$(CHECK_SPARES_R03) --change-record $(R03_RECORD)
	rm -rf $(R03_HANDOFF) && mkdir -p $(R03_HANDOFF_TOP)
	$(MASK_LIST) --changed $(R03_DIR)/final.gds \
	  --csv $(R03_HANDOFF_TOP)/tfm_top.mask_list.csv --rst $(R03_HANDOFF_TOP)/tfm_top.mask_list.rst
	$(call handoff_level,tfm_top)
	$(PYTHON) flow/spare_table.py --level top --def $(R03_DIR)/final.def --netlist $(TOP_DIR)/synth.v \
	  --change-record $(R03_RECORD) --csv $(R03_HANDOFF_TOP)/tfm_top.spares.csv \
	  --revision-csv $(R03_HANDOFF_TOP)/tfm_top.revision.csv
	{ printf '%s\n' \
	    '=====================================' \
	    'Enzara-TFM release 1.4 hand-off views' \
	    '=====================================' \
	    '' \
	    'These views of ``tfm_top`` after the metal-only change of release 1.4 were written by' \
	    '``make handoff-r03``.' \
	    '' \
	    '============  ==================' ; \
	  printf '%-12s  %s\n' \
	    Commit "$$(git describe --always --dirty=' with uncommitted changes')" \
	    Databases '``$(R03_DIR)``' \
	    Start '``$(TOP_DIR)``' \
	    Record '``$(R03_RECORD)``' \
	    Constraints '``$(CONSTRAINTS)``' ; \
	  printf '%s\n' \
	    '============  ==================' \
	    '' \
	    'The change adds STATUS[5], fabric reset seen, and sets ID to 0x54464D03. It is built from spare' \
	    'cells of host island h3 and the revision spare of bit 0 of release 1.3, wired in M1 to M4 and V1' \
	    'to V3 alone. ``SHA256SUMS`` holds the checksum of every file.' \
	    '' \
	    '1 Files' \
	    '=======' \
	    '' \
	    'The folder ``tfm_top`` holds the files below.' \
	    '' \
	    '==========================  ===================================================================' \
	    'File                        Content' \
	    '==========================  ===================================================================' \
	    '``tfm_top.gds``             layout with the eight slices merged in' \
	    '``tfm_top.lef``             abstract, written as for release 1.3' \
	    '``tfm_top.CORNER.lib``      timing view of ``func`` at SS, TT or FF, each written in a session' \
	    '                            of its own and without a driving cell' \
	    '``tfm_top.v``               routed netlist, taps and fill left out' \
	    '``tfm_top.def``             routed layout' \
	    '``tfm_top.spef``            parasitics of the routed layout, for every corner' \
	    '``tfm_top.MODE.sdc``        constraints of ``func`` or ``shift``, with the reference pins of' \
	    '                            the port delays written out' \
	    '``tfm_top.spares.csv``      every spare cell with its place and island, and in ``taken`` and' \
	    '                            ``rtl_name`` the spares that the change record lists' \
	    '``tfm_top.revision.csv``    the tie and the spare of each revision bit, and which of the two' \
	    '                            drives the bit' \
	    '``tfm_top.mask_list.csv``   every layer of the GDS against release 1.3, with its shape counts' \
	    '                            and whether it differs' \
	    '``tfm_top.mask_list.rst``   the mask list as a document' \
	    '==========================  ===================================================================' \
	    '' \
	    '2 Slice' \
	    '=======' \
	    '' \
	    'The change leaves ``tfm_slice`` as it is. Its views in the hand-off of release 1.3 stand for' \
	    'release 1.4, so this folder holds none of them.' ; \
	} > $(R03_HANDOFF)/README.rst
	cd $(R03_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

.PHONY: views-r03 sdc-modes-r03 handoff-r03
