# Netlist memories against the memory table

proc fail {message} {
    puts stderr "check_memories: $message"
    exit 1
}

if {[llength $argv] != 4} {
    fail "usage: tclsh check_memories.tcl RELEASED_LIST MEMORY_TABLE LEVEL NETLIST"
}
lassign $argv released_list table level netlist

foreach file [list $released_list $table $netlist] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing or empty $file"
    }
}

# Read the released shapes
set channel [open $released_list]
set released [split [string trim [read $channel]] "\n"]
close $channel

# Read the rows of this level
source [file join [file dirname [file normalize [info script]]] memory_table.tcl]
if {[catch {read_memory_table $table $level} rows]} {
    fail $rows
}
if {![llength $rows]} {
    fail "the table has no memory for $level"
}

# Banks of a pair share their macro and their parent
dict for {memory members} [memory_pairs $rows] {
    if {[llength $members] != 2} continue
    lassign $members first second
    if {[dict get $first macro] ne [dict get $second macro]} {
        fail "$memory pairs [dict get $first macro] with [dict get $second macro]"
    }
    if {[file dirname [dict get $first instance]] ne [file dirname [dict get $second instance]]} {
        fail "$memory has its banks under [file dirname [dict get $first instance]] and [file dirname [dict get $second instance]]"
    }
}

# List each module's instances as master and name, a statement at a time
set skip {input output inout wire reg assign supply0 supply1 tri wand wor endmodule}
set children {}
set module ""
set fresh 1
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    set line [regsub -all {/\*.*?\*/} [regsub {//.*} $line {}] {}]
    if {$fresh} {
        if {[regexp -- {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
            set module [string trimleft $name "\\"]
            dict set children $module {}
        } elseif {[regexp -- {^\s*endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp -- {^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(} $line -> master instance]} {
            if {$master ni $skip} {
                dict lappend children $module [string trimleft $master "\\"] [string trimleft $instance "\\"]
            }
        }
    }
    set trimmed [string trimright $line]
    if {$trimmed ne ""} {
        set fresh [expr {[string index $trimmed end] eq ";" || [regexp -- {^\s*endmodule} $line]}]
    }
}
close $channel
if {![dict size $children]} {
    fail "no module in $netlist"
}
if {![dict exists $children $level]} {
    fail "$netlist has no module $level"
}

# Walk down from the level and keep every kit macro
proc walk {module path} {
    global children macros
    foreach {master instance} [dict get $children $module] {
        set name [string map {. /} [expr {$path eq "" ? $instance : "$path/$instance"}]]
        if {[string match RM_IHPSG13_* $master]} {
            lappend macros [list $name $master]
        } elseif {[dict exists $children $master]} {
            walk $master $name
        }
    }
}
set macros {}
walk $level ""
puts "check_memories: $level has [llength $macros] kit macros in [file tail $netlist]"

# Hold each macro to the table
set errors 0
set matched {}
foreach entry $macros {
    lassign $entry name master
    if {$master ni $released} {
        puts "FAIL $name: $master is not a released shape of the kit"
        incr errors
        continue
    }
    set hits {}
    foreach row $rows {
        set instance [dict get $row instance]
        if {$name eq $instance || [string match "$instance/*" $name]} {
            lappend hits $row
        }
    }
    if {[llength $hits] != 1} {
        puts "FAIL $name ($master) matches [llength $hits] rows of the table"
        incr errors
        continue
    }
    set row [lindex $hits 0]
    set memory [dict get $row memory]
    set bank [dict get $row bank]
    set label [expr {$bank eq "-" ? $memory : "$memory, bank $bank"}]
    if {$master ne [dict get $row macro]} {
        puts "FAIL $name is $master, the table gives [dict get $row macro] for $label"
        incr errors
        continue
    }
    if {[dict get $row instance] in $matched} {
        puts "FAIL [dict get $row instance] holds more than one macro"
        incr errors
        continue
    }
    lappend matched [dict get $row instance]
    puts "ok   $label: $name ($master)"
}
foreach row $rows {
    if {[dict get $row instance] ni $matched} {
        puts "FAIL [dict get $row memory]: no macro at [dict get $row instance]"
        incr errors
    }
}

if {$errors} {
    fail "$errors errors in $netlist"
}
puts "check_memories: $level passes, [dict size [memory_pairs $rows]] memories on [llength $matched] macros"
