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
set rows {}
set channel [open $table]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line "\t"] row_level memory instance macro
    if {$row_level eq $level} {
        lappend rows [list $memory $instance $macro]
    }
}
close $channel
if {![llength $rows]} {
    fail "the table has no memory for $level"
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
        lassign $row memory instance macro
        if {$name eq $instance || [string match "$instance/*" $name]} {
            lappend hits $row
        }
    }
    if {[llength $hits] != 1} {
        puts "FAIL $name ($master) matches [llength $hits] rows of the table"
        incr errors
        continue
    }
    lassign [lindex $hits 0] memory instance macro
    if {$master ne $macro} {
        puts "FAIL $name is $master, the table gives $macro for $memory"
        incr errors
        continue
    }
    if {$instance in $matched} {
        puts "FAIL $instance holds more than one macro"
        incr errors
        continue
    }
    lappend matched $instance
    puts "ok   $memory: $name ($master)"
}
foreach row $rows {
    lassign $row memory instance macro
    if {$instance ni $matched} {
        puts "FAIL $memory: no macro at $instance"
        incr errors
    }
}

if {$errors} {
    fail "$errors errors in $netlist"
}
puts "check_memories: $level passes"
