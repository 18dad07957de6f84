# Lane layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/build/macros/macros.mk

export DESIGN_NAME = icf_lane
export DESIGN_NICKNAME = icf_lane
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/build/synth-lane/icf_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/icf_lane_func.sdc
export FLOW_FREE_TEST_PINS = 1

# Corners, with the SRAM views from the kit's macro list
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_GDS = $(MACRO_GDS)
export ADDITIONAL_SLOW_LIBS = $(MACRO_SLOW)
export ADDITIONAL_FAST_LIBS = $(MACRO_FAST)
export ADDITIONAL_TYP_LIBS = $(MACRO_TYP)

# Cells that repair must not use
export DONT_USE_CELLS = sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# Floorplan
export LANE_CORE_WIDTH = 1104
export LANE_UTILIZATION = 54
export LANE_DIE_MARGIN = 4.8
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/icf_lane/outline.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/icf_lane/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/icf_lane/macros.tcl
export MACRO_PLACE_HALO = 10 10
export LANE_MACRO_CHANNEL = 7.56
export LANE_KEEPOUT = 2.0
export LANE_PIN_KEEPOUT = 10.0

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/icf_lane/pdn.tcl
export LANE_STRAP_WIDTH = 3.0
export LANE_STRAP_SPACING = 3.0
export LANE_STRAP_PITCH = 45.6
export LANE_STRAP_OFFSET = 10.0
export LANE_SRAM_STRAP_WIDTH = 2.0
export LANE_SRAM_STRAP_PITCH = 12.0
export LANE_SRAM_STRAP_OFFSET = 6.0

# Placement
export SCAN_CHAINS = clk {0 1 2 3}
export SCAN_DIRECTION = clk south
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/icf_lane/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.72
export SRAM_PIN_KEEPOUT = $(LANE_PIN_KEEPOUT)
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/sram_registers.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair keeps 0.15 ns in hand, because sign-off's slow corner with
# its larger wire resistance reads about 0.2 ns below the flow's extraction.
export SETUP_SLACK_MARGIN = 0.15
export BUDGET_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/icf_lane/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
