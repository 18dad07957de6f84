# Lane pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The logic column starts east of the macros
set column_left [$die xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_left [expr {max($column_left, [[$inst getBBox] xMax])}]
    }
}
set left [expr {double($column_left) / $dbu + $::env(LANE_KEEPOUT)}]
set right [expr {double([$die xMax]) / $dbu - $::env(LANE_DIE_MARGIN)}]

# Inputs and test pins at the column's north end
set north [lmap port [get_ports {clk rst_n in_valid in_data[*] in_ready scan_en test_mode scan_in[*]}] {get_full_name $port}]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $left $right]

# Decisions and scan outputs at its south end
set south [lmap port [get_ports {out_valid out_data[*] scan_out[*]}] {get_full_name $port}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $left $right]
