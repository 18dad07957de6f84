# Lane macro placement, each stage unit between its own banks

# The pass 0 pair is split into bank A at the core's top edge and bank B
# above the middle, the pass 1 pair into bank A below the middle and bank B
# at the bottom edge, so that each stage unit's logic sits between its own
# two banks, whose pins face it, and the two sandwiches meet back to back at
# the middle. The release's arrangement, both pairs whole at the edges with
# the units between them in regions of their own, left the hand-off as the
# worst placed path and did not route: all read and write nets of a pair
# leave its register channel at the channel's east end.
source $::env(PROJECT_DIR)/scripts/memory_table.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the banks from the memory table
set banks {}
foreach {row inst} [find_table_macros $block [read_memory_table $::env(MEMORY_TABLE) $::env(DESIGN_NAME)]] {
    dict set banks [dict get $row memory] [dict get $row bank] $inst
}
lassign [lsort [dict keys $banks]] first last
set height [[[dict get $banks $first A] getMaster] getHeight]
set middle [expr {[$core yMin] + ([$core dy] / 2 / $row_height) * $row_height}]
set channel [expr {int($::env(LANE_PAIR_CHANNEL) * $dbu / $row_height + 0.5) * $row_height}]
set places [list \
    [dict get $banks $first A] [expr {[$core yMax] - $height}] R0 \
    [dict get $banks $first B] [expr {$middle + $channel / 2}] MX \
    [dict get $banks $last A] [expr {$middle - $channel / 2 - $height}] R0 \
    [dict get $banks $last B] [$core yMin] MX]

# Place each bank on the row grid, fixed, with a keep-out wider on its pin edge
set wide [expr {int($::env(LANE_PIN_KEEPOUT) * $dbu)}]
set narrow [expr {int($::env(LANE_KEEPOUT) * $dbu)}]
foreach {inst y orient} $places {
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [$core xMin] $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [$core xMin] - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set below [expr {$orient eq "R0" ? $wide : $narrow}]
    set above [expr {$orient eq "MX" ? $wide : $narrow}]
    odb::dbBlockage_create $block [$box xMin] [expr {max([$core yMin], [$box yMin] - $below)}] \
        [expr {[$box xMax] + $narrow}] [expr {min([$core yMax], [$box yMax] + $above)}]
    utl::info FLW 926 [format "macro placement: %s at %.2f %.2f %s" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}
