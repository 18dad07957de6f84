# Clock skew ECO on the routed top

# The placement estimate prices the long clock trunk to the south strip
# slower than it routes, so the south strip's registers come out up to
# 0.35 ns ahead of the lanes' once routed and extracted, while the tree
# balanced them at placement. This stage measures the routed tree, finds the
# largest branch of the top's own registers that runs early, and delays it
# with buffers at its root until its mean arrival meets the lanes'. It then
# delays the four lanes' clock pins alike while that narrows the spread,
# because the lanes' macros are clocked earliest of all sinks. Last it
# repairs hold on the routed wires.

set_thread_count $::env(ECO_THREADS)
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap $::env(ECO_SKEW_GAP)
set buffer_cell $::env(ECO_BUFFER)
set most_buffers $::env(ECO_MAX_BUFFERS)

# Time the routed tree on extracted wires, at the slow corner's wire model
source $::env(PROJECT_DIR)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
proc extract {} {
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $::env(ECO_SPEF).nominal
    read_spef [corner_spef $::env(ECO_SPEF).nominal slow $::env(ECO_SPEF)]
    file delete $::env(ECO_SPEF).nominal
}
extract

# Tree of the lane from its slow view: the earliest and latest register
# clock arrivals behind its clk pin (min and max_clock_tree_path), rising,
# at the transition that the top gives that pin
proc view_tree_arcs {view} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
        error "$view has no template_2"
    }
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "$view has no pin clk"
    }
    set arcs {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        if {$at < 0} {
            error "$view has no ${kind}_clock_tree_path on clk"
        }
        regexp -start $at {cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)} $text -> values
        dict set arcs $kind [list [split $index ,] [split $values ,]]
    }
    return $arcs
}
proc table_at {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
set tree_arcs [view_tree_arcs $::env(ECO_LANE_VIEW)]
proc lane_tree {pin} {
    global tree_arcs
    set slew [get_property $pin slew_max_rise]
    set early [table_at [dict get $tree_arcs min] $slew]
    set late [table_at [dict get $tree_arcs max] $slew]
    return [expr {($early + $late) / 2.0}]
}

# Arrival at a clock pin, midway between its early and late edges
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [expr {($late + $early) / 2.0}]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sinks of clk: the top's registers, and the lanes' registers as their clock
# pin's arrival plus the lane's own tree
proc sink_arrivals {} {
    set top {}
    set lanes {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_lane*/clk $name]} {
            dict set lanes $name [expr {[arrival $pin] + [lane_tree $pin]}]
        } elseif {![get_property [$pin instance] is_macro]} {
            dict set top $name [arrival $pin]
        }
    }
    return [list $top $lanes]
}

# Walk from each register of the top up through the tree's buffers, gates
# and inverters, and list the registers under each of them
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}
proc branch_mean {names} {
    return [mean [lmap name $names { arrival [get_pins $name] }]]
}
proc branches {top} {
    global block
    set below {}
    set depth {}
    dict for {name time} $top {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        set level 0
        set path {}
        while {$net ne "NULL" && $level < 64} {
            set driver [driver_of $net]
            if {$driver eq ""} break
            set cell [$driver getInst]
            lappend path $cell
            set input [tree_input $cell]
            if {$input eq ""} break
            set net [$input getNet]
            incr level
        }
        set count [llength $path]
        foreach cell $path {
            dict lappend below [$cell getName] $name
            dict set depth [$cell getName] $count
            incr count -1
        }
    }
    return [list $below $depth]
}

# Find the largest early branch that holds no lane
lassign [sink_arrivals] top lanes
set lane_mean [mean [dict values $lanes]]
foreach lane [lsort [dict keys $lanes]] {
    puts [format "eco: %s tree %.3f ns from %s" [file dirname $lane] [lane_tree [get_pins $lane]] [file tail $::env(ECO_LANE_VIEW)]]
}
set top_times [dict values $top]
puts [format "eco: %d top registers %.3f to %.3f ns, lanes' registers at %.3f ns on average" \
    [llength $top_times] [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] $lane_mean]
lassign [branches $top] below depth
set lane_cells {}
foreach lane [dict keys $lanes] {
    set inst [$block findInst [lindex [split $lane /] 0]]
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        dict set lane_cells [[$driver getInst] getName] 1
        set input [tree_input [$driver getInst]]
        if {$input eq ""} break
        set net [$input getNet]
    }
}
proc early_branch {top below depth lane_cells lane_mean delayed} {
    global block gap
    set chosen ""
    set chosen_count 0
    dict for {name names} $below {
        if {[dict exists $lane_cells $name]} continue
        if {![string match sg13g2_buf_* [[[$block findInst $name] getMaster] getName]]} continue
        if {[mean [lmap register $names { dict get $top $register }]] > $lane_mean - $gap} continue
        if {[llength [lmap register $names { expr {[dict exists $delayed $register] ? 1 : [continue]} }]]} continue
        set count [llength $names]
        if {$count > $chosen_count || ($count == $chosen_count && [dict get $depth $name] > [dict get $depth $chosen])} {
            set chosen $name
            set chosen_count $count
        }
    }
    return $chosen
}
proc report_branch {chosen below} {
    global block
    set root [$block findInst $chosen]
    puts [format "eco: branch %s (%s) drives %d registers at %.3f ns on average" \
        $chosen [[$root getMaster] getName] [llength [dict get $below $chosen]] [branch_mean [dict get $below $chosen]]]
}
set chosen [early_branch $top $below $depth $lane_cells $lane_mean {}]
if {$chosen eq ""} {
    puts "eco: no branch of the top runs $gap ns or more ahead of the lanes"
} else {
    report_branch $chosen $below
}

# Delay each chosen branch, one buffer at a time, at its root buffer's
# place. Up to ECO_BRANCHES branches are taken, largest first, none that
# holds registers of a branch already delayed.
remove_fillers
global_route -start_incremental
set added {}
set touched {}
set delayed {}
set rounds 0
while {$chosen ne ""} {
    set root [$block findInst $chosen]
    set location [$root getLocation]
    set x [expr {double([lindex $location 0]) / $dbu}]
    set y [expr {double([lindex $location 1]) / $dbu}]
    lappend touched [[[$root findITerm A] getNet] getName]
    for {set count 1} {$count <= $most_buffers} {incr count} {
        set input [get_pins $chosen/A]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $input -location [list $x $y] \
            -buffer_name eco_skew_buffer -net_name eco_skew_net]
        lappend added [get_full_name $buffer]
        lappend touched [get_full_name [get_nets -of_objects $input]]
        set branch_mean [branch_mean [dict get $below $chosen]]
        puts [format "eco: %d buffers, branch at %.3f ns on average" $count $branch_mean]
        if {$branch_mean >= $lane_mean - $gap / 2.0} break
    }
    foreach register [dict get $below $chosen] {
        dict set delayed $register 1
    }
    incr rounds
    if {$rounds >= $::env(ECO_BRANCHES)} break

    # Time the tree again and look for the next branch
    lassign [sink_arrivals] top lanes
    set lane_mean [mean [dict values $lanes]]
    lassign [branches $top] below depth
    set chosen [early_branch $top $below $depth $lane_cells $lane_mean $delayed]
    if {$chosen ne ""} {
        report_branch $chosen $below
    }
}

# Delay the lanes, one buffer at each clock pin a round, while that narrows
# the spread over all sinks. Each lane's sinks span its view's earliest and
# latest tree, and the lanes' macros are the earliest sinks of the block.
proc lane_span {pin} {
    global tree_arcs
    set slew [get_property $pin slew_max_rise]
    set at [arrival $pin]
    return [list [expr {$at + [table_at [dict get $tree_arcs min] $slew]}] [expr {$at + [table_at [dict get $tree_arcs max] $slew]}]]
}
proc block_spread {lane_names} {
    lassign [sink_arrivals] top lanes
    set times [dict values $top]
    foreach name $lane_names {
        lappend times {*}[lane_span [get_pins $name]]
    }
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
set lane_names [lsort [dict keys $lanes]]
set spread [block_spread $lane_names]
puts [format "eco: spread over all sinks %.3f ns, lanes' trees from their views" $spread]
for {set round 1} {$round <= $most_buffers} {incr round} {
    set round_buffers {}
    foreach name $lane_names {
        set pin [get_pins $name]
        set inst [$block findInst [file dirname $name]]
        set pin_box [[$inst findITerm [file tail $name]] getBBox]
        set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 12.0}]]
        lappend touched [get_full_name [get_nets -of_objects $pin]]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
            -buffer_name eco_lane_buffer -net_name eco_lane_net]
        lappend round_buffers [get_full_name $buffer]
        lappend touched [get_full_name [get_nets -of_objects $pin]]
    }
    set wider [block_spread $lane_names]
    # Take the round back when it widened the spread. An empty or unknown
    # name would have the command strip every buffer, the clock tree too,
    # so the names are checked first.
    if {$wider >= $spread} {
        if {[llength [get_cells -quiet $round_buffers]] == [llength $round_buffers]} {
            remove_buffers {*}$round_buffers
        }
        break
    }
    lappend added {*}$round_buffers
    set spread $wider
    puts [format "eco: %d buffers at each lane's clock pin, spread over all sinks %.3f ns" $round $spread]
}

# Repair hold on the routed wires
# The flow's last hold repair works on global routes. Once routed, the
# release top's statistics macro missed hold at its address pins by up to
# 0.11 ns at sign-off, where the flow had kept 0.15 ns in hand. Repair here
# works at the slow corner, on this stage's extraction, with a margin for
# sign-off's own, which read 0.04 ns worse.
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
# Keep every other cell where and as it is, and size only within footprints
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again -skip_buffer_removal \
    -match_cell_footprint
set repaired 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    lappend added [$inst getName]
    incr repaired
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
puts "eco: $repaired cells added by hold repair"

# Place the new buffers, and move nothing else
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -output_drc $::env(ECO_DRC) -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# Report the tree as it now stands
extract
lassign [sink_arrivals] top lanes
set top_times [dict values $top]
set all_times [concat $top_times [dict values $lanes]]
puts [format "eco: %d buffers added, top registers %.3f to %.3f ns, spread over all registers %.3f ns" \
    [llength $added] [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
    [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_OUT)
puts "eco: [file tail $::env(ECO_OUT)] written"
