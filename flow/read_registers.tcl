# SRAM read registers

source $::env(PROJECT_DIR)/scripts/memory_table.tcl

# Read pins of the level's macros, each with the sinks of its net
proc read_pins {block} {
    set rows [read_memory_table $::env(MEMORY_TABLE) $::env(DESIGN_NAME)]
    if {[catch {find_table_macros $block $rows} found]} {
        utl::error FLW 972 "SRAM registers: $found"
    }
    set pins {}
    foreach {row macro} $found {
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set sinks {}
            foreach sink [$net getITerms] {
                if {[$sink getInst] ne $macro && [$sink isInputSignal]} {
                    lappend sinks $sink
                }
            }
            lappend pins [list $macro $iterm $net $sinks]
        }
    }
    return $pins
}

# A register is a cell with a clock pin, so that a session without
# Liberty knows it too
proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Count the read pins whose net goes straight into one register whose data
# pin lies within reach of the macro pin
proc count_read_registers {block reach} {
    set dbu [$block getDbUnitsPerMicron]
    set near 0
    set total 0
    set macros {}
    foreach entry [read_pins $block] {
        lassign $entry macro iterm net sinks
        dict set macros [$macro getName] 1
        incr total
        if {[llength $sinks] != 1} continue
        set sink [lindex $sinks 0]
        if {![is_register [$sink getInst]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$sink getAvgXY] found data_x data_y
        if {abs($pin_x - $data_x) + abs($pin_y - $data_y) <= $reach * $dbu} {
            incr near
        }
    }
    return [list $near $total [dict size $macros]]
}

proc report_read_registers {block stage} {
    set reach [expr {$::env(SRAM_PIN_KEEPOUT) + 15.0}]
    lassign [count_read_registers $block $reach] near total macros
    utl::info FLW 973 [format "SRAM registers: %d of %d read registers at the pins of %d macros, %s (within %.0f um, no cell between)" \
        $near $total $macros $stage $reach]
    return [list $near $total]
}

# Release the fixed read registers for a repair, and return where each
# stood
proc release_read_registers {block} {
    set places {}
    foreach entry [read_pins $block] {
        set sinks [lindex $entry 3]
        if {[llength $sinks] != 1} continue
        set register [[lindex $sinks 0] getInst]
        if {![is_register $register] || [$register getPlacementStatus] ne "FIRM"} continue
        set box [$register getBBox]
        dict set places [$register getName] [list [$register getOrient] [$box xMin] [$box yMin] [$box xMax] \
            [[$register getMaster] getName]]
        $register setPlacementStatus PLACED
    }
    return $places
}

# Put the read registers back where they stood and fix them again. A
# register that repair made wider keeps its left edge, or its right edge
# where a fixed neighbour stands close, or else its old size.
proc fix_read_registers {block places} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    dict for {name place} $places {
        lassign $place orient left bottom right master
        dict lappend spans $bottom [list $left $right $name]
    }

    set core [$block getCoreArea]
    set kept 0
    dict for {name place} $places {
        lassign $place orient left bottom right master
        set register [$block findInst $name]
        if {$register eq "NULL"} {
            utl::error FLW 977 "SRAM registers: read register $name is gone after repair"
        }
        set width [[$register getMaster] getWidth]
        set others [lsearch -all -inline -not -index 2 -exact [dict get $spans $bottom] $name]
        set found ""
        foreach x [list $left [expr {$right - $width}]] {
            if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
            set clear 1
            foreach span $others {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set found $x
                break
            }
        }
        if {$found eq ""} {
            $register swapMaster [[ord::get_db] findMaster $master]
            set width [[$register getMaster] getWidth]
            set found $left
            incr kept
        }

        # Place the box exactly, whatever the orientation
        $register setOrient $orient
        $register setLocation $found $bottom
        set box [$register getBBox]
        $register setLocation [expr {2 * $found - [$box xMin]}] [expr {2 * $bottom - [$box yMin]}]
        $register setPlacementStatus FIRM
        lappend others [list $found [expr {$found + $width}] $name]
        dict set spans $bottom $others
    }
    if {$kept > 0} {
        utl::warn FLW 978 "SRAM registers: $kept read registers keep their old size for want of room at their pins"
    }
}
