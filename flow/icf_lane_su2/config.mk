# Lane layout settings, two stage units

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../icf_lane/config.mk)

# Netlist
export VERILOG_FILES = $(PROJECT_DIR)/build/synth-lane-su2/icf_lane.v

# Macros and unit regions
# The pairs keep the release's places, and each stage unit gets a region
# between its pair and the middle of the core, at 60% of the region's
# area, so that repair and the tree still find room inside.
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/icf_lane_su2/macros.tcl
export LANE_UNIT_DENSITY = 0.6
