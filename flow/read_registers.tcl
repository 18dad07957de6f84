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
