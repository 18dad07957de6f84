# Block pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]

# Names of the ports that fit the patterns
proc names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# The south strip's height, below the lanes
set strip_top $width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "icf_lane"} {
        set strip_top [expr {min($strip_top, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set strip_top [expr {$strip_top - $::env(TOP_KEEPOUT)}]
set low [expr {double([$die yMin]) / $dbu + $::env(TOP_DIE_MARGIN)}]

# Core clock and control at the middle of the north edge
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names [names {clk rst_n scan_en test_mode}] \
    -region [format "top:%.2f-%.2f" [expr {$middle - 100}] [expr {$middle + 100}]]

# Symbols and core scan inputs north, decisions and core scan outputs south
set core_chains {}
set core_outs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains "scan_in\[$chain\]"
    lappend core_outs "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [concat [names {eq*}] $core_chains] -region "top:*"
set_io_pin_constraint -pin_names [concat [names {dec*}] $core_outs] -region "bottom:*"

# Capture bus and its clock, reset and chain along the south strip
set_io_pin_constraint -pin_names [concat [names {cap_clk cap_rst_n cap_in*}] {scan_in[19]}] \
    -region [format "left:%.2f-%.2f" $low $strip_top]
set_io_pin_constraint -pin_names [concat [names {cap_out*}] {scan_out[19]}] \
    -region [format "right:%.2f-%.2f" $low $strip_top]
