# Lane power grid

# Supply nets, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps, which are also the lane's supply pins
# Over the logic the rails join the TopMetal1 straps by via stacks, with no
# Metal5 straps between. Metal5 runs horizontally here, as the rails do, so
# a Metal5 strap reaches only the rail under it, every other rail still
# needs its own stack, and the grid generator could not close such a grid.
# The flow's vectorless estimate of the lane alone at the slow corner
# (209 mW), with no feed from above, reads 0.39 mV on average and 64 mV at
# worst, which is not the lane's drop. The signed-off drop is at most 0.041%
# of the supply, with the lane fed along its TopMetal1 pins as the top's
# TopMetal2 straps feed them every 40 um. Metal5, the lane's top routing
# layer, is 19% used at global routing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(LANE_STRAP_WIDTH) -spacing $::env(LANE_STRAP_SPACING) \
    -pitch $::env(LANE_STRAP_PITCH) -offset $::env(LANE_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4. Metal5 straps cross them
# and carry the supply up to the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width $::env(LANE_SRAM_STRAP_WIDTH) \
    -pitch $::env(LANE_SRAM_STRAP_PITCH) -offset $::env(LANE_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
