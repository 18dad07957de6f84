# Block layout settings, two stage units in every lane

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../mawenzi_icf/config.mk)

# Netlist and the derivative lane's views
export VERILOG_FILES = $(PROJECT_DIR)/build/synth-top-su2/mawenzi_icf.v
LANE_VIEWS := $(PROJECT_DIR)/build/icf_lane_su2/views
export ADDITIONAL_GDS = $(MACRO_GDS) $(PROJECT_DIR)/build/icf_lane_su2/final.gds

# Clock tree
# The placement estimate priced the trunk down the middle channel to the
# south strip 0.3 ns slower than it routes, so a tree balanced on it had
# the south strip's registers 0.3 ns early once routed. The tree is built
# on wires estimated from the extraction rules instead.
export TREE_ON_EXTRACTION = 1
export PRE_CTS_TCL = $(TREE_WIRES_TCL)

# Capture pipe
# The first capture register is placed within 200 um of the west edge and
# the second within 200 um of the east edge, as the floorplan has them.
export TOP_CAPTURE_REACH = 200
