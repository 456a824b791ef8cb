PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = txdfe_tile
export DESIGN_NICKNAME = txdfe_tile
# RTL_DIR can point at a frozen copy of rtl/ for a run of record. The tile's own
# sources are those of its design file, so that a change at the top leaves the
# tile's synthesis alone.
RTL_DIR ?= $(PROJECT_DIR)/rtl
TILE_SOURCES := $(shell python3 -c "import json; \
	print(' '.join(json.load(open('$(PROJECT_DIR)/designs/txdfe_tile.json'))['files']))")
export VERILOG_FILES = $(patsubst rtl/%,$(RTL_DIR)/%,$(TILE_SOURCES))
export SDC_FILE = $(FLOW_DIR)/sdc/txdfe_tile.sdc

# The flow clears SDC_FILE after synthesis, so the hooks read this name.
export TXDFE_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Two-corner timing from synthesis on
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner serves only the tile's timing view for power at the top.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
# The side comes from the synthesised area (tile_size.tcl), written before
# floorplan to TILE_FLOORPLAN_MK.
export TILE_UTILISATION = 58
-include $(TILE_FLOORPLAN_MK)
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export TILE_PIN_HOR_LAYER = M4
export TILE_PIN_VER_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_place.tcl
export SCAN_CHAINS = 2

# CLOCK TREE
# Clock buffers in SLVT, up to BUFx12f: the tile has 230 ps from its clock pin
# to its flops (the plan's clock-tree budget), and RVT buffers of the stock tree
# gave 441 ps on the first routed trial.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
