# Memory table reader

# Read the rows of one level, or of every level when level is empty, as
# dictionaries with the keys level, memory, bank, instance and macro. A
# memory is either a single macro (bank "-") or a pair of banks A and B, and
# a table that breaks this raises an error naming the line.
proc read_memory_table {table {level ""}} {
    set rows {}
    set banks {}
    set channel [open $table]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 5} {
            close $channel
            error "$table:$number: expected level, memory, bank, instance and macro"
        }
        lassign $fields row_level memory bank instance macro
        if {$bank ni {A B -}} {
            close $channel
            error "$table:$number: bank $bank is not A, B or -"
        }
        set key [list $row_level $memory]
        if {[dict exists $banks $key] && $bank in [dict get $banks $key]} {
            close $channel
            error "$table:$number: $memory has bank $bank twice"
        }
        dict lappend banks $key $bank
        if {$level eq "" || $row_level eq $level} {
            lappend rows [dict create level $row_level memory $memory bank $bank instance $instance macro $macro]
        }
    }
    close $channel

    # Each memory is one macro or one pair
    dict for {key found} $banks {
        set found [lsort $found]
        if {$found ne "-" && $found ne {A B}} {
            error "$table: [lindex $key 1] of [lindex $key 0] has banks [join $found {, }], wants one macro (-) or A and B"
        }
    }
    return $rows
}

# Memories of a level in table order, each with its rows
proc memory_pairs {rows} {
    set memories {}
    foreach row $rows {
        dict lappend memories [dict get $row memory] $row
    }
    return $memories
}

# Macro instances of the rows in a placed or floorplanned block, as a list
# of row and instance. The flat netlist keeps each macro under its path with
# dots, below the table's instance.
proc find_table_macros {block rows} {
    set found {}
    foreach row $rows {
        set path [string map {/ .} [dict get $row instance]]
        set hits {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set name [string map {/ .} [$inst getName]]
            if {$name eq $path || [string match "$path.*" $name]} {
                lappend hits $inst
            }
        }
        if {[llength $hits] != 1} {
            error "[llength $hits] macros at [dict get $row instance] ([dict get $row memory])"
        }
        set inst [lindex $hits 0]
        if {[[$inst getMaster] getName] ne [dict get $row macro]} {
            error "[$inst getName] is [[$inst getMaster] getName], the table gives [dict get $row macro]"
        }
        lappend found $row $inst
    }
    return $found
}
