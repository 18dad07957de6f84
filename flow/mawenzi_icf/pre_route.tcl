# Block preparation for global routing

set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    utl::error FLW 961 "pre-route: no sg13g2_antennanp in the libraries"
}

# Put a diode on a net at x y, to be legalized below
proc add_diode {block master net x y name} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

# Diodes at the lane edges
# The lane's abstract has no antenna values, so the checks cannot see the
# gates behind its inputs or the long wires into the top's gates that its
# outputs drive. A diode goes beside every lane input, just outside the
# lane, and beside every gate of the top that a lane output drives.
set count 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "icf_lane"} continue
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {[$iterm isInputSignal]} {
            set y [expr {[$pin_box yMin] >= [$lane_box yMax] - 1000 ? [$lane_box yMax] + 2000 : [$lane_box yMin] - 6000}]
            add_diode $block $diode $net [$pin_box xMin] $y "lane_diode_$count"
            incr count
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] || [$sink getInst] eq $lane} continue
            lassign [[$sink getInst] getLocation] x y
            add_diode $block $diode $net $x $y "lane_diode_$count"
            incr count
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 962 "pre-route: $count diodes at the lane edges"

# Global routing capacity
# The strips hold few cells for their area, so Metal2 and Metal3 keep more
# tracks than in the lane. The router's inputs cross the north strip on
# Metal3 and Metal5 from their pins above the lanes.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
