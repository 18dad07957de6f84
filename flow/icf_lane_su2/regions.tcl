# Stage unit regions

# Each stage unit gets a region beside the macro pair of its pass: a band
# of the core between the pairs, reaching from the pair to the middle of
# the core, where the units meet at the stage-8 hand-off. The band is as
# wide as the unit's cells need at LANE_UNIT_DENSITY. The scheduler,
# accumulator and slicer stay free, so the placer puts them east of the
# regions, between the pins and the middle. The regions are inclusive:
# other cells, and the buffers that repair adds later, may still be placed
# inside them.
source $::env(PROJECT_DIR)/flow/scan_cells.tcl
source $::env(PROJECT_DIR)/scripts/memory_table.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepout [expr {int($::env(LANE_KEEPOUT) * $dbu)}]

# Find each pass's banks, and its unit as the parent of the memory
set unit_of_pass {}
set banks_of_pass {}
foreach {row inst} [find_table_macros $block [read_memory_table $::env(MEMORY_TABLE) $::env(DESIGN_NAME)]] {
    set pass [dict get $row memory]
    dict lappend banks_of_pass $pass $inst
    dict set unit_of_pass $pass [string map {/ .} [file dirname [file dirname [dict get $row instance]]]]
}
if {[dict size $unit_of_pass] != 2 || [llength [lsort -unique [dict values $unit_of_pass]]] != 2} {
    utl::error FLW 951 "unit regions: want two passes in two units, the memory table gives $unit_of_pass"
}

# Span of each pair
set spans {}
dict for {pass banks} $banks_of_pass {
    set boxes [lmap inst $banks {$inst getBBox}]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict set spans $pass [list $bottom $top]
}

# Order the pairs north to south; the band between them is split in the middle
lassign [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} $spans] \
    north_pass north_span south_pass south_span
set band_top [expr {[lindex $north_span 0] - $keepout}]
set band_bottom [expr {[lindex $south_span 1] + $keepout}]
set middle [expr {[$core yMin] + (($band_top + $band_bottom) / 2 - [$core yMin]) / $row_height * $row_height}]

# Cells of each unit, with the area of their scan twins. The read registers,
# which are fixed at the macro pins before placement, and the tie cells of
# the macros' test inputs stay out of the regions. With the ties inside,
# one net for each tied pin ran from the band round the macros to the
# register channel, and global routing overflowed over both pairs.
set read_registers {}
dict for {pass banks} $banks_of_pass {
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink getInst] ne $bank} {
                    dict set read_registers [[$sink getInst] getName] 1
                }
            }
        }
    }
}
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set members {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $ties || [dict exists $read_registers [$inst getName]]} continue
    set name [string map {/ .} [$inst getName]]
    dict for {pass unit} $unit_of_pass {
        if {![string match "$unit.*" $name]} continue
        set cell [$master getName]
        if {[dict exists $::scan_twin $cell]} {
            set master [$db findMaster [dict get $::scan_twin $cell]]
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        dict lappend members $pass $inst
        dict set areas $pass [expr {[dict exists $areas $pass] ? [dict get $areas $pass] + $area : $area}]
    }
}

# Region of each unit: the band from its pair to the middle, as wide as its
# area needs
foreach pass [list $north_pass $south_pass] {
    if {$pass eq $north_pass} {
        set low $middle
        set high $band_top
    } else {
        set low $band_bottom
        set high $middle
    }
    set width [expr {[dict get $areas $pass] / $::env(LANE_UNIT_DENSITY) / ($high - $low)}]
    set right [expr {min([$core xMax], [$core xMin] + int(ceil($width / $site_width)) * $site_width)}]
    set unit [dict get $unit_of_pass $pass]
    set region [odb::dbRegion_create $block "unit_[string map {. _} $unit]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] $low $right $high
    set group [odb::dbGroup_create $region "unit_[string map {. _} $unit]"]
    foreach inst [dict get $members $pass] {
        $group addInst $inst
    }
    utl::info FLW 952 [format "unit regions: %s (%s), %d cells of %.0f um2, band %.2f to %.2f um high and %.2f um wide at %.0f%%" \
        $unit $pass [llength [dict get $members $pass]] [expr {[dict get $areas $pass] / $dbu / $dbu}] \
        [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($right - [$core xMin]) / $dbu}] \
        [expr {100.0 * [dict get $areas $pass] / ($right - [$core xMin]) / ($high - $low)}]]
}
