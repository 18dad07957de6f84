# Netlist copy without some outputs

proc fail {message} {
    puts stderr "remove_ports: $message"
    exit 1
}

if {[llength $argv] < 4} {
    fail "usage: tclsh remove_ports.tcl NETLIST COPY MODULE PORT..."
}
set ports [lassign $argv netlist copy module]

if {![file isfile $netlist] || [file size $netlist] == 0} {
    fail "missing or empty $netlist"
}
set channel [open $netlist]
set text [read $channel]
close $channel

# Find the module header and its port list
set header "\\mmodule\\s+$module\\s*\\(\[^;\]*\\)\\s*;"
if {![regexp -indices $header $text header_range]} {
    fail "no module $module in $netlist"
}
lassign $header_range header_first header_last
set list_first [expr {[string first "(" $text $header_first] + 1}]
set list_last [expr {[string last ")" $text $header_last] - 1}]
set names {}
foreach name [split [string range $text $list_first $list_last] ","] {
    lappend names [string trim $name]
}

# Drop each port from the list
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        fail "module $module has no port $port"
    }
    set names [lreplace $names $index $index]
}

# Declare each one as a wire, which keeps its drivers legal
set body_first [expr {$header_last + 1}]
set body_last [string first "endmodule" $text $body_first]
if {$body_last < 0} {
    fail "module $module has no end"
}
set body [string range $text $body_first [expr {$body_last - 1}]]
foreach port $ports {
    set declaration [string map [list @ $port] {(?n)^(\s*)output(\s+(?:\[[^]]*\]\s*)?)@\s*;}]
    set replacement [string map [list @ $port] {\1wire\2@;}]
    if {[regsub $declaration $body $replacement body] != 1} {
        fail "port $port of $module is not declared once as an output"
    }
}

# Write the copy
set channel [open $copy w]
puts -nonewline $channel [string range $text 0 [expr {$list_first - 1}]]
puts -nonewline $channel [join $names ",\n    "]
puts -nonewline $channel [string range $text [expr {$list_last + 1}] $header_last]
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_last end]
close $channel
puts "remove_ports: [file tail $copy] is $module without [join $ports {, }]"
