# Block layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/build/macros/macros.mk
LANE_VIEWS := $(PROJECT_DIR)/build/icf_lane/views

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
export ADDITIONAL_GDS = $(MACRO_GDS) $(PROJECT_DIR)/build/icf_lane/final.gds
export ADDITIONAL_SLOW_LIBS = $(MACRO_SLOW) $(LANE_VIEWS)/icf_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(MACRO_FAST) $(LANE_VIEWS)/icf_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(MACRO_TYP) $(LANE_VIEWS)/icf_lane_typ.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# Cells that repair must not use
# sg13g2_buf_1 is left out too. Repair put it on long wires across the
# strips, whose routed load then passed its 300 fF limit.
export DONT_USE_CELLS = sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 \
    sg13g2_buf_1

# Floorplan
export TOP_LANE_CHANNEL = 39.84
export TOP_DIE_MARGIN = 9.6
# The south strip takes 54% of the height left beside the lanes, whose
# width the lane's outline sets for strips of 460 um together. With 0.67
# the north strip of the two-unit block was 140 um, the placer moved 7,000
# router cells south, and the lane channels overflowed.
export TOP_SOUTH_SHARE = 0.54
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/outline.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Macros and the capture pipe
# The first capture register is placed within 200 um of the west edge and
# the second within 200 um of the east edge, as the floorplan has them.
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/macros.tcl
export TOP_CAPTURE_REACH = 200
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
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/sram_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.55
export SRAM_PIN_KEEPOUT = $(TOP_PIN_KEEPOUT)
export TNS_END_PERCENT = 100
# Hold repair keeps 0.1 ns in hand, and 0.15 ns on the port paths, whose
# budgets count from the mean clock arrival. Flat timing takes that mean
# over the lanes' registers too, 0.05 ns earlier than the top's alone, and
# with 0.1 ns it missed hold at eq0_data by 0.02 ns. The functional SDC
# gives the ports the extra 0.05 ns in layout only, so that the scan paths,
# which had most of the top's hold cells, keep 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1

# Clock tree
# The lanes' views carry their own insertion delay, which the tree builder
# balances the top's registers against.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
# Repair keeps the buffers at the ports, which setup repair once took off
# eq0_data inputs.
export SKIP_BUFFER_REMOVAL = 1
# Setup repair keeps 0.1 ns in hand, because sign-off's own extraction
# read the top 0.07 ns slower at the slow corner than the flow did with
# the same corner model.
export SETUP_SLACK_MARGIN = 0.1
export BUDGET_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# The placement estimate priced the trunk down the middle channel to the
# south strip 0.3 ns slower than it routes, so a tree balanced on it had
# the south strip's registers early once routed, by up to 0.35 ns. The
# tree is built on wires estimated from the extraction rules instead.
export TREE_ON_EXTRACTION = 1
export PRE_CTS_TCL = $(TREE_WIRES_TCL)

# Routing
# Repair keeps a fifth of each capacitance limit in hand, because the long
# wires across the strips come out longer than their global routes.
export CAP_MARGIN = 20
# Slews are held to 0.63 ns, a quarter of the library's 2.5 ns, because
# weak gates on the long nets of the router and the statistics unit reached
# 1 to 1.5 ns and cost up to 0.8 ns of setup at sign-off's slow corner.
export SLEW_MARGIN = 75
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/mawenzi_icf/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_corners.tcl
