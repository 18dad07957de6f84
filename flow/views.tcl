# Timing view and abstract of a routed level

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set name $::env(VIEW_NAME)

# Constraints on the built tree, so that the port budgets count from the
# registers' mean clock arrival as in the flow
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Wires as extracted from the routed level, at this corner's wire model
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(VIEW_RC)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
set spef $::env(VIEW_SPEF)
write_spef $spef.nominal
read_spef [corner_spef $spef.nominal $::env(VIEW_CORNER) $spef]
file delete $spef.nominal

# The view carries the level's own arcs and tree; the parent adds the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
puts "views: $name $::env(VIEW_CORNER) corner written"
