# Lane macro placement and stage unit regions

source $::env(PROJECT_DIR)/flow/icf_lane/macros.tcl
source $::env(PROJECT_DIR)/flow/icf_lane_su2/regions.tcl
