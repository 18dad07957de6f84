# Lane macro placement

source $::env(PROJECT_DIR)/scripts/memory_table.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Place one bank with its lower left corner at x y
proc place_bank {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# Find the pass memories' banks from the memory table
set rows [read_memory_table $::env(MEMORY_TABLE) $::env(DESIGN_NAME)]
if {[catch {find_table_macros $block $rows} found]} {
    utl::error FLW 921 "macro placement: $found"
}
set pairs {}
foreach {row inst} $found {
    dict set pairs [dict get $row memory] [dict get $row bank] $inst
}
dict for {memory banks} $pairs {
    if {[lsort [dict keys $banks]] ne {A B}} {
        utl::error FLW 923 "macro placement: $memory is not a pair of banks A and B"
    }
}

# Stack the pairs from north to south in table order, the first at the
# core's top edge and the last at its bottom edge, with equal bands of
# logic between them. Within a pair, bank A faces its pins down (R0) and
# bank B faces them up (MX) across the channel that holds their registers.
set height [[[dict get [lindex [dict values $pairs] 0] A] getMaster] getHeight]
set channel [expr {int($::env(LANE_PAIR_CHANNEL) * $dbu / $row_height + 0.5) * $row_height}]
set count [dict size $pairs]
set stack [expr {2 * $height + $channel}]
set band [expr {$count > 1 ? ($core_top - $core_bottom - $count * $stack) / ($count - 1) : 0}]
if {$band < 0} {
    utl::error FLW 924 "macro placement: the core is too low for $count pairs"
}
set index 0
set places {}
dict for {memory banks} $pairs {
    set pair_top [expr {$core_top - $index * ($stack + $band)}]
    if {$index == $count - 1 && $count > 1} {
        set pair_top [expr {$core_bottom + $stack}]
    }
    lappend places [dict get $banks A] $memory A [expr {$pair_top - $height}] R0
    lappend places [dict get $banks B] $memory B [expr {$pair_top - $stack}] MX
    incr index
}

foreach {inst memory bank y orient} $places {
    set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    place_bank $inst $core_left $y $orient
    set box [$inst getBBox]

    # Keep-out ring, wider on the pin edge
    set wide [expr {int($::env(LANE_PIN_KEEPOUT) * $dbu)}]
    set narrow [expr {int($::env(LANE_KEEPOUT) * $dbu)}]
    set below [expr {$orient eq "R0" ? $wide : $narrow}]
    set above [expr {$orient eq "MX" ? $wide : $narrow}]
    odb::dbBlockage_create $block [$box xMin] [expr {max($core_bottom, [$box yMin] - $below)}] \
        [expr {[$box xMax] + $narrow}] [expr {min($core_top, [$box yMax] + $above)}]

    utl::info FLW 922 [format "macro placement: %s bank %s (%s) at %.2f %.2f %s" $memory $bank [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}
utl::info FLW 925 [format "macro placement: %d pairs, channels of %.2f um, bands of %.2f um between pairs" \
    $count [expr {double($channel) / $dbu}] [expr {double($band) / $dbu}]]
