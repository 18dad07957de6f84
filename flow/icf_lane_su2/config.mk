# Lane layout settings, two stage units

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../icf_lane/config.mk)

# Netlist
export VERILOG_FILES = $(PROJECT_DIR)/build/synth-lane-su2/icf_lane.v

# Macros, each stage unit between the two banks of its pass
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/icf_lane_su2/macros.tcl
export LANE_UNITS_BETWEEN_BANKS = 1
