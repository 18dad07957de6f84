# Block layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/build/macros/macros.mk
LANE_VIEWS := $(PROJECT_DIR)/build/flow-lane/views

export DESIGN_NAME = mawenzi_icf
export DESIGN_NICKNAME = mawenzi_icf
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/build/synth-top/mawenzi_icf.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mawenzi_icf_func.sdc
export FLOW_FREE_TEST_PINS = 1

# Corners, with the SRAM views from the kit's macro list and the lane's own
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEF) $(LANE_VIEWS)/icf_lane.lef
export ADDITIONAL_GDS = $(MACRO_GDS)
export ADDITIONAL_SLOW_LIBS = $(MACRO_SLOW) $(LANE_VIEWS)/icf_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(MACRO_FAST) $(LANE_VIEWS)/icf_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(MACRO_TYP) $(LANE_VIEWS)/icf_lane_typ.lib

# Cells that repair must not use
export DONT_USE_CELLS = sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# Floorplan
export TOP_LANE_CHANNEL = 39.84
export TOP_DIE_MARGIN = 9.6
export TOP_SOUTH_SHARE = 0.67
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/outline.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TOP_KEEPOUT = 2.0
export TOP_PIN_KEEPOUT = 10.0

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/pdn.tcl
export TOP_STRAP_WIDTH = 3.0
export TOP_STRAP_SPACING = 3.0
export TOP_STRAP_PITCH = 45.6
export TOP_CHIP_STRAP_WIDTH = 4.0
export TOP_CHIP_STRAP_SPACING = 6.0
export TOP_CHIP_STRAP_PITCH = 40.0
export TOP_SRAM_STRAP_WIDTH = 2.0
export TOP_SRAM_STRAP_PITCH = 12.0
export TOP_SRAM_STRAP_OFFSET = 6.0

# Placement
export SCAN_CHAINS = clk {16 17 18} cap_clk {19}
export SCAN_DIRECTION = clk south cap_clk east
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1
