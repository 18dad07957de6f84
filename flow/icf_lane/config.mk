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
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# Cells that repair must not use
export DONT_USE_CELLS = sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# Floorplan
# The core is as wide as makes the block 2:1 with the top's channels,
# margins and strips (north and south together), and no narrower than the
# macros with a column of logic beside them. With strips of 416 um, as on
# the two-unit block, the die came out 4098 um wide, the router spilled
# into the south strip and global routing overflowed beside the
# statistics macro and in the lane channels.
export LANE_UTILIZATION = 54
export LANE_DIE_MARGIN = 4.8
export LANE_MIN_WIDTH = 805
export TOP_LANE_CHANNEL = 39.84
export TOP_DIE_MARGIN = 9.6
export TOP_STRIPS = 460
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/icf_lane/outline.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/icf_lane/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/icf_lane/macros.tcl
export MACRO_PLACE_HALO = 10 10
export LANE_PAIR_CHANNEL = 45.36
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
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/sram_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/icf_lane/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.72
export SRAM_PIN_KEEPOUT = $(LANE_PIN_KEEPOUT)
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair keeps no margin. With each corner's wires modelled, the
# flow read the lane 0.03 ns below sign-off at the slow corner.
export SETUP_SLACK_MARGIN = 0
export BUDGET_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# The read registers stand fixed at the macro pins, where repair would
# leave them at the drive that synthesis chose, whatever their wires. The
# repair after the tree sizes them in place.
export SIZE_READ_REGISTERS = 1

# Routing
# Repair keeps a fifth of each capacitance limit in hand, and repairs once
# more after the global route's timing repair. The read registers stand
# fixed at the macros' pins, so their outputs run long to the datapath, and
# such a net came out at 346 fF against the limit of 300 fF.
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/icf_lane/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_corners.tcl
