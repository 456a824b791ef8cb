# ============================================================================
# LEAKAGE RECOVERY AND VT MIX
# ============================================================================

# The recovery starts from a closed level: its routed database in LEAK_SOURCE and
# the extraction of it in LEAK_PARASITICS, one SPEF a corner. The kit has one set
# of RC rules, and the flow's SPEF equals sign-off's apart from its header, so by
# default each corner's file links to the flow's own extraction. The result is a
# flow variant of its own, whose final report and GDS the flow writes as after an
# ECO, and whose views serve the top and the hand-off.
LEAK_VARIANT ?= leak
LEAK_SOURCE ?= $(TILE_RESULTS)
LEAK_RESULTS := $(TILE_WORK)/results/asap7/txdfe_tile/$(LEAK_VARIANT)
LEAK_PARASITICS ?= $(LEAK_RESULTS)/parasitics
LEAK_TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/txdfe_tile/config.mk WORK_HOME=$(TILE_WORK) \
	FLOW_VARIANT=$(LEAK_VARIANT) TILE_FLOORPLAN_MK=$(TILE_FLOORPLAN_MK) NUM_CORES=$(TILE_NUM_CORES)
LEAK_VIEWS := $(foreach corner,slow typ fast,$(LEAK_RESULTS)/txdfe_tile_$(corner).lib)

# leak_spef SOURCE FOLDER: each corner's name for the one extraction.
leak_spef = mkdir -p $(2) && for corner in SS TT FF; do ln -sfn $(1)/6_final.spef $(2)/$$corner.spef; done

.PHONY: tile-leakage top-leakage vt-report sta-fails-vt-report

$(LEAK_RESULTS)/7_leakage.done: $(LEAK_SOURCE)/6_final.odb flow/scripts/leakage_recovery.tcl
	$(if $(filter $(LEAK_RESULTS)/parasitics,$(LEAK_PARASITICS)),$(call leak_spef,$(LEAK_SOURCE),$(LEAK_PARASITICS)))
	@test -f $(LEAK_PARASITICS)/SS.spef || { echo "tile-leakage: no parasitics in $(LEAK_PARASITICS)"; exit 1; }
	$(LEAK_TILE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/leakage_recovery.tcl RUN_LOG_NAME_STEM=7_leakage \
		LEAK_SOURCE=$(LEAK_SOURCE) LEAK_PARASITICS=$(LEAK_PARASITICS)
	$(LEAK_TILE) do-6_report do-gds
	cp $(LEAK_SOURCE)/1_2_yosys.v $(LEAK_RESULTS)/1_2_yosys.v
	touch $@

tile-leakage: tile-final
	$(MAKE) --no-print-directory $(LEAK_RESULTS)/7_leakage.done
	$(MAKE) --no-print-directory VARIANT=$(LEAK_VARIANT) $(LEAK_VIEWS)

# The top in the same way, on the recovered tile's views, once the top is closed.
TOP_LEAK_VARIANT ?= $(LEAK_VARIANT)
TOP_LEAK_SOURCE ?= $(TOP_RESULTS)
TOP_LEAK_RESULTS := $(TOP_WORK)/results/asap7/txdfe_top/$(TOP_LEAK_VARIANT)
TOP_LEAK_PARASITICS ?= $(TOP_LEAK_RESULTS)/parasitics
LEAK_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/txdfe_top/config.mk WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(TOP_LEAK_VARIANT) TOP_FLOORPLAN_MK=$(TOP_FLOORPLAN_MK) TILE_RESULTS=$(LEAK_RESULTS)

$(TOP_LEAK_RESULTS)/7_leakage.done: $(TOP_LEAK_SOURCE)/6_final.odb $(LEAK_RESULTS)/7_leakage.done \
		flow/scripts/leakage_recovery.tcl
	$(if $(filter $(TOP_LEAK_RESULTS)/parasitics,$(TOP_LEAK_PARASITICS)),$(call leak_spef,$(TOP_LEAK_SOURCE),$(TOP_LEAK_PARASITICS)))
	@test -f $(TOP_LEAK_PARASITICS)/SS.spef || { echo "top-leakage: no parasitics in $(TOP_LEAK_PARASITICS)"; exit 1; }
	@test -f $(LEAK_RESULTS)/txdfe_tile_typ.lib || { echo "top-leakage: no recovered tile in $(LEAK_RESULTS)"; exit 1; }
	$(LEAK_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/leakage_recovery.tcl RUN_LOG_NAME_STEM=7_leakage \
		LEAK_SOURCE=$(TOP_LEAK_SOURCE) LEAK_PARASITICS=$(TOP_LEAK_PARASITICS)
	$(LEAK_TOP) do-6_report do-gds
	cp $(TOP_LEAK_SOURCE)/1_2_yosys.v $(TOP_LEAK_RESULTS)/1_2_yosys.v
	touch $@

top-leakage: top-final tile-leakage
	$(MAKE) --no-print-directory $(TOP_LEAK_RESULTS)/7_leakage.done

# VT REPORT
# Each level before and after its recovery, at TT, and the whole block as 16
# tiles and the top. A level without its recovered netlist is reported as such
# and fails the target, as does a recovered level that misses the mix or leaks
# more than before.
VT_REPORT := $(STA)/vt_report
VT_TILE_BEFORE ?= $(LEAK_SOURCE)/6_final.v
VT_TILE_AFTER ?= $(LEAK_RESULTS)/6_final.v
VT_TOP_BEFORE ?= $(TOP_RESULTS)/6_final.v
VT_TOP_AFTER ?= $(TOP_LEAK_RESULTS)/6_final.v
VT_REPORT_PY = $(PYTHON) scripts/vt_report.py

# vt_stage LEVEL STAGE NETLIST MACRO_LIBERTY TILE_REPORT: a netlist that is
# missing or fails to load leaves no figures, which the report then misses.
vt_stage = rm -rf $(VT_REPORT)/$(1)_$(2); \
	if [ -f $(3) ]; then ( $(call vt_run,$(1),$(3),$(VT_REPORT)/$(1)_$(2),$(4),$(5)) ) || true; \
	else echo "vt-report: $(1) $(2): no netlist $(3)"; fi

vt-report:
	@mkdir -p $(VT_REPORT)
	@$(call vt_stage,txdfe_tile,before,$(VT_TILE_BEFORE),,)
	@$(call vt_stage,txdfe_tile,after,$(VT_TILE_AFTER),,)
	@$(call vt_stage,txdfe_top,before,$(VT_TOP_BEFORE),$(dir $(VT_TILE_BEFORE))txdfe_tile_typ.lib,$(VT_REPORT)/txdfe_tile_before/vt_leakage.json)
	@$(call vt_stage,txdfe_top,after,$(VT_TOP_AFTER),$(dir $(VT_TILE_AFTER))txdfe_tile_typ.lib,$(VT_REPORT)/txdfe_tile_after/vt_leakage.json)
	$(VT_REPORT_PY) --report $(VT_REPORT) --tile txdfe_tile --top txdfe_top

# A recovery that ends SLVT-heavy and leaks more than it started.
sta-fails-vt-report:
	@mkdir -p $(STA_FAILS)/vt_report
	@( $(call vt_run,sta_vt_slvt_heavy,tests/cases/sta_vt_slvt_heavy_before.v,$(STA_FAILS)/vt_report/sta_vt_slvt_heavy_before,,) ) || true
	@( $(call vt_run,sta_vt_slvt_heavy,tests/cases/sta_vt_slvt_heavy.v,$(STA_FAILS)/vt_report/sta_vt_slvt_heavy_after,,) ) || true
	! $(VT_REPORT_PY) --report $(STA_FAILS)/vt_report --tile sta_vt_slvt_heavy
	grep -q "sta_vt_slvt_heavy: leakage rose" $(STA_FAILS)/vt_report/vt_report.txt
	grep -q "sta_vt_slvt_heavy: SLVT 60.0% of cells, over 28%" $(STA_FAILS)/vt_report/vt_report.txt
