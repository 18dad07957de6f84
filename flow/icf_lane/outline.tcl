# Lane outline from the netlist

source $::env(PROJECT_DIR)/flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells and macros, with the scan twins that replace the flops
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $::scan_twin $name]} {
        set twin [$db findMaster [dict get $::scan_twin $name]]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
set total [expr {$cell_area + $scan_growth + $macro_area}]

# Size the core at the target utilization. The width is the least at which
# four lanes, three channels and the top's margins make a die twice as wide
# as it is high, once the top's strips are stacked on a lane.
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {round($::env(LANE_DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(LANE_DIE_MARGIN) / $row_height) * $row_height}]
if {$margin_y < $::env(LANE_DIE_MARGIN)} {
    set margin_y [expr {$margin_y + $row_height}]
}
set sites [expr {int(ceil($::env(LANE_MIN_WIDTH) / $site_width))}]
while 1 {
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {ceil($total / ($::env(LANE_UTILIZATION) / 100.0) / $core_width / $row_height) * $row_height}]
    set block_width [expr {4 * ($core_width + 2 * $margin_x) + 3 * $::env(TOP_LANE_CHANNEL) + 2 * $::env(TOP_DIE_MARGIN)}]
    set block_height [expr {$core_height + 2 * $margin_y + $::env(TOP_STRIPS) + 2 * $::env(TOP_DIE_MARGIN)}]
    if {$block_width >= 2 * $block_height} break
    incr sites
}

# Keep the core on the site grid inside the die
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "outline: core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
    $core_width $core_height [expr {100.0 * $total / $core_width / $core_height}] $die_width $die_height]
puts [format "outline: block about %.2f x %.2f um with strips of %.0f um" $block_width [expr {$block_width / 2}] $::env(TOP_STRIPS)]
