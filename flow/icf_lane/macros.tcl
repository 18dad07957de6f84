# Lane macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the lattice banks by master and instance path
proc find_bank {block unit bank} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
        if {[string match "${unit}?u_mem?u_bank_${bank}?*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 921 "macro placement: [llength $found] macros for $unit bank $bank"
    }
    return [lindex $found 0]
}

# Place one bank with its lower left corner at x y
proc place_bank {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

set height [[[find_bank $block u_su0 a] getMaster] getHeight]
set middle [expr {$core_bottom + (($core_top - $core_bottom) / 2 / $row_height) * $row_height}]
set channel [expr {int($::env(LANE_MACRO_CHANNEL) * $dbu / $row_height + 0.5) * $row_height}]

# Stage unit 0 in the north half, stage unit 1 in the south half. Bank A
# faces its pins down and bank B faces them up, so that each unit's logic
# sits between its two banks. The two sandwiches meet back to back.
set places [list \
    u_su0 a [expr {$core_top - $height}] R0 \
    u_su0 b [expr {$middle + $channel / 2}] MX \
    u_su1 a [expr {$middle - $channel / 2 - $height}] R0 \
    u_su1 b $core_bottom MX]

foreach {unit bank y orient} $places {
    set inst [find_bank $block $unit $bank]
    set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    place_bank $inst $core_left $y $orient
    set box [$inst getBBox]

    # Keep-out ring, wider on the pin edge
    set pin_side [expr {$orient eq "R0" ? "bottom" : "top"}]
    set wide [expr {int($::env(LANE_PIN_KEEPOUT) * $dbu)}]
    set narrow [expr {int($::env(LANE_KEEPOUT) * $dbu)}]
    set below [expr {$pin_side eq "bottom" ? $wide : $narrow}]
    set above [expr {$pin_side eq "top" ? $wide : $narrow}]
    odb::dbBlockage_create $block [$box xMin] [expr {max($core_bottom, [$box yMin] - $below)}] \
        [expr {[$box xMax] + $narrow}] [expr {min($core_top, [$box yMax] + $above)}]

    utl::info FLW 922 [format "macro placement: %s bank %s at %.2f %.2f %s" \
        $unit [string toupper $bank] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}
