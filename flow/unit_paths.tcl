# Placed paths between the lane's units

source $::env(PROJECT_DIR)/scripts/memory_table.tcl

# Design at the slow corner, with the constraints and each corner's wires
define_corners slow fast
foreach lib $::env(PATHS_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(PATHS_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the stage units from the memory table, the parent of each pass memory
set units {}
foreach {row inst} [find_table_macros $block [read_memory_table $::env(MEMORY_TABLE) icf_lane]] {
    set unit [string map {/ .} [file dirname [file dirname [dict get $row instance]]]]
    if {$unit ni $units} {
        lappend units $unit
    }
}
set first_unit [lindex $units 0]
set last_unit [lindex $units end]
puts "paths: stage units $units"

# Instances by name prefix, and the registers among them
proc cells_under {prefix} {
    global block
    set names {}
    set length [string length $prefix]
    foreach inst [$block getInsts] {
        if {[string equal -length $length $prefix [string map {\\ {}} [$inst getName]]]} {
            lappend names [$inst getName]
        }
    }
    return [get_cells $names]
}
proc registers_under {prefix} {
    return [lsearch -all -inline -not -exact [lmap cell [cells_under $prefix] {
        expr {[get_property [get_lib_cells -of_objects $cell] is_sequential] ? $cell : ""}
    }] ""]
}

# Report the worst setup path between two sets of cells, with the wire
# from each driver to its load
set table [open $::env(PATHS_REPORT) w]
set missing 0
proc report_path {name from to} {
    global table dbu missing
    set ends [list -to $to]
    if {$from ne ""} {
        lappend ends -from $from
    }
    set paths [find_timing_paths {*}$ends -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $table "$name: no path"
        puts "paths: $name FAIL, no path"
        incr missing
        return 0
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set wire 0.0
    set longest 0.0
    set cells 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            set previous ""
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set previous [list $x $y]
            incr cells
        } elseif {$previous ne ""} {
            set length [expr {(abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
            set wire [expr {$wire + $length}]
            set longest [expr {max($longest, $length)}]
            set previous ""
        }
    }
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    set line [format "%-28s slack %7.3f ns  wire %6.0f um (longest %4.0f um)  %3d cells  %s -> %s" \
        $name [get_property $path slack] $wire $longest $cells $start $end]
    puts $table $line
    puts "paths: $line"
    return 1
}

# Hand-off of the stage-8 errors from the first unit into the second
set handoff {}
foreach error {f_i f_q b_i b_q} {
    set handoff [concat $handoff [registers_under "$first_unit.${error}\["]]
}
set issue [registers_under u_sched.]
set noise [registers_under noise_hold_]
if {[llength $units] > 1} {
    report_path "hand-off, unit 0 to 1" $handoff [cells_under "$last_unit."]
}

# Issue clock: selection and stored prediction, noise sample, stage 1 read
report_path "issue and prediction to slicer" $issue [cells_under u_slicer.]
report_path "slicer to noise sample" [registers_under u_slicer.] $noise
report_path "issue to stage 1 read" $issue [cells_under "$first_unit."]
report_path "noise sample to stage 1" $noise [cells_under "$first_unit."]

# Worst path into each unit
foreach unit [concat $units u_sched u_pred u_slicer] {
    report_path "worst into $unit" "" [cells_under "$unit."]
}
close $table
if {$missing} {
    puts "paths: FAIL, $missing paths not found"
    exit 1
}
