# Placed design against its constraints

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc note {kind text} {
    global report failures
    puts $report "$kind $text"
    puts "check: $kind $text"
    if {$kind eq "FAIL"} {
        incr failures
    }
}

# Design and views at both corners
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Catch queries in the constraints that match nothing
set bounded_inputs {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            note FAIL "constraint: QUERY [lindex $args end] matches nothing"
        }
        return $found
    }]
}

# Note inputs that an asynchronous bound covers
rename ::set_max_delay ::checked_set_max_delay
proc ::set_max_delay {args} {
    global bounded_inputs
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
        foreach object [lindex $args $from+1] {
            lappend bounded_inputs [get_full_name $object]
        }
    }
    uplevel 1 [list ::checked_set_max_delay {*}$args]
}
read_sdc $::env(CHECK_SDC)
note ok "constraints read from [file tail $::env(CHECK_SDC)]"

# An endpoint that only a delay bound reaches still has a finite slack
proc bounded_pin {name} {
    set pins [checked_get_pins -quiet $name]
    if {![llength $pins]} {
        return 0
    }
    set slack [get_property [lindex $pins 0] slack_max]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# Unconstrained endpoints, unclocked registers, missing port delays
with_output_to_variable setup {check_setup -verbose}
set expected [expr {[info exists ::env(CHECK_EXPECTED)] ? $::env(CHECK_EXPECTED) : {}}]
set heading ""
foreach line [split $setup "\n"] {
    if {[string trim $line] eq ""} continue

    # Notes that the tool set-up marks as expected for this design
    set known 0
    foreach pattern $expected {
        if {[string match $pattern $line]} {
            set known 1
        }
    }
    if {$known} {
        note ok "timing: expected, [string trim $line]"
        continue
    }
    if {[string match "Warning:*" $line]} {
        set heading $line
        if {![string match "*missing set_input_delay*" $line] && ![string match "*unconstrained endpoints*" $line]} {
            note FAIL "timing: [string range $line 9 end]"
        }
        continue
    }
    set object [string trim $line]
    if {[string match "*missing set_input_delay*" $heading]} {
        if {$object ni $bounded_inputs} {
            note FAIL "timing: input $object has no set_input_delay and no bound"
        }
    } elseif {[string match "*unconstrained endpoints*" $heading] && [bounded_pin $object]} {
        note ok "timing: $object is timed by a set_max_delay alone"
    } else {
        note FAIL "timing:   $object"
    }
}
note ok "check_setup read"

# Macros: placed, inside the core, on the row grid, apart
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        note FAIL "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        note FAIL "macro: $name reaches outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        note FAIL "macro: $name is off the site grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        note FAIL "macro: $name is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            note FAIL "macro: $name overlaps [$other getName]"
        }
    }
}
note ok "[llength $macros] macros looked at"

# Cells legal in their rows
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    note FAIL "placement: $violations cells not legally placed"
}
note ok "placement legality checked"

# Supplies: every cell joined, and each grid in one piece
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open
            if {$open <= 10} {
                note FAIL "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open > 10} {
    note FAIL "supply: [expr {$open - 10}] more supply pins are open"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        note FAIL "supply: [$net getName] grid: $message"
    } else {
        note ok "supply: [$net getName] grid is connected"
    }
}

# Slack on estimated wires, ideal clocks
source $::env(CHECK_RC)
estimate_parasitics -placement
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set total [total_negative_slack -max -corner $corner]
    note ok [format "timing: %s corner setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
        [expr {min(0.0, $setup)}] $total [expr {min(0.0, $hold)}]]
    note ok [format "timing: %s corner worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
}

puts $report [expr {$failures ? "result fail" : "result pass"}]
close $report
if {$failures} {
    puts "check: $failures failures"
    exit 1
}
