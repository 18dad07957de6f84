# Repair after the clock tree

# Read the constraints again on the built tree, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
