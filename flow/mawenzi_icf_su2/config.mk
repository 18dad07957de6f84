# Block layout settings, two stage units in every lane

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../mawenzi_icf/config.mk)

# Netlist and the derivative lane's views
export VERILOG_FILES = $(PROJECT_DIR)/build/synth-top-su2/mawenzi_icf.v
LANE_VIEWS := $(PROJECT_DIR)/build/icf_lane_su2/views
export ADDITIONAL_GDS = $(MACRO_GDS) $(PROJECT_DIR)/build/icf_lane_su2/final.gds

