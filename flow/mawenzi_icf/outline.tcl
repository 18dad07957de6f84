# Block outline from the lane's abstract

set db [ord::get_db]
set lane [$db findMaster icf_lane]
if {$lane eq "NULL"} {
    utl::error FLW 931 "outline: no abstract of icf_lane"
}
set dbu [$db getDbuPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Four lanes and three channels across, the die twice as wide as high
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set channel [expr {round($::env(TOP_LANE_CHANNEL) / $site_width) * $site_width}]
set margin [expr {round($::env(TOP_DIE_MARGIN) / $site_width) * $site_width}]
set core_width [expr {4 * $lane_width + 3 * $channel}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {round($die_width / 2 * 200) / 200.0}]

# Whole rows, the spare height split evenly above and below
set rows [expr {int(floor(($die_height - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set bottom [expr {round(($die_height - $core_height) / 2 * 200) / 200.0}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $bottom [expr {$margin + $core_width}] [expr {$bottom + $core_height}]]
puts [format "outline: lane %.2f x %.2f um, die %.2f x %.2f um, core %.2f x %.2f um" \
    $lane_width $lane_height $die_width $die_height $core_width $core_height]
