# Netlist copy with one cell swapped

proc fail {message} {
    puts stderr "swap_cell: $message"
    exit 1
}

if {[llength $argv] != 5} {
    fail "usage: tclsh swap_cell.tcl NETLIST COPY CELL NEW_CELL NET_PREFIX"
}
lassign $argv netlist copy cell new_cell prefix

if {![file isfile $netlist] || [file size $netlist] == 0} {
    fail "missing or empty $netlist"
}
set channel [open $netlist]
set text [read $channel]
close $channel

# Take the first instance of the cell that has a net of the unit
set start 0
set found {}
while {[regexp -indices -start $start "(?n)^\\s*($cell)\\s+(\\S+)\\s*\\(" $text -> cell_range name_range]} {
    set statement_last [string first ";" $text [lindex $cell_range 1]]
    if {$statement_last < 0} {
        break
    }
    if {[string first "($prefix" [string range $text [lindex $cell_range 1] $statement_last]] >= 0} {
        set found $cell_range
        set name [string range $text {*}$name_range]
        break
    }
    set start $statement_last
}
if {$found eq ""} {
    fail "no $cell with a net starting $prefix"
}

# Write the copy
set channel [open $copy w]
puts -nonewline $channel [string replace $text {*}$found $new_cell]
close $channel
puts "swap_cell: [file tail $copy] has $name as $new_cell in place of $cell"
