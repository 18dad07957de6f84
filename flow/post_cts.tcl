# Repair after the clock tree

# Return to each corner's layer values where the tree was built on wires
# from the extraction rules, which know no corner
if {[env_var_equals TREE_ON_EXTRACTION 1]} {
    source $::env(LAYER_WIRES_TCL)
    source $::env(LAYER_PARASITICS_FILE)
}

# Read the constraints again on the built tree, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
# Repair never resizes a fixed cell. Where the level asks for it, the SRAM
# read registers are released for this repair, then put back where they
# stood and fixed again before the placement is legalized.
set sized [env_var_equals SIZE_READ_REGISTERS 1]
if {$sized} {
    source $::env(PROJECT_DIR)/flow/read_registers.tcl
    set read_places [release_read_registers [ord::get_db_block]]
}
repair_timing_helper
if {$sized} {
    fix_read_registers [ord::get_db_block] $read_places
}
detailed_placement
check_placement -verbose
if {$sized} {
    report_read_registers [ord::get_db_block] "after repair"
}
