# Block macro placement

source $::env(PROJECT_DIR)/scripts/memory_table.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die [$block getDieArea]

# Find a macro by master and instance name
proc find_macro {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 941 "macro placement: [llength $found] instances of $master named $pattern"
    }
    return [lindex $found 0]
}

# Place a macro with its lower left corner at x y
proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# Lanes in one row, lane 0 west. The router and decoder take the strip
# above them, the merge, statistics and capture pipe the wider strip below.
set lane [find_macro $block icf_lane u_lane0]
set lane_width [[$lane getMaster] getWidth]
set lane_height [[$lane getMaster] getHeight]
set channel [expr {int($::env(TOP_LANE_CHANNEL) * $dbu / $site_width) * $site_width}]
set spare [expr {[$core dy] - $lane_height}]
set south [expr {int($spare * $::env(TOP_SOUTH_SHARE) / $row_height) * $row_height}]
set lane_bottom [expr {[$core yMin] + $south}]
for {set index 0} {$index < 4} {incr index} {
    set inst [find_macro $block icf_lane u_lane$index]
    set x [expr {[$core xMin] + $index * ($lane_width + $channel)}]
    place_at $inst $x $lane_bottom R0
    utl::info FLW 942 [format "macro placement: u_lane%d at %.2f %.2f" $index [expr {double($x) / $dbu}] [expr {double($lane_bottom) / $dbu}]]

    # Plain channel east of each lane but the last
    if {$index < 3} {
        odb::dbBlockage_create $block [expr {$x + $lane_width}] $lane_bottom \
            [expr {$x + $lane_width + $channel}] [expr {$lane_bottom + $lane_height}]
    }
}

# Statistics macro from the memory table, centred on the south edge, pins
# facing north (MX)
set rows [read_memory_table $::env(MEMORY_TABLE) $::env(DESIGN_NAME)]
if {[llength $rows] != 1 || [catch {find_table_macros $block $rows} found]} {
    utl::error FLW 944 "macro placement: the table must give the top exactly one macro"
}
set stats [lindex $found 1]
set width [[$stats getMaster] getWidth]
set height [[$stats getMaster] getHeight]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set x [expr {[$core xMin] + (($centre - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
set y [$core yMin]
place_at $stats $x $y MX

# Keep-out ring, wide on the pin edge
set wide [expr {int($::env(TOP_PIN_KEEPOUT) * $dbu)}]
set narrow [expr {int($::env(TOP_KEEPOUT) * $dbu)}]
odb::dbBlockage_create $block [expr {$x - $narrow}] $y [expr {$x + $width + $narrow}] [expr {$y + $height + $wide}]
utl::info FLW 943 [format "macro placement: [$stats getName] at %.2f %.2f MX" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# Capture pipe at the two ends of the south strip
# Left free, the capture registers were pulled into groups anywhere along
# the strip, up to 3 mm from their pins, and cap_clk's tree followed them.
# Where the settings give TOP_CAPTURE_REACH, the first register stands by
# cap_in at the west end, with the reset synchronizer, and the second by
# cap_out at the east end.
if {[env_var_exists_and_non_empty TOP_CAPTURE_REACH]} {
    set reach [expr {int($::env(TOP_CAPTURE_REACH) * $dbu)}]
    foreach {name low high patterns} [list \
            capture_west [$core xMin] [expr {[$core xMin] + $reach}] {u_capture.west_q* u_capture.u_reset_sync*} \
            capture_east [expr {[$core xMax] - $reach}] [$core xMax] {u_capture.east_q*}] {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $low [$core yMin] $high $lane_bottom
        set group [odb::dbGroup_create $region $name]
        set count 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr count
                    break
                }
            }
        }
        if {$count == 0} {
            utl::error FLW 945 "macro placement: no capture register for $name"
        }
        utl::info FLW 946 "macro placement: $count cells in $name"
    }
}
