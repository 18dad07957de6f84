# SRAM read registers at their pins

# Every read output of an SRAM goes straight into a register. The
# timing-driven placer otherwise moves these registers into the logic and
# keeps a buffer on the read net. Each register is therefore put in the
# first free row past the macro's keep-out, under its pin, and fixed there
# before the first global placement, and its net is kept unbuffered.
source $::env(PROJECT_DIR)/flow/read_registers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set keepout [expr {int($::env(SRAM_PIN_KEEPOUT) * $dbu)}]

# Rows of the core, and the cells already fixed in them (taps)
set ::row_orients {}
foreach row [$block getRows] {
    dict set ::row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $::row_orients]]
set ::row_spans {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Rows past each macro's keep-out on its pin side, nearest first
set pin_rows {}
foreach entry [read_pins $block] {
    set macro [lindex $entry 0]
    if {[dict exists $pin_rows $macro]} continue
    set box [$macro getBBox]
    if {[$macro getOrient] in {MX R180}} {
        set rows [lmap y $row_bottoms {expr {$y >= [$box yMax] + $keepout ? $y : [continue]}}]
    } else {
        set rows [lreverse [lmap y $row_bottoms {expr {$y + [$site getHeight] <= [$box yMin] - $keepout ? $y : [continue]}}]]
    }
    dict set pin_rows $macro [lrange $rows 0 3]
}

# Fix a register in the nearest row with room under the pin, within 60 um
# of it, or leave it to the placer
proc fix_at_pin {block register iterm rows} {
    set core [$block getCoreArea]
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    set reach [expr {60 * [$block getDbUnitsPerMicron]}]
    set width [[$register getMaster] getWidth]
    set pin_x [lindex [$iterm getAvgXY] 1]
    set want [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $step) * $step}]
    foreach y $rows {
        set used [expr {[dict exists $::row_spans $y] ? [dict get $::row_spans $y] : {}}]
        for {set offset 0} {$offset <= $reach} {incr offset $step} {
            foreach x [list [expr {$want - $offset}] [expr {$want + $offset}]] {
                if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
                set clear 1
                foreach span $used {
                    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                $register setOrient [dict get $::row_orients $y]
                $register setLocation $x $y
                set box [$register getBBox]
                $register setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
                $register setPlacementStatus FIRM
                dict lappend ::row_spans $y [list $x [expr {$x + $width}]]
                return 1
            }
        }
    }
    utl::warn FLW 975 "SRAM registers: no room for [$register getName] near its pin"
    return 0
}

# Place the read registers
set placed 0
set skipped 0
foreach entry [read_pins $block] {
    lassign $entry macro iterm net sinks
    set register [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : ""}]
    if {$register eq "" || ![is_register $register]} {
        utl::warn FLW 974 "SRAM registers: [$net getName] does not go straight into one register"
        incr skipped
        continue
    }
    if {[fix_at_pin $block $register $iterm [dict get $pin_rows $macro]]} {
        $net setDoNotTouch 1
        incr placed
    } else {
        incr skipped
    }
}
utl::info FLW 971 "SRAM registers: $placed read registers fixed at their pins, $skipped left to the placer"
report_read_registers $block "before global placement"
