# Electrical repair after the global route

# Hold and antenna repair at global routing add cells and loads that no
# later step holds to the capacitance and slew limits, so the design is
# repaired once more on its global routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report timing on the global routes as they go to the router
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
