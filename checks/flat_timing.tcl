# Flat timing of the top across the lanes

set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

# Netlist of one routed level
# The flow's netlist leaves out the antenna cells, whose pins the
# extracted parasitics still name, so the netlist is written again from the
# database with only the cells that have no signal pins left out.
if {[info exists ::env(FLAT_EXPORT_DB)]} {
    read_db $::env(FLAT_EXPORT_DB)
    set empty {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend empty [$master getName]
            }
        }
    }
    write_verilog -remove_cells $empty $::env(FLAT_EXPORT_NETLIST)
    puts "flat: netlist written without [join $empty {, }]"
    exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lanes $::env(FLAT_LANES)
set skew_max $::env(FLAT_SKEW_MAX)
set insertion_max $::env(FLAT_INSERTION_MAX)
set out $::env(FLAT_OUT)
file mkdir $out
set report [open $out/report.txt w]
set figures {}
set failures {}

proc say {text} {
    global report
    puts "flat: $text"
    puts $report $text
    flush $report
}

proc figure {name value} {
    global figures
    lappend figures $name $value
}

proc fail {text} {
    global failures
    lappend failures $text
    say "FAIL $text"
}

proc ns {value} {
    format %.4f $value
}

say "corner $corner, mode $mode, lanes $lanes"

# Libraries and both netlists
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mawenzi_icf
say "linked mawenzi_icf with [llength [get_cells -hierarchical *]] instances"

# Every lane instance must be named
set found [lsort [lmap cell [get_cells -filter "ref_name == icf_lane" *] { get_full_name $cell }]]
if {$found ne [lsort $lanes]} {
    fail "lane instances in the netlist are {$found}, parasitics were given for {$lanes}"
}

# Parasitics, each lane under its own instance
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
say "parasitics read from [file tail $::env(FLAT_LANE_SPEF)] for each lane and [file tail $::env(FLAT_TOP_SPEF)]"

# Drivers without parasitics
# Unused macro read ports and open tie outputs have no net, so only a
# driver whose net has loads counts.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the parasitic annotation report could not be read"
    set unannotated 0
    set partial 0
}
set loaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    set others 1
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
        set others 0
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > $others)} {
        incr loaded
        if {$loaded <= 10} {
            say "driver $name has loads but no parasitics"
        }
    }
}
if {$loaded} {
    fail "$loaded loaded drivers have no parasitics"
}
if {$partial} {
    fail "$partial drivers have parasitics only in part"
}
figure unannotated_drivers $loaded
say "$unannotated drivers without parasitics, $loaded of them loaded, $partial in part"

# Flat constraints
# The top's constraints are taken whole. A top exception on a lane pin
# cannot end or start there flat, so it passes through it instead. Each
# lane exception is repeated for every lane instance, with the lane's
# ports as pins of that instance.
proc hierarchical_only {pattern} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        return 0
    }
    foreach pin $pins {
        if {![get_property $pin is_hierarchical]} {
            return 0
        }
    }
    return 1
}

proc through_lane_pins {line} {
    set result ""
    while {[regexp -indices {(-from|-to) \[get_pins (\{[^\}]*\}|[^]\s]+)\]} $line all option pattern]} {
        set text [string range $line {*}$all]
        set names [string trim [string range $line {*}$pattern] "{}"]
        if {[hierarchical_only $names]} {
            set text "-through \[get_pins {$names}\]"
        }
        append result [string range $line 0 [lindex $all 0]-1] $text
        set line [string range $line [lindex $all 1]+1 end]
    }
    return $result$line
}

proc lane_exception {line lane} {
    set result ""
    while {[regexp -indices {(?:(-from|-to|-through) )?\[get_(ports|pins|cells|nets) (\{[^\}]*\}|[^]\s]+)\]} $line \
        all option kind pattern]} {
        set option [expr {[lindex $option 0] < 0 ? "" : [string range $line {*}$option]}]
        set kind [string range $line {*}$kind]
        set names [lmap name [string trim [string range $line {*}$pattern] "{}"] { string cat $lane/ $name }]
        if {$kind eq "ports"} {
            set kind pins
            if {$option ne ""} {
                set option -through
            }
        }
        set text "\[get_$kind {$names}\]"
        if {$option ne ""} {
            set text "$option $text"
        }
        append result [string range $line 0 [lindex $all 0]-1] $text
        set line [string range $line [lindex $all 1]+1 end]
    }
    return $result$line
}

set sdc $out/flat.sdc
if {[info exists ::env(FLAT_GIVEN_SDC)]} {
    set sdc $::env(FLAT_GIVEN_SDC)
    say "constraints given as $sdc"
} else {
    set file [open $::env(FLAT_TOP_SDC)]
    set top_lines [split [read $file] "\n"]
    close $file
    set file [open $::env(FLAT_LANE_SDC)]
    set lane_lines [split [read $file] "\n"]
    close $file

    set flat [open $sdc w]
    puts $flat "# Flat constraints, $mode mode"
    foreach line $top_lines {
        set flat_line [through_lane_pins $line]
        if {$flat_line ne $line} {
            puts $flat "# Passes through the lane pins flat: [string trim $line]"
            say "top exception passes through the lane pins: [string trim $flat_line]"
        }
        puts $flat $flat_line
    }

    set number 0
    set carried {}
    foreach line $lane_lines {
        incr number
        if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} {
            puts $flat "\n# Lane constraints, line $number: [string trim $line]"
            foreach lane $lanes {
                set flat_line [lane_exception $line $lane]
                if {[regexp {\$|\[all_} $flat_line]} {
                    fail "lane line $number names objects that cannot be moved under $lane"
                }
                puts $flat $flat_line
                foreach {- names} [regexp -all -inline {\[get_(?:pins|cells|nets) \{([^\}]*)\}\]} $flat_line] {
                    lappend carried $number $names
                }
            }
            say "lane line $number carried to every lane as: [lane_exception [string trim $line] [lindex $lanes 0]]"
        } elseif {[regexp {^\s*(set_case_analysis|set_disable_timing)\s} $line]} {
            say "lane line $number left to the top's own constraints: [string trim $line]"
        }
    }
    close $flat
    say "constraints written to $sdc"
}

# Constraints on the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "constraints read"

# Carried exceptions must reach paths
if {[info exists carried]} {
    foreach {number names} $carried {
        set objects [concat [get_pins -quiet $names] [get_cells -quiet $names] [get_nets -quiet $names]]
        if {![llength $objects]} {
            fail "lane line $number: $names matches nothing flat"
            continue
        }
        with_output_to_variable paths {report_checks -path_delay max -unconstrained -through $objects}
        if {![string match "*Startpoint:*" $paths]} {
            fail "lane line $number: no path passes $names"
        }
    }
    figure carried_points [expr {[llength $carried] / 2}]
}

# Gaps in the constraints
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set gap_lines [lsearch -all -inline [split $gaps "\n"] "Warning*"]
foreach line $gap_lines {
    fail "constraints: [string trim $line]"
}
figure constraint_gaps [llength $gap_lines]

# Worst path and violating endpoints of each side
proc side {side delay} {
    set wns [worst_slack -$side]
    with_output_to_variable paths {report_checks -path_delay $delay -format full_clock_expanded -digits 4 \
        -slack_max [expr {$wns + 1e-6}] -group_path_count 1}
    set from ""
    set to ""
    regexp -line {^Startpoint: (\S+)} $paths -> from
    regexp -line {^Endpoint: (\S+)} $paths -> to
    with_output_to_variable ends {report_checks -path_delay $delay -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -format end}
    set count [llength [lsearch -all [split $ends "\n"] "*(VIOLATED)"]]
    return [list $wns $from $to $count $paths]
}

foreach {side delay name} {max max setup min min hold} {
    lassign [side $side $delay] wns from to count paths
    set file [open $out/$name.rpt w]
    puts $file $paths
    close $file
    say "$name worst slack [ns $wns] ns from $from to $to, $count violating endpoints"
    figure ${name}_wns_ns [ns $wns]
    figure ${name}_violations $count
    figure ${name}_worst_from $from
    figure ${name}_worst_to $to
    if {$wns < 0} {
        fail "$name slack [ns $wns] ns is negative"
    }
}

# Clock arrival at every register
# A register's arrival is the midpoint of its early and late arrival, so
# the 5% derate between the two is not counted as skew. Macros and clock
# gates are no sinks of the register trees and are left out.
proc owner {pin} {
    global lanes
    set name [get_full_name $pin]
    foreach lane $lanes {
        if {[string match "$lane/*" $name]} {
            return $lane
        }
    }
    return top
}

proc summary {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] $low $high $mean]
}

set clocks_report [open $out/clocks.rpt w]
set arrivals [open $out/arrivals.txt w]
puts $clocks_report [format "%-10s %-8s %9s %9s %9s %9s %9s" clock group registers min max mean spread]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    if {$falling} {
        fail "$falling registers of $name take its falling edge, which is not measured here"
    }
    set groups [dict create]
    set all {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "[get_full_name $pin] has no arrival of $name"
            continue
        }
        set time [expr {($early + $late) / 2 - $rise}]
        dict lappend groups [owner $pin] $time
        lappend all $time
        set arrival([get_full_name $pin]) $time
        puts $arrivals [format "%s %s %.4f" $name [get_full_name $pin] $time]
    }
    if {![llength $all]} {
        fail "$name reaches no register"
        continue
    }

    lassign [summary $all] count low high mean
    set ranked [lsort -real -stride 2 -index 1 [array get arrival]]
    say "$name: earliest register [lindex $ranked 0], latest [lindex $ranked end-1]"
    puts $clocks_report [format "%-10s %-8s %9d %9.4f %9.4f %9.4f %9.4f" $name all $count $low $high $mean [expr {$high - $low}]]
    set lane_times {}
    dict for {group times} $groups {
        lassign [summary $times] group_count group_low group_high group_mean
        puts $clocks_report [format "%-10s %-8s %9d %9.4f %9.4f %9.4f %9.4f" $name $group \
            $group_count $group_low $group_high $group_mean [expr {$group_high - $group_low}]]
        if {$group ne "top"} {
            lappend lane_times {*}$times
        }
    }
    figure ${name}_registers $count
    figure ${name}_min_ns [ns $low]
    figure ${name}_max_ns [ns $high]
    figure ${name}_mean_ns [ns $mean]
    figure ${name}_skew_ns [ns [expr {$high - $low}]]
    figure ${name}_insertion_ns [ns $high]
    say "$name: $count registers, arrival [ns $low] to [ns $high] ns, mean [ns $mean], skew [ns [expr {$high - $low}]]"

    # Lanes against the top
    if {[dict exists $groups top] && [llength $lane_times]} {
        set top_mean [lindex [summary [dict get $groups top]] 3]
        lassign [summary $lane_times] lane_count lane_low lane_high lane_mean
        set top_low [tcl::mathfunc::min {*}[dict get $groups top]]
        set top_high [tcl::mathfunc::max {*}[dict get $groups top]]
        figure ${name}_top_mean_ns [ns $top_mean]
        figure ${name}_lane_mean_ns [ns $lane_mean]
        figure ${name}_lanes_minus_top_ns [ns [expr {$lane_mean - $top_mean}]]
        say "$name: lane registers [ns $lane_low] to [ns $lane_high] ns, mean [ns $lane_mean]; top registers [ns $top_low] to [ns $top_high] ns, mean [ns $top_mean]"
    }

    # Port budgets count from the register that the constraints chose
    foreach variable {core capture} {
        if {![info exists ::$variable]} continue
        set words [set ::$variable]
        set at [lsearch -exact $words -reference_pin]
        if {[lindex $words 1] ne $name || $at < 0} continue
        set reference [get_full_name [lindex $words $at+1]]
        if {[info exists arrival($reference)] && [dict exists $groups top]} {
            set offset [expr {$arrival($reference) - [lindex [summary [dict get $groups top]] 3]}]
            figure ${name}_reference_offset_ns [ns $offset]
            say "$name: port budgets count from $reference at [ns $arrival($reference)] ns, [ns $offset] ns from the top registers' mean"
        }
    }
    array unset arrival

    # Bounds on the core clock
    if {$name eq "clk"} {
        if {$high - $low > $skew_max} {
            fail "clk skew [ns [expr {$high - $low}]] ns is over $skew_max ns"
        }
        if {$high > $insertion_max} {
            fail "clk insertion delay [ns $high] ns is over $insertion_max ns"
        }
    }
}
close $clocks_report
close $arrivals

# Figures and verdict
foreach {name value} $figures {
    say "figure $name $value"
}
if {[llength $failures]} {
    say "result fail"
} else {
    say "result pass"
}
close $report
