# Sign-off paths timed again

set script $::env(WORST_STA)
set design $::env(WORST_DESIGN)
set reports $::env(WORST_REPORTS)
puts "worst-paths: inputs from $script"

# Read the inputs that sign-off's script names
# Only the plain assignments are read, in an interpreter of their own, so
# that nothing else of that script runs here.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open $script]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|helper|root) } $line]} {
        $reader eval $line
    }
}
close $handle
foreach name {odb libs spef sdc vars helper root} {
    if {![$reader eval [list info exists ::so::$name]]} {
        error "$script sets no ::so::$name"
    }
    set input($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader

# Load the routed level
foreach lib $input(libs) {
    read_liberty $lib
}
read_db $input(odb)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "$input(odb) holds [$block getName], not $design"
}

# Read the parasitics with the divider that their header gives
proc read_parasitics {file} {
    set divider /
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}
if {$input(spef) ne ""} {
    read_parasitics $input(spef)
}

# Constrain as sign-off does
source $input(helper)
set ::clock_tree_built 1
foreach {name value} $input(vars) {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $input(root)
foreach file $input(sdc) {
    source $file
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# The helper's arrival query leaves each net with a reduced model that a
# later set_load does not reach, and sign-off reads them again for that.
if {$input(spef) ne ""} {
    read_parasitics $input(spef)
}
set_cmd_units -time ns -capacitance fF -resistance kohm

# Find one object by its exact name
proc exact {kind name} {
    set found [get_$kind -quiet $name]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
        error "no single $kind named $name"
    }
    return $found
}

# Time each path between its own start and end point
set results [open $::env(WORST_RESULTS) w]
set handle [open $::env(WORST_REQUESTS)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] id side start_kind start end edge
    set from [exact [expr {$start_kind eq "port" ? "ports" : "pins"}] $start]
    set to [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}]
    # An output port ends a path as a port, every other end as a pin
    set end_kind [expr {[llength [get_pins -quiet $end]] == 0 && [llength [get_ports -quiet $end]] == 1 ? "ports" : "pins"}]
    set target [exact $end_kind $end]
    set ends [find_timing_paths -path_delay $side -from $from $to $target]
    if {[llength $ends] != 1} {
        error "$id: [llength $ends] $side paths from $start to $end"
    }

    # Take the figures before the report, which frees the path found
    set path_end [lindex $ends 0]
    set slack [format %.6f [expr {[$path_end slack] * 1e9}]]
    set points [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    set report $reports/$id.rpt
    report_checks -path_delay $side -from $from $to $target -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 6 > $report
    puts $results [join [list $id $slack {*}$points $report] \t]
    puts "worst-paths: $id $side from $start to $end, slack $slack ns"
}
close $handle
close $results
