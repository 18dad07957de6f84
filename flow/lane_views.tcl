# Lane timing view and abstract for the top

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
estimate_parasitics -placement

# The view carries the lane's own arcs; the top adds the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name icf_lane_$::env(VIEW_CORNER) $::env(VIEW_DIR)/icf_lane_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/icf_lane.lef
}
puts "views: $::env(VIEW_CORNER) corner written"
