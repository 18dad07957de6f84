# Block layout settings of the memory test ECO, two stage units in every lane

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../mawenzi_icf_su2/config.mk)

# Patched netlist and constraints, and the ECO'd lane's abstract, views and GDS
export VERILOG_FILES = $(PROJECT_DIR)/build/synth-top-su2-mbist/mawenzi_icf.v
export SDC_FILE = $(PROJECT_DIR)/build/eco-memory-test/src/constraints/mawenzi_icf_func.sdc
LANE_VIEWS := $(PROJECT_DIR)/build/icf_lane_su2_mbist/views
export ADDITIONAL_GDS = $(MACRO_GDS) $(PROJECT_DIR)/build/icf_lane_su2_mbist/final.gds
