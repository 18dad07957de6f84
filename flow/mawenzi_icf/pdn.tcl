# Block power grid

# Supply nets of cells, SRAM and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Chip strap offset
# A TopMetal2 strap across a lane's north or south edge overlaps the ends of
# the lane's TopMetal1 straps with no room for a via. The straps start at
# 10 um and move up in steps of 1 um until none lies across a lane edge.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set chip_pitch $::env(TOP_CHIP_STRAP_PITCH)
set chip_half_width [expr {$::env(TOP_CHIP_STRAP_WIDTH) / 2.0}]
set chip_pair_step [expr {$::env(TOP_CHIP_STRAP_WIDTH) + $::env(TOP_CHIP_STRAP_SPACING)}]
set lane_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "icf_lane"} {
        set box [$inst getBBox]
        lappend lane_edges [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
    }
}
if {[llength $lane_edges] == 0} {
    error "pdn: no lane is placed"
}
for {set chip_offset 10.0} {$chip_offset < 10.0 + $chip_pitch} {set chip_offset [expr {$chip_offset + 1.0}]} {
    set crossed 0
    foreach edge $lane_edges {
        set phase [expr {fmod($edge - $core_bottom - $chip_offset, $chip_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $chip_pitch}]
        }
        foreach center [list 0.0 $chip_pair_step $chip_pitch] {
            if {abs($phase - $center) <= $chip_half_width} {
                set crossed 1
            }
        }
    }
    if {!$crossed} {
        break
    }
}
if {$crossed} {
    error "pdn: every TopMetal2 offset puts a strap across a lane edge"
}
puts [format "pdn: TopMetal2 straps at offset %.1f um, clear of %d lane edges" $chip_offset [llength $lane_edges]]

# Cell rails, TopMetal1 straps in the strips, chip supply on TopMetal2
# TopMetal2 straps stay under 5 um wide, so that TM2.bR never asks for 5 um
# between them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_SPACING) \
    -pitch $::env(TOP_STRAP_PITCH) -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_CHIP_STRAP_WIDTH) -spacing $::env(TOP_CHIP_STRAP_SPACING) \
    -pitch $::env(TOP_CHIP_STRAP_PITCH) -offset $chip_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes bring their own grid up to TopMetal1: vias alone join it
define_pdn_grid -macro -name lane -cells icf_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across its Metal4 supply pins, up to TopMetal1
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width $::env(TOP_SRAM_STRAP_WIDTH) \
    -pitch $::env(TOP_SRAM_STRAP_PITCH) -offset $::env(TOP_SRAM_STRAP_OFFSET)
add_pdn_stripe -grid sram -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_SPACING) \
    -pitch $::env(TOP_STRAP_PITCH) -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
