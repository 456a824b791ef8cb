FLOW_HOME ?= /opt/orfs/flow
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py
BUILD := $(CURDIR)/build/flow
NUM_CORES ?= 8
# The tile's own thread count: its routes repeat exactly only at a fixed count,
# and the signed-off tile (tile-route-3 and tile-route-4) was built on 8.
TILE_NUM_CORES ?= $(NUM_CORES)
VARIANT ?= base

# Rebuilds follow the content of the flow's inputs, not their dates (see
# flow/scripts/stage_stamps.py). Sub-makes inherit the start time of the first.
STAMPS = python3 flow/scripts/stage_stamps.py --work $(BUILD)/txdfe_tile --work $(BUILD)/txdfe_top
ifndef STAMP_SINCE
STAMP_SINCE := $(shell date +%s)
endif
export STAMP_SINCE
ifeq ($(MAKELEVEL),0)
$(shell $(STAMPS) restore --variant $(VARIANT))
endif
# Tags what this build wrote with the digest of its inputs. Each stage target
# records at its end, so that a later checkout with the same inputs takes a
# finished build folder as current instead of building it again, also when the
# build was stopped and resumed.
RECORD_STAMPS = $(STAMPS) record --variant $(VARIANT) --since $(STAMP_SINCE)

# A stage that rewrites its inputs in place (the hold sessions and each ECO
# round) saves them when it first starts and puts them back when it runs again,
# after a stop part way or a change to its scripts (flow/scripts/stage_state.py).
STAGE_STATE = python3 flow/scripts/stage_state.py begin
ECO_STATE := 6_1_fill.odb 6_1_fill.sdc 6_final.spef

# The platform's list again, plus DFFHQx4: Yosys would map every flop to it,
# and it has no scan twin. It must be given here, the platform overwrites it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The flow's own make runs one step at a time, also under make -j: some steps
# leave their SDC as a side effect that a parallel make would look for too early.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" TMPDIR=/tmp

.PHONY: all tile top ci-flow clean-flow

# Both levels to GDS, closed and recovered, and the hand-off views of each.
all: views

# Picture of a placed database: layout_picture ODB PNG
define layout_picture
	openroad -python -no_splash -exit flow/scripts/place_picture.py $(1) $(2) 1600
endef

# ============================================================================
# TILE
# ============================================================================

TILE_WORK := $(BUILD)/txdfe_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/txdfe_tile/$(VARIANT)
TILE_FLOORPLAN_MK := $(TILE_WORK)/floorplan_$(VARIANT).mk
TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/txdfe_tile/config.mk WORK_HOME=$(TILE_WORK) \
	FLOW_VARIANT=$(VARIANT) TILE_FLOORPLAN_MK=$(TILE_FLOORPLAN_MK) NUM_CORES=$(TILE_NUM_CORES)

.PHONY: tile-synth tile-size tile-floorplan tile-place tile-place-check tile-cts tile-route \
	tile-final tile-abstract tile-picture tile-final-picture

tile-synth:
	$(TILE) synth
	$(RECORD_STAMPS)

# The square side follows the synthesised area, so it is derived between
# synthesis and floorplan and read back by the tile's config. A new side
# invalidates the floorplan.
$(TILE_FLOORPLAN_MK): $(TILE_RESULTS)/1_synth.odb flow/scripts/tile_size.tcl
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_size.tcl RUN_LOG_NAME_STEM=1_9_tile_size
	$(TILE) clean_floorplan

tile-size: tile-synth
	$(MAKE) --no-print-directory $(TILE_FLOORPLAN_MK)

tile-floorplan: tile-size
	$(TILE) floorplan
	$(RECORD_STAMPS)

tile-place: tile-floorplan
	$(TILE) place
	$(RECORD_STAMPS)

tile-place-check: tile-place
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place \
		CHECK_ODB=$(TILE_RESULTS)/3_place.odb

tile-cts: tile-place
	$(TILE) cts
	$(RECORD_STAMPS)

tile-route: tile-cts
	$(TILE) route
	$(RECORD_STAMPS)

# The last violations are fixed by an ECO on the routed tile, with its routed
# parasitics, and the final views are written again from it. The flow's finish
# runs only inside this rule: its GDS merge has a phony prerequisite, so each
# call streams the GDS again, with a new checksum that no sign-off run has
# judged. The GDS is therefore streamed once per routed database.
tile-final: tile-route
	$(MAKE) --no-print-directory $(TILE_RESULTS)/7_eco.done
	$(RECORD_STAMPS)

$(TILE_RESULTS)/7_eco.done: $(TILE_RESULTS)/5_route.odb flow/scripts/eco.tcl
	$(TILE) finish
	$(STAGE_STATE) --dir $(TILE_RESULTS) --stage 7_eco --done $@ --after $(TILE_RESULTS)/5_route.odb -- $(ECO_STATE)
	$(RECORD_STAMPS)
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(TILE) do-6_report do-gds
	touch $@
	$(RECORD_STAMPS)

# The top's views of the tile, one corner per session, from the finished tile.
# CI takes them from the placed tile (TILE_ABSTRACT_SOURCE = 3_place). The slow
# session also writes the tile's mean clock insertion, which the top's tree
# matches at its own registers.
TILE_ABSTRACT_SOURCE ?= 6_final
TILE_ABSTRACT_STAGE := $(if $(filter 3_place,$(TILE_ABSTRACT_SOURCE)),tile-place,tile-final)
TILE_VIEWS := $(foreach corner,slow typ fast,$(TILE_RESULTS)/txdfe_tile_$(corner).lib)

$(TILE_RESULTS)/txdfe_tile_%.lib: $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb flow/scripts/abstract.tcl
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$* \
		ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) ABSTRACT_CORNER=$*

tile-abstract: $(TILE_ABSTRACT_STAGE)
	$(MAKE) --no-print-directory $(TILE_VIEWS)
	$(RECORD_STAMPS)

tile-picture:
	$(call layout_picture,$(TILE_RESULTS)/3_place.odb,$(TILE_WORK)/txdfe_tile_place.png)

tile-final-picture:
	$(call layout_picture,$(TILE_RESULTS)/6_final.odb,$(TILE_WORK)/txdfe_tile_final.png)

tile: tile-place-check
	$(RECORD_STAMPS)

# ============================================================================
# TOP
# ============================================================================

TOP_WORK := $(BUILD)/txdfe_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/txdfe_top/$(VARIANT)
TOP_FLOORPLAN_MK := $(TOP_WORK)/floorplan_$(VARIANT).mk
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/txdfe_top/config.mk WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(VARIANT) TOP_FLOORPLAN_MK=$(TOP_FLOORPLAN_MK) TILE_RESULTS=$(TILE_RESULTS)

.PHONY: top-synth top-size top-floorplan top-floorplan-check top-place top-place-check top-picture top-cts top-route top-final \
	top-final-picture bump-sources top-run

top-synth: tile-abstract
	$(TOP) synth
	$(RECORD_STAMPS)

# The outline, tile columns and SRAM places follow from the tile's abstract.
$(TOP_FLOORPLAN_MK): $(TOP_RESULTS)/1_synth.odb $(TILE_RESULTS)/txdfe_tile.lef flow/scripts/top_floorplan.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_floorplan.tcl RUN_LOG_NAME_STEM=1_9_top_floorplan
	$(TOP) clean_floorplan

top-size: top-synth
	$(MAKE) --no-print-directory $(TOP_FLOORPLAN_MK)

top-floorplan: top-size
	$(TOP) floorplan
	$(RECORD_STAMPS)

# The floorplan alone: macros, pins, grid and constraints, before any cell moves.
top-floorplan-check: top-floorplan
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=2_9_check_floorplan \
		CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb
	$(CHECK_FLOORPLAN) --level txdfe_top --work $(TOP_WORK) --variant $(VARIANT) --stage 2_floorplan

top-place: top-floorplan
	$(TOP) place
	$(RECORD_STAMPS)

top-place-check: top-place
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place \
		CHECK_ODB=$(TOP_RESULTS)/3_place.odb

# The flow's own targets on the top, e.g. make top-run STEPS="do-cts"
top-run:
	$(TOP) $(STEPS)

top-picture:
	$(call layout_picture,$(TOP_RESULTS)/3_place.odb,$(TOP_WORK)/txdfe_top_place.png)

top-cts: top-place
	$(TOP) cts
	$(RECORD_STAMPS)

# Hold is repaired after global routing once more, a corner at a time, so that
# the port budgets count from the register that sign-off takes at each corner.
HOLD_CORNERS := slow typ fast
HOLD_CORNER_MARGIN ?= 10

top-route: top-cts
	$(TOP) grt
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_1_hold.done
	$(TOP) route
	$(RECORD_STAMPS)

$(TOP_RESULTS)/5_1_hold.done: $(TOP_RESULTS)/5_1_grt.odb flow/scripts/top_hold_corner.tcl
	$(STAGE_STATE) --dir $(TOP_RESULTS) --stage 5_1_hold --done $@ \
		--after $(TOP_WORK)/logs/asap7/txdfe_top/$(VARIANT)/5_1_grt.log -- 5_1_grt.odb
	$(RECORD_STAMPS)
	for corner in $(HOLD_CORNERS); do \
		$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_hold_corner.tcl RUN_LOG_NAME_STEM=5_1_hold_$$corner \
			CORNERS=$$corner HOLD_CORNER_MARGIN=$(HOLD_CORNER_MARGIN) || exit 1; \
	done
	touch $@
	$(RECORD_STAMPS)

# As at the tile, the last violations are fixed by an ECO on the routed top, in
# rounds, each with its reason at its rule below. Each lists the clock pins over the slew limit at TT, repairs on
# the routed parasitics and routes the changed nets over the whole die, and
# replaces 6_1_fill.odb only when its route passes. The second round works on
# the first one's extraction: it brings late port registers back into the port
# window (top_port_window.tcl) and repairs hold with more margin, since the
# session picks the port budgets' reference register for SS and FF together
# and sign-off at each corner alone (eco-route-8: one modem input at -6.6 ps
# at FF, three DAC registers 0.15 ps outside the window).
# The flow's finish runs inside the first round's rule only, as at the tile.
top-final: top-route
	$(MAKE) --no-print-directory $(TOP_RESULTS)/7_eco_5.done
	$(RECORD_STAMPS)

# TOP_ECO_ROUTE = whole lets the detailed router move any wire (eco.tcl);
# bounded routes the changed nets in eco_route.py with all other wiring held,
# which failed its check on top-route-12 (eco-route-5).
TOP_ECO_ROUTE ?= whole
TOP_ECO2_HOLD_MARGIN ?= 15
TOP_ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/eco_route.py flow/scripts/top_clock_slew.tcl \
	flow/scripts/top_clock_slew_list.tcl flow/scripts/top_port_window.tcl \
	flow/scripts/top_tap_balance.tcl flow/scripts/top_grt_finish.tcl

$(TOP_RESULTS)/7_eco.done: $(TOP_RESULTS)/5_route.odb $(TOP_ECO_SCRIPTS)
	$(TOP) finish
	$(STAGE_STATE) --dir $(TOP_RESULTS) --stage 7_eco --done $@ --after $(TOP_RESULTS)/5_route.odb -- $(ECO_STATE)
	$(RECORD_STAMPS)
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_slew_list.tcl RUN_LOG_NAME_STEM=7_0_clock_slew \
		CORNERS=typ
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_ROUTE=$(TOP_ECO_ROUTE)
ifeq ($(TOP_ECO_ROUTE),bounded)
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.py RUN_LOG_NAME_STEM=7_eco_route \
		ECO_STAGE=route
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.py RUN_LOG_NAME_STEM=7_eco_check \
		ECO_STAGE=check
endif
	$(TOP) do-6_report do-gds
	touch $@
	$(RECORD_STAMPS)

# A later round: eco_round NAME,PREVIOUS,LIST_STEM,SETTINGS,SCRIPTS. It lists
# the clock pins over the slew limit at TT, then runs eco.tcl on the previous
# round's extraction with the previous round's router report, always over the
# whole die. SCRIPTS are those that only this round reads.
define eco_round
$$(TOP_RESULTS)/$(1).done: $$(TOP_RESULTS)/$(2).done $(5)
	$$(STAGE_STATE) --dir $$(TOP_RESULTS) --stage $(1) --done $$@ --after $$(TOP_RESULTS)/$(2).done -- $$(ECO_STATE)
	$$(RECORD_STAMPS)
	$$(TOP) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_clock_slew_list.tcl RUN_LOG_NAME_STEM=$(3) \
		CORNERS=typ
	$$(TOP) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_ROUTE=whole \
		ECO_NAME=$(1) ECO_DRC_REPORT=$(2)_drc.rpt $(4)
	$$(TOP) do-6_report do-gds
	touch $$@
	$$(RECORD_STAMPS)
endef

$(eval $(call eco_round,7_eco_2,7_eco,7_4_clock_slew,ECO_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) TOP_PORT_WINDOW=1))

# The third round bars the HB4xp67 delay cell: the second round's hold repair
# put one at a flop's output for its scan load, and its 142 ps at SS made the
# flop's functional path miss setup by 9.7 ps (eco-route-9). On the extraction
# setup repair mends that path (in eco-route-10 by three Vt swaps on it), and
# new hold buffers are buffers, not delay cells.
$(eval $(call eco_round,7_eco_3,7_eco_2,7_7_clock_slew,ECO_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) TOP_PORT_WINDOW=1 ECO_DELAY_CELLS=))

# The fourth round takes out the tap padding that the later rounds' slew
# repeaters made needless (top_tap_trim.tcl): on eco-route-10 the latest tap
# put the insertion over both levels at 591.2 ps against 590. Hold is then
# repaired as in the third round.
$(eval $(call eco_round,7_eco_4,7_eco_3,7_10_clock_slew,ECO_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) TOP_PORT_WINDOW=1 ECO_DELAY_CELLS= TOP_TAP_BALANCE=0 TOP_TAP_TRIM=1,flow/scripts/top_tap_trim.tcl))

# The fifth round repairs no timing (ECO_REPAIR = 0), though like every round it
# puts repeaters on clock pins over the slew limit at TT: it routes again, inside their pins' box, the
# nets that the fourth round's route sent far round (top_detour.tcl). On
# eco-route-11 two short nets at the mouth of the middle channel ran round the
# north row of tiles (449.8 and 436.6 um for 36.7 and 37.0 um of half-perimeter)
# and missed the slew limit at their far ends (txdfe_top-7). A repair of the
# drivers on placement estimates took them as mended (eco-route-12).
$(eval $(call eco_round,7_eco_5,7_eco_4,7_13_clock_slew,ECO_REPAIR=0 TOP_DETOUR=1,flow/scripts/top_detour.tcl))

# Shows the check stage failing on a routed ECO database with one open, one
# short and one held net rewritten. Each check must count its own fault, and
# the stage must end on FAIL, not on a check that could not run.
.PHONY: top-eco-check-fails
top-eco-check-fails:
	openroad -python -no_splash -exit tests/cases/eco_route_damage.py \
		$(TOP_RESULTS)/7_2_eco_route.odb $(TOP_RESULTS)/7_1_eco_edit.odb $(TOP_RESULTS)/7_9_eco_damaged.odb
	cp $(TOP_RESULTS)/7_2_eco_route_released.txt $(TOP_RESULTS)/7_9_eco_damaged_released.txt
	! $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.py RUN_LOG_NAME_STEM=7_eco_check_fails \
		ECO_STAGE=check ECO_ROUTED_DB=$(TOP_RESULTS)/7_9_eco_damaged.odb \
		ECO_CHECKED_DB=$(TOP_RESULTS)/7_9_eco_damaged_fill.odb ECO_FINAL_DB=$(TOP_RESULTS)/7_9_eco_damaged_final.odb
	grep -E "FAIL: 1 held nets altered, 0 unrouted, 1 open, [0-9]+ new violations \([1-9][0-9]* of a class" \
		$(TOP_WORK)/logs/asap7/txdfe_top/$(VARIANT)/7_eco_check_fails.log

top-final-picture:
	$(call layout_picture,$(TOP_RESULTS)/6_final.odb,$(TOP_WORK)/txdfe_top_final.png)

# The IR analysis's feed points, on the M9 straps under the bumps (committed).
bump-sources: top-floorplan
	openroad -python -no_splash -exit scripts/bump_sources.py $(TOP_RESULTS)/2_floorplan.odb \
		signoff/txdfe_top.power.toml

top: top-place-check
	$(RECORD_STAMPS)

# ============================================================================
# CI
# ============================================================================

# The tile through placement in its own variant, without timing-driven global
# placement and metrics reports, held to its constraints, taps, supplies and the
# floorplan and scan targets. The top is synthesised on the tile's views from that
# placement and floorplanned, and held to the same checks as far as a floorplan
# goes, and its constraints to sign-off's on the synthesised netlist.
CI_FLOW := VARIANT=ci GPL_TIMING_DRIVEN=0 SKIP_REPORT_METRICS=1 TILE_ABSTRACT_SOURCE=3_place

.PHONY: ci-flow floorplan-check floorplan-check-fails early-tile early-top

# After placement the checks run side by side, two cores each.
ci-flow:
	$(STAMPS) restore --variant ci
	$(MAKE) --no-print-directory $(CI_FLOW) tile-place
	$(MAKE) --no-print-directory $(CI_FLOW) -j 4 NUM_CORES=2 tile-place-check floorplan-check early-tile \
		early-top top-floorplan-check
	$(STAMPS) record --variant ci --since $(STAMP_SINCE)

floorplan-check:
	$(CHECK_FLOORPLAN) --level txdfe_tile --work $(TILE_WORK) --variant $(VARIANT)

# Shows the checker failing on settings that break the floorplan targets.
floorplan-check-fails:
	! $(CHECK_FLOORPLAN) --level txdfe_tile --work $(TILE_WORK) --variant $(VARIANT) \
		--settings tests/cases/bad_tile_floorplan.mk

early-tile: tile-place
	signoff run signoff/txdfe_tile.toml --early $(TILE_RESULTS)/3_place.odb -D tile=$(TILE_RESULTS) \
		-j $(NUM_CORES) --out $(BUILD)/signoff/txdfe_tile_early_$(VARIANT)

early-top: top-synth
	signoff run signoff/txdfe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
		-D tile=$(TILE_RESULTS) -D top=$(TOP_RESULTS) -j $(NUM_CORES) --out $(BUILD)/signoff/txdfe_top_early_$(VARIANT)

clean-flow:
	rm -rf $(BUILD)/txdfe_tile $(BUILD)/txdfe_top

include mk/verify.mk mk/sizing.mk mk/signoff.mk mk/scan_checks.mk mk/sta_checks.mk mk/leakage.mk mk/views.mk
