# Block pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]

# Names of the ports that fit the patterns
proc names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Span in x of the lane pins that fit the patterns, widened to fit count
# pins at two microns each and to reach margin microns past the end pins,
# within the lane's own width
proc lane_span {inst patterns count margin} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        set box [$iterm getBBox]
        set left [expr {double([$box xMin]) / $dbu}]
        set right [expr {double([$box xMax]) / $dbu}]
        set low [expr {$low eq "" ? $left : min($low, $left)}]
        set high [expr {$high eq "" ? $right : max($high, $right)}]
    }
    if {$low eq ""} {
        utl::error FLW 951 "pin placement: no pins $patterns on [$inst getName]"
    }
    set centre [expr {($low + $high) / 2}]
    set half [expr {max(($high - $low) / 2 + $margin, $count)}]

    # Keep the window over the lane itself
    set box [$inst getBBox]
    set edge_left [expr {double([$box xMin]) / $dbu}]
    set edge_right [expr {double([$box xMax]) / $dbu}]
    set centre [expr {min(max($centre, $edge_left + $half), $edge_right - $half)}]
    return [list [expr {$centre - $half}] [expr {$centre + $half}]]
}

# A window on the south edge moved off the macros that stand on that edge,
# to whichever side has room within the lane. The statistics macro blocks
# Metal1 to Metal4 above such pins, so their wires would have to squeeze
# past it.
proc clear_of_macros {block lane left right margin} {
    set dbu [$block getDbUnitsPerMicron]
    set lane_box [$lane getBBox]
    set lane_left [expr {double([$lane_box xMin]) / $dbu}]
    set lane_right [expr {double([$lane_box xMax]) / $dbu}]
    set bottom [[$block getCoreArea] yMin]
    set width [expr {$right - $left}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "icf_lane"} continue
        set box [$inst getBBox]
        if {[$box yMin] > $bottom} continue
        set low [expr {double([$box xMin]) / $dbu - $margin}]
        set high [expr {double([$box xMax]) / $dbu + $margin}]
        if {$right <= $low || $left >= $high} continue
        if {$low - $lane_left >= $width} {
            set right $low
            set left [expr {$low - $width}]
        } elseif {$lane_right - $high >= $width} {
            set left $high
            set right [expr {$high + $width}]
        }
    }
    return [list $left $right]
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

# Each input stream above its lane's inputs, each decision stream below its
# lane's outputs but clear of the statistics macro, and each lane's scan
# ports beside the lane's own
set reach 20.0
for {set lane 0} {$lane < 4} {incr lane} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
        utl::error FLW 952 "pin placement: no instance u_lane$lane"
    }

    set stream [names "eq${lane}_*"]
    lassign [lane_span $inst {in_valid in_data*} [llength $stream] $reach] left right
    set_io_pin_constraint -pin_names $stream -region [format "top:%.2f-%.2f" $left $right]

    set stream [names "dec${lane}_*"]
    lassign [lane_span $inst {out_valid out_data*} [llength $stream] $reach] left right
    lassign [clear_of_macros $block $inst $left $right $::env(TOP_PIN_KEEPOUT)] left right
    set_io_pin_constraint -pin_names $stream -region [format "bottom:%.2f-%.2f" $left $right]

    set first [expr {4 * $lane}]
    set chain_ins [lmap chain {0 1 2 3} {format "scan_in\[%d\]" [expr {$first + $chain}]}]
    lassign [lane_span $inst {scan_in*} 4 $reach] left right
    set_io_pin_constraint -pin_names $chain_ins -region [format "top:%.2f-%.2f" $left $right]

    set chain_outs [lmap chain {0 1 2 3} {format "scan_out\[%d\]" [expr {$first + $chain}]}]
    lassign [lane_span $inst {scan_out*} 4 $reach] left right
    lassign [clear_of_macros $block $inst $left $right $::env(TOP_PIN_KEEPOUT)] left right
    set_io_pin_constraint -pin_names $chain_outs -region [format "bottom:%.2f-%.2f" $left $right]
}

# The top's own core chains, north in and south out
set_io_pin_constraint -pin_names {scan_in[16] scan_in[17] scan_in[18]} -region "top:*"
set_io_pin_constraint -pin_names {scan_out[16] scan_out[17] scan_out[18]} -region "bottom:*"

# Capture bus and its clock, reset and chain along the south strip
set_io_pin_constraint -pin_names [concat [names {cap_clk cap_rst_n cap_in*}] {scan_in[19]}] \
    -region [format "left:%.2f-%.2f" $low $strip_top]
set_io_pin_constraint -pin_names [concat [names {cap_out*}] {scan_out[19]}] \
    -region [format "right:%.2f-%.2f" $low $strip_top]
