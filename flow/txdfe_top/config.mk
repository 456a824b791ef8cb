PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = txdfe_top
export DESIGN_NICKNAME = txdfe_top
# RTL_DIR can point at a frozen copy of rtl/ for a run of record.
RTL_DIR ?= $(PROJECT_DIR)/rtl
# The tile enters as its Liberty view. Its RTL stays out, because slang gives a
# black box whose source it has read the tile's generate variables as parameters.
export VERILOG_FILES = $(filter-out %/txdfe_tile.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(FLOW_DIR)/sdc/txdfe_top.sdc

# The flow clears SDC_FILE after synthesis, so the hooks read this name.
export TXDFE_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# MACROS
# The tile's views come from its own run, one Liberty file a corner.
TILE_RESULTS ?= $(PROJECT_DIR)/build/flow/txdfe_tile/results/asap7/txdfe_tile/base
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_RESULTS)/txdfe_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_RESULTS)/txdfe_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Two-corner timing from synthesis on
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_RESULTS)/txdfe_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_RESULTS)/txdfe_tile_fast.lib

# The typical corner serves only the top's own timing view.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_RESULTS)/txdfe_tile_typ.lib

# FLOORPLAN
# Outline, tiles and SRAMs follow from the tile's size (top_floorplan.tcl),
# written before floorplan to TOP_FLOORPLAN_MK.
-include $(TOP_FLOORPLAN_MK)
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# At 0.65 the APB, NCO and loader logic packed the middle channel over
# columns 0 to 2 to 0.7 of its rows, under the buses and both H-trees that
# cross it, and detailed routing left 12,362 violations after its first pass.
export PLACE_DENSITY = 0.35
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
# The end logic and the column stages are held in regions (top_regions.tcl),
# made before global placement and kept legal in every stage that legalises.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/top_regions_create.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/top_regions_columns.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/top_post_place.tcl
export SCAN_CHAINS = 18
export SCAN_SYNC_FIRST = sync[./]stage1
# Chains by location alone hopped between the NCO registers' 32 gated
# branches at almost every flop, and hold repair put 940 buffers on those hops
# in the middle channel, where global routing then overflowed.
export SCAN_GROUP_BY_CLOCK = 1

# CLOCK TREE
# A hand-placed trunk and two H-trees in the middle channel, one for the tile
# clock pins and one for the top's registers; the builder then makes only the
# branches. The register branches are delayed to the tile flops' mean arrival,
# which the tile's own run writes beside its views.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_clock_balance.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export TILE_CLOCK_INSERTION_PS = $(firstword $(shell cat $(TILE_RESULTS)/txdfe_tile_clock.txt 2>/dev/null))
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The flow's repair after global routing stalled on one scan hold path at
# -31.5 ps while adding buffers without end. The top's own hook repairs slew,
# capacitance and setup on global-route parasitics instead, and hold is left
# to the ECO on the routed database.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_grt_repair.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_report.tcl

# ECO
# How the ECO routes its changed nets is chosen by TOP_ECO_ROUTE in the
# Makefile (bounded: only the changed nets, with all other wiring held; whole:
# the detailed router over the whole die).
export ECO_ROUTE_ITERATIONS = 64
# Hold is repaired with margin on the routed parasitics: the session loads SS
# and FF together, and sign-off picks the port budgets' reference register at
# each corner alone. The first round uses 8 ps; the second, on the first
# round's extraction, 15 ps (TOP_ECO2_HOLD_MARGIN in the Makefile), since at 8
# one modem input stayed at -5.7 ps at FF in sign-off (eco-route-7, eco-route-8).
export ECO_HOLD_MARGIN = 8
export ECO_DELAY_CELLS = HB4xp67_ASAP7_75t_*
# Repeaters on clock nets whose far pins miss sign-off's clock-pin slew
# (top_clock_slew.tcl), at 56 ps at TT against sign-off's 60 ps
# (top_clock_slew_list.tcl).
export TOP_CLOCK_SLEW = 1
# The ECO first brings the tile clock taps within the plan's 20 ps of each
# other on the routed parasitics (top_tap_balance.tcl).
export TOP_TAP_BALANCE = 1
