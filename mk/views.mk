# ============================================================================
# HAND-OFF VIEWS
# ============================================================================

# Each level's views from its recovered database, one folder a level: GDS,
# abstract, Liberty at SS, TT and FF (one corner per session, without drivers),
# netlist, the one extraction under each corner's name, the constraints of each
# mode as sign-off reads them, and the Vt-mix report of the whole block.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
TOP_LEAK_VIEWS := $(foreach corner,slow typ fast,$(TOP_LEAK_RESULTS)/txdfe_top_$(corner).lib)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(LEAK_RESULTS)/txdfe_tile_$(mode).sdc $(TOP_LEAK_RESULTS)/txdfe_top_$(mode).sdc)

$(TOP_RESULTS)/txdfe_top_%.lib: $(TOP_RESULTS)/6_final.odb flow/scripts/abstract.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$* \
		ABSTRACT_SOURCE=6_final ABSTRACT_CORNER=$*

$(LEAK_RESULTS)/txdfe_tile_%.sdc: $(LEAK_RESULTS)/7_leakage.done flow/scripts/mode_sdc.tcl
	$(LEAK_TILE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$* MODE_SDC_MODE=$*

$(TOP_LEAK_RESULTS)/txdfe_top_%.sdc: $(TOP_LEAK_RESULTS)/7_leakage.done flow/scripts/mode_sdc.tcl
	$(LEAK_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$* MODE_SDC_MODE=$*

# view_copy LEVEL RESULTS
view_copy = mkdir -p $(VIEWS)/$(1) && \
	cp $(2)/6_final.gds $(VIEWS)/$(1)/$(1).gds && \
	cp $(2)/$(1).lef $(VIEWS)/$(1)/ && \
	for corner in slow typ fast; do cp $(2)/$(1)_$$corner.lib $(VIEWS)/$(1)/ || exit 1; done && \
	cp $(2)/6_final.v $(VIEWS)/$(1)/$(1).v && \
	for corner in SS TT FF; do cp $(2)/6_final.spef $(VIEWS)/$(1)/$(1)_$$corner.spef || exit 1; done && \
	for mode in $(VIEW_MODES); do cp $(2)/$(1)_$$mode.sdc $(VIEWS)/$(1)/ || exit 1; done

# views-collect writes the views of recovered databases that already exist.
.PHONY: views views-collect
views: top-leakage
	$(MAKE) --no-print-directory views-collect

views-collect:
	$(MAKE) --no-print-directory VARIANT=$(TOP_LEAK_VARIANT) TILE_RESULTS=$(LEAK_RESULTS) $(TOP_LEAK_VIEWS)
	$(MAKE) --no-print-directory $(VIEW_SDC)
	-$(MAKE) --no-print-directory vt-report
	rm -rf $(VIEWS)
	$(call view_copy,txdfe_tile,$(LEAK_RESULTS))
	$(call view_copy,txdfe_top,$(TOP_LEAK_RESULTS))
	cp $(VT_REPORT)/vt_report.txt $(VIEWS)/
	cd $(VIEWS) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	ls -l $(VIEWS)/*
