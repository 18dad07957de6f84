# Hold cells by cause

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design at each corner, the first one leading
set corners [setting HOLD_CORNERS fast]
set lead [lindex $corners 0]
set_thread_count [setting HOLD_THREADS 4]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HOLD_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HOLD_DB)

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set extra_sdc [setting HOLD_EXTRA_SDC ""]
if {$extra_sdc ne ""} {
    source $extra_sdc
}
set_propagated_clock [all_clocks]

# Time the wires as extracted, or as a repair step estimated them
# Each corner reads a SPEF already scaled to its wire model, such as the
# 6_final_fast.spef that the flow's last report writes. HOLD_ESTIMATE
# (placement or global_routing) times an earlier saved step instead, with
# the wire values of HOLD_RC.
set estimate [setting HOLD_ESTIMATE ""]
if {$estimate eq ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(HOLD_[string toupper $corner]_SPEF)
    }
} else {
    source $::env(HOLD_RC)
    estimate_parasitics -$estimate
}
foreach corner $corners {
    puts [format "hold_cells: %s corner worst hold slack %.3f ns" $corner [worst_slack -min -corner $corner]]
}
set margin [setting HOLD_MARGIN 0.0]

# Find the hold cells
set hold_cells {}
foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold\d+$} [get_full_name $cell]]} {
        lappend hold_cells $cell
    }
}
puts "hold_cells: [llength $hold_cells] hold cells in [file tail $::env(HOLD_DB)]"

# Name the step that placed each cell
# HOLD_STAGES pairs a label with a DEF or a list of names from an earlier
# saved step. A cell takes the label of the first file that holds it, and
# cells in none were placed by the database's own step, HOLD_STAGE.
set own_stage [setting HOLD_STAGE final]
set stage_of {}
set stages {}
foreach {label file} [setting HOLD_STAGES ""] {
    lappend stages $label
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(?:-\s+)?(hold\d+)(?:\s|$)} $line -> name] && ![dict exists $stage_of $name]} {
            dict set stage_of $name $label
        }
    }
    close $channel
}
lappend stages $own_stage

# Mark the sinks that an ECO delays
# Every register, memory or lane clock pin behind one of these buffers is
# delayed against the rest of the tree.
set delayed {}
set delay_buffers [get_cells -quiet [setting HOLD_DELAY_BUFFERS "eco_skew_buffer* eco_lane_buffer*"]]
if {[llength $delay_buffers]} {
    set outputs [get_pins -of_objects $delay_buffers -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        dict set delayed [get_full_name [get_property $pin instance]] 1
    }
}
puts "hold_cells: [llength $delay_buffers] delay buffers ahead of [dict size $delayed] sinks"

# Classify one path
# A path takes the first class that fits, in the order scan, memory pins,
# ports and the ECO's delayed branches. Scan goes first because its paths
# are timed only while the chains shift.
set sram_cells [setting HOLD_SRAM_CELLS "RM_IHPSG13*"]
set scan_pins [setting HOLD_SCAN_PINS "SI SCD scan_in*"]
set scan_ports [setting HOLD_SCAN_PORTS "scan_in* scan_out*"]
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc is_delayed {pin} {
    global delayed
    if {[get_property $pin is_port]} {
        return 0
    }
    return [dict exists $delayed [get_full_name [get_property $pin instance]]]
}
proc path_class {start end} {
    global sram_cells scan_pins scan_ports
    set start_port [get_property $start is_port]
    set end_port [get_property $end is_port]
    if {($start_port && [matches $scan_ports [get_name $start]]) || ($end_port && [matches $scan_ports [get_name $end]])} {
        return c
    }
    if {!$end_port && [matches $scan_pins [get_name $end]]} {
        return c
    }
    if {!$end_port && [matches $sram_cells [get_property [get_property $end instance] ref_name]]} {
        return b
    }
    if {$start_port} {
        return a
    }
    if {$end_port} {
        return a-out
    }
    set launch [is_delayed $start]
    set capture [is_delayed $end]
    if {$capture && !$launch} {
        return d+
    }
    if {$launch && !$capture} {
        return d-
    }
    return e
}
set class_names {
    a "input ports"
    a-out "output ports"
    b "memory pins"
    c "scan"
    d+ "ECO, capture late"
    d- "ECO, launch late"
    e "other"
    - "untimed"
}

# Trace the worst hold path through each cell at each corner
# At the leading corner the cell goes to the class of that path, whose
# endpoint also has the least slack without the cell. The path's hold
# delay is the sum of the own delays of all hold cells on it.
set hold_names {}
foreach cell $hold_cells {
    dict set hold_names [get_full_name $cell] 1
}
set records {}
set count 0
foreach cell $hold_cells {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set record [dict create master [get_property $cell ref_name] class - \
        stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $own_stage}]]
    foreach corner $corners {
        set ends [find_timing_paths -through $output -path_delay min -corner $corner \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set points [get_property $end points]
        set on_path {}
        set previous ""
        set previous_arrival 0.0
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set owner [get_full_name [get_property $pin instance]]
            if {$owner eq $previous && [dict exists $hold_names $owner] && [get_property $pin direction] eq "output"} {
                lappend on_path $owner [expr {$arrival - $previous_arrival}]
            }
            set previous $owner
            set previous_arrival $arrival
        }
        dict set record $corner slack [get_property $end slack]
        dict set record $corner on_path $on_path
        dict set record $corner delay [expr {[dict exists $on_path $name] ? [dict get $on_path $name] : 0.0}]
        if {$corner eq $lead} {
            set start_pin [get_property $end startpoint]
            set end_pin [get_property $end endpoint]
            dict set record class [path_class $start_pin $end_pin]
            dict set record late [expr {[is_delayed $end_pin] && ![is_delayed $start_pin]}]
            dict set record early [expr {[is_delayed $start_pin] && ![is_delayed $end_pin]}]
            dict set record start [get_full_name $start_pin]
            dict set record end [get_full_name $end_pin]
            dict set record path_delay [tcl::mathop::+ 0.0 {*}[dict values $on_path]]
            # The need is the data delay after the startpoint pin that meets
            # hold. The path end gives the library's hold time in seconds.
            dict set record need [expr {[get_property $end required] - [get_property [lindex $points 0] arrival]}]
            dict set record check [expr {[$end margin] * 1e9}]
        }
    }
    dict set records $name $record
    if {[incr count] % 250 == 0} {
        puts "hold_cells: $count cells traced"
    }
}
set untimed [llength [lmap {name record} $records { expr {[dict get $record class] eq "-" ? $name : [continue]} }]]
puts "hold_cells: $count cells traced, $untimed on no timed path at the $lead corner"

# Estimate which cells can go with hold still met
# A cell can go alone when the slack through it, less its own delay, keeps
# the margin at every corner named. Taken together, the smallest cells go
# first while every traced path that holds them keeps the margin. Paths
# that are no cell's worst are not checked, so the joint count is an upper
# bound.
proc removable {records corners margin} {
    set budget {}
    set paths_of {}
    set order {}
    dict for {name record} $records {
        if {[dict get $record class] eq "-"} continue
        lappend order [list $name [dict get $record $::lead delay]]
        foreach corner $corners {
            if {![dict exists $record $corner]} continue
            set on_path [dict get $record $corner on_path]
            set key [list $corner [dict keys $on_path]]
            set spare [expr {[dict get $record $corner slack] - $margin}]
            if {[dict exists $budget $key]} {
                set spare [expr {min($spare, [dict get $budget $key])}]
            } else {
                foreach member [dict keys $on_path] {
                    dict lappend paths_of $member $key
                }
            }
            dict set budget $key $spare
        }
    }
    set result {}
    foreach item [lsort -real -index 1 $order] {
        set name [lindex $item 0]
        set record [dict get $records $name]
        set alone 1
        set fits 1
        foreach corner $corners {
            if {![dict exists $record $corner]} continue
            set delay [dict get $record $corner delay]
            if {[dict get $record $corner slack] - $delay < $margin - 1e-6} {
                set alone 0
            }
            foreach key [expr {[dict exists $paths_of $name] ? [dict get $paths_of $name] : {}}] {
                if {[lindex $key 0] eq $corner && [dict get $budget $key] < $delay - 1e-6} {
                    set fits 0
                }
            }
        }
        if {$fits && [dict exists $paths_of $name]} {
            foreach key [dict get $paths_of $name] {
                set delay [dict get $record [lindex $key 0] delay]
                dict set budget $key [expr {[dict get $budget $key] - $delay}]
            }
        }
        dict set result $name [list $alone $fits]
    }
    return $result
}
set checks [concat [lmap corner $corners { list $corner }] [expr {[llength $corners] > 1 ? [list $corners] : {}}]]
set verdicts {}
foreach check $checks {
    dict set verdicts $check [removable $records $check $margin]
}

# Add up each class
set totals {}
dict for {name record} $records {
    set class [dict get $record class]
    dict incr totals "$class cells"
    dict incr totals "$class [dict get $record stage]"
    if {$class eq "-"} continue
    foreach field {late early} {
        dict incr totals "$class $field" [dict get $record $field]
    }
    foreach check $checks {
        lassign [dict get $verdicts $check $name] alone fits
        dict incr totals "$class $check alone" $alone
        dict incr totals "$class $check together" $fits
    }
    foreach {field value way} [list path_delay [dict get $record path_delay] max slack [dict get $record $lead slack] min] {
        if {[dict exists $totals "$class $field"]} {
            set value [tcl::mathfunc::$way [dict get $totals "$class $field"] $value]
        }
        dict set totals "$class $field" $value
    }
}

# Write the tables
set report [open $::env(HOLD_REPORT) w]
proc line {text} {
    global report
    puts $report $text
    puts $text
}
line "Hold cells of [file tail [file dirname $::env(HOLD_DB)]]/[file tail $::env(HOLD_DB)], [llength $hold_cells] in all"
line ""
set heading [format "%-20s %5s" class cells]
foreach stage $stages {
    append heading [format " %5s" $stage]
}
append heading [format " %5s %5s %7s %7s" late early "hold" "slack"]
foreach check $checks {
    append heading [format " %9s" [join $check +]]
}
line $heading
foreach {class title} $class_names {
    if {![dict exists $totals "$class cells"]} continue
    set row [format "%-20s %5d" "$class $title" [dict get $totals "$class cells"]]
    foreach stage $stages {
        dict incr totals "$class $stage" 0
        append row [format " %5d" [dict get $totals "$class $stage"]]
    }
    if {$class ne "-"} {
        append row [format " %5d %5d %7.3f %7.3f" [dict get $totals "$class late"] [dict get $totals "$class early"] \
            [dict get $totals "$class path_delay"] [dict get $totals "$class slack"]]
        foreach check $checks {
            append row [format " %9s" "[dict get $totals "$class $check alone"]/[dict get $totals "$class $check together"]"]
        }
    }
    line $row
}
line ""
line "late, early: cells whose path ends (starts) on a sink that the ECO delays and starts (ends) on one it does not"
line "hold: largest sum of hold cell delays on one path in ns, slack: least hold slack through a cell in ns, at the $lead corner"
line "last columns: cells that can go alone/together with $margin ns of hold slack kept at the corners named"
line "need: data delay after the startpoint pin that meets hold, check: library hold time, both in ns at the $lead corner"

# List the endpoints with the most hold delay in each class
set examples [setting HOLD_EXAMPLES 5]
foreach {class title} $class_names {
    if {$class eq "-" || ![dict exists $totals "$class cells"]} continue
    set seen {}
    set rows {}
    dict for {name record} $records {
        if {[dict get $record class] ne $class || [dict exists $seen [dict get $record end]]} continue
        dict set seen [dict get $record end] 1
        lappend rows [list [dict get $record end] [dict get $record start] [expr {[llength [dict get $record $lead on_path]] / 2}] \
            [dict get $record path_delay] [dict get $record need] [dict get $record check] [dict get $record $lead slack]]
    }
    line ""
    line "$class $title: [llength $rows] endpoints"
    line [format "  %-58s %5s %6s %6s %6s %6s  %s" endpoint cells hold need check slack startpoint]
    foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$examples - 1}]] {
        lassign $row end start cells path_delay need check slack
        line [format "  %-58s %5d %6.3f %6.3f %6.3f %6.3f  %s" $end $cells $path_delay $need $check $slack $start]
    }
}
close $report

# Write one line for each cell
set list_file [setting HOLD_LIST ""]
if {$list_file ne ""} {
    set channel [open $list_file w]
    set heading {cell master stage class late early path_delay need check startpoint endpoint}
    foreach corner $corners {
        lappend heading ${corner}_delay ${corner}_slack
    }
    foreach check $checks {
        lappend heading "[join $check +]_alone" "[join $check +]_together"
    }
    puts $channel [join $heading "\t"]
    foreach name [lsort -dictionary [dict keys $records]] {
        set record [dict get $records $name]
        set values [list $name [dict get $record master] [dict get $record stage] [dict get $record class]]
        if {[dict get $record class] ne "-"} {
            lappend values [dict get $record late] [dict get $record early]
            foreach field {path_delay need check} {
                lappend values [format %.4f [dict get $record $field]]
            }
            lappend values [dict get $record start] [dict get $record end]
            foreach corner $corners {
                if {[dict exists $record $corner]} {
                    lappend values [format %.4f [dict get $record $corner delay]] [format %.4f [dict get $record $corner slack]]
                } else {
                    lappend values - -
                }
            }
            foreach check $checks {
                lappend values {*}[dict get $verdicts $check $name]
            }
        }
        puts $channel [join $values "\t"]
    }
    close $channel
}
puts "hold_cells: [file tail $::env(HOLD_REPORT)] written"
