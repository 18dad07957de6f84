# Memory test ECO on the routed lane

source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/scan_cells.tcl

set_thread_count $::env(ECO_THREADS)
set report_lines {}
proc say {text} {
    global report_lines
    puts "eco: $text"
    lappend report_lines $text
}

# Design at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Read the patched constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Time the routed wires at each corner's wire model
proc extract {label} {
    global worst_slacks
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $::env(ECO_SPEF).nominal
    foreach corner {slow fast} {
        read_spef -corner $corner [corner_spef $::env(ECO_SPEF).nominal $corner $::env(ECO_SPEF)_$corner]
    }
    file delete $::env(ECO_SPEF).nominal
    foreach corner {slow fast} {
        say [format "%s: %s corner worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
        dict set worst_slacks $label $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
extract "start"

# Record where every cell stands, fill aside, to report moves
set start_places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$master getName]]
}

# List the cells of the start that stand elsewhere now
proc moved_cells {} {
    global block start_places
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} continue
        lassign [dict get $start_places $name] x y master
        lassign [$inst getLocation] nx ny
        if {$nx != $x || $ny != $y} {
            lappend moved [list $name $master [[$inst getMaster] getName]]
        }
    }
    return $moved
}

# Names as the database keeps them
proc db_name {name} {
    return [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    return $net
}
proc must {object what} {
    if {$object eq "NULL" || $object eq ""} {
        utl::error FLW 990 "memory test ECO: no $what"
    }
    return $object
}

# Read the change list
set changes {}
set channel [open $::env(ECO_CHANGES)]
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend changes $line
    }
}
close $channel
say "[llength $changes] changes read from [file tail $::env(ECO_CHANGES)]"

remove_fillers
global_route -start_incremental

# Note each net whose pins change, to route it again
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && $net ne ""} {
        dict set touched [$net getName] 1
    }
}

# New nets, equal-net classes and cells
# New registers are made as the scan twins of their cells, under the same
# names.
set register_names {}
foreach change $changes {
    if {[lindex $change 0] eq "register"} {
        dict set register_names [lindex $change 1] 1
    }
}
set classes {}
set new_insts {}
set new_registers {}
set muxes {}
set ports {}
foreach change $changes {
    set fields [lassign $change kind]
    switch $kind {
        net {
            must [odb::dbNet_create $block [db_name [lindex $fields 0]]] "net [lindex $fields 0]"
        }
        class {
            dict set classes [lindex $fields 0] [lrange $fields 1 end]
        }
        cell {
            lassign $fields name master unit
            if {[dict exists $register_names $name] && [dict exists $::scan_twin $master]} {
                set master [dict get $::scan_twin $master]
            }
            set inst [odb::dbInst_create $block [must [$db findMaster $master] "master $master"] [db_name $name]]
            must $inst "new cell $name"
            dict set new_insts [$inst getName] $unit
        }
        port {
            lappend ports $fields
        }
        register {
            lappend new_registers $fields
        }
        mux {
            lappend muxes $fields
        }
    }
}

# Ports, placed on their edges once the cells have places
foreach entry $ports {
    lassign $entry name direction edge
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [string toupper $direction]
    $bterm setSigType SIGNAL
}

# Connections of the new cells. A class connects later, to its member
# nearest the placed cell.
set class_pins {}
set ties {}
foreach change $changes {
    set fields [lassign $change kind]
    switch $kind {
        connect {
            lassign $fields name pin net_name
            set iterm [must [[must [find_inst $name] "cell $name"] findITerm $pin] "pin $name/$pin"]
            if {[string match class:* $net_name]} {
                lappend class_pins [list $iterm $net_name]
                continue
            }
            set net [must [find_net $net_name] "net $net_name"]
            $iterm connect $net
            touch $net
        }
        tie {
            lassign $fields name master owner pin unit
            lappend ties [list $name $master $owner $pin $unit]
        }
    }
}

# Reconnect the changed endpoints, and drive the new outputs
set reconnected 0
foreach change $changes {
    set fields [lassign $change kind]
    switch $kind {
        reconnect {
            lassign $fields name pin old_name new_name
            if {$name eq "port"} {
                set bterm [must [$block findBTerm $pin] "port $pin"]
                touch [$bterm getNet]
                $bterm disconnect
                if {[string match class:* $new_name]} {
                    set new_name [lindex [dict get $classes $new_name] 0]
                }
                $bterm connect [must [find_net $new_name] "net $new_name"]
                touch [$bterm getNet]
                incr reconnected
                continue
            }
            set iterm [must [[must [find_inst $name] "cell $name"] findITerm $pin] "pin $name/$pin"]
            set old [$iterm getNet]
            if {$old eq "NULL" || [$old getName] ne [[find_net $old_name] getName]} {
                utl::error FLW 991 "memory test ECO: $name/$pin is not on $old_name"
            }
            touch $old
            $iterm disconnect
            incr reconnected
            if {$new_name eq ""} continue
            if {[string match class:* $new_name]} {
                lappend class_pins [list $iterm $new_name]
                continue
            }
            set net [must [find_net $new_name] "net $new_name"]
            $iterm connect $net
            touch $net
        }
        drive {
            lassign $fields port net_name
            set bterm [must [$block findBTerm $port] "port $port"]
            set net [must [find_net $net_name] "net $net_name"]
            if {[$bterm getNet] ne $net} {
                set own [$bterm getNet]
                $bterm disconnect
                if {$own ne "NULL" && [$own getName] ne [$net getName] && [llength [$own getITerms]] == 0} {
                    odb::dbNet_destroy $own
                }
                $bterm connect $net
            }
            touch $net
        }
    }
}
say "$reconnected endpoint pins reconnected"

# Remove the gates that drive nothing now
set removed {}
foreach change $changes {
    set fields [lassign $change kind]
    if {$kind ne "remove"} continue
    lassign $fields name master unit
    set inst [must [find_inst $name] "cell $name to remove"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
            if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
                utl::error FLW 992 "memory test ECO: $name still drives [$net getName]"
            }
        }
    }
    lappend removed [list [$inst getName] $master $unit]
    odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
say "[llength $removed] cells removed, [dict size $new_insts] cells added before ties"

# Tie cells, one a pin
foreach entry $ties {
    lassign $entry name master owner pin unit
    set inst [odb::dbInst_create $block [must [$db findMaster $master] "master $master"] $name]
    dict set new_insts $name $unit
    set net [odb::dbNet_create $block ${name}_net]
    [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    [must [[must [find_inst $owner] "cell $owner"] findITerm $pin] "pin $owner/$pin"] connect $net
    touch $net
}

# Place the new cells beside what they connect to
# Each cell goes to the weighted mean place of the pins on its nets, each
# net weighing 1 over its other pins, in rounds until the places settle. A
# test multiplexer, and a copied cone's last gate, goes to the pin it
# drives. The controller's registers are also drawn to the middle of the
# logic column's west edge, between the two passes' register channels,
# because the channel between the middle banks has no room for them and
# its wires would cross the macros.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set place {}
foreach entry $muxes {
    lassign $entry name register function_pin
    dict set place [[find_inst $name] getName] [center [find_inst $register]]
}
foreach change $changes {
    set fields [lassign $change kind]
    if {$kind eq "reconnect" && [lindex $fields 0] ne "port"} {
        set owner [find_inst [lindex $fields 0]]
        set net [find_net [lindex $fields 3]]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $new_insts [[$iterm getInst] getName]]
                && ![dict exists $place [[$iterm getInst] getName]]} {
                dict set place [[$iterm getInst] getName] [center $owner]
            }
        }
    }
}

# A comparator's gate that reads a register fixed at a macro's pins goes to
# that register.
dict for {name unit} $new_insts {
    if {[dict exists $place $name]} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set other_inst [$other getInst]
            if {[$other isOutputSignal] && [$other_inst getPlacementStatus] in {FIRM FIXED}
                && [[$other getMTerm] getName] eq "Q"} {
                dict set place $name [center $other_inst]
            }
        }
    }
}
foreach entry $class_pins {
    lassign $entry iterm class
    set name [[$iterm getInst] getName]
    if {[dict exists $place $name]} continue
    foreach member [dict get $classes $class] {
        set net [find_net $member]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other isOutputSignal] && [$other_inst getPlacementStatus] in {FIRM FIXED}
                && [[$other getMTerm] getName] eq "Q"} {
                dict set place $name [center $other_inst]
            }
        }
    }
}
set fixed_place [dict keys $place]

set macros [lsort -integer -index 1 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list $inst [[$inst getBBox] yMin]] : [continue]}
}]]
set anchor ""
set widest 0
for {set index 0} {$index < [llength $macros] - 1} {incr index} {
    set lower [lindex $macros $index 0]
    set upper [lindex $macros $index+1 0]
    if {[string match *u_mem0* [$lower getName]] == [string match *u_mem0* [$upper getName]]} continue
    set column [tcl::mathfunc::max {*}[lmap entry $macros {[[lindex $entry 0] getBBox] xMax}]]
    set anchor [list [expr {$column + 20 * $dbu}] [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]]
    set band [list $column [[$lower getBBox] yMin] [[$upper getBBox] yMax]]
    set channel [list [[$block getCoreArea] xMin] [[$lower getBBox] yMax] [expr {$column + 10 * $dbu}] [[$upper getBBox] yMin]]
}
if {$anchor eq ""} {
    utl::error FLW 989 "memory test ECO: no channel between the two passes' banks"
}

# Take the emptiest square of 30 um within 200 um of the channel's mouth
set bin [expr {30 * $dbu}]
set used {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[dict exists $new_insts [$inst getName]]} continue
    lassign [center $inst] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    dict incr used $key [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
}
set best ""
lassign $anchor mouth_x mouth_y
for {set column_bin [expr {$column / $bin + 1}]} {$column_bin * $bin < [[$block getCoreArea] xMax] - $bin} {incr column_bin} {
    for {set row_bin [expr {($mouth_y - 200 * $dbu) / $bin}]} {$row_bin <= ($mouth_y + 200 * $dbu) / $bin} {incr row_bin} {
        set center_x [expr {$column_bin * $bin + $bin / 2}]
        set center_y [expr {$row_bin * $bin + $bin / 2}]
        set distance [expr {abs($center_x - $mouth_x) + abs($center_y - $mouth_y)}]
        if {$distance > 200 * $dbu} continue
        set area [expr {[dict exists $used [list $column_bin $row_bin]] ? [dict get $used [list $column_bin $row_bin]] : 0}]
        set score [expr {$area / 900.0 + double($distance) / (1000.0 * $dbu)}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $center_x $center_y]
        }
    }
}
if {$best ne ""} {
    set anchor [lrange $best 1 2]
}
say [format "controller drawn to %.1f %.1f um" {*}[lmap value $anchor {expr {double($value) / $dbu}}]]
set anchored {}
foreach entry $new_registers {
    set inst [find_inst [lindex $entry 0]]
    if {[string match u_mbist.* [$inst getName]]} {
        dict set anchored [$inst getName] 1
    }
}

for {set round 0} {$round < 60} {incr round} {
    set moved 0
    dict for {name unit} $new_insts {
        if {$name in $fixed_place} continue
        set inst [$block findInst $name]
        set sum_x 0.0
        set sum_y 0.0
        set sum_weight 0.0
        if {[dict exists $anchored $name]} {
            set sum_x [expr {2.0 * [lindex $anchor 0]}]
            set sum_y [expr {2.0 * [lindex $anchor 1]}]
            set sum_weight 2.0
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] < 2 || [llength $pins] > 64} continue
            set weight [expr {1.0 / ([llength $pins] - 1)}]
            foreach other $pins {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $new_insts $other_name]} {
                    if {![dict exists $place $other_name]} continue
                    lassign [dict get $place $other_name] x y
                } else {
                    lassign [center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                set sum_weight [expr {$sum_weight + $weight}]
            }
        }
        if {$sum_weight == 0} continue
        set new [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]]
        if {![dict exists $place $name] || abs([lindex [dict get $place $name] 0] - [lindex $new 0])
            + abs([lindex [dict get $place $name] 1] - [lindex $new 1]) > $dbu} {
            incr moved
        }
        dict set place $name $new
    }
    if {$moved == 0} break
}

# Keep the new cells out of the middle banks and the channel between them
dict for {name place_at} $place {
    lassign $place_at x y
    lassign $band column bottom top
    if {$x >= $column || $y <= $bottom || $y >= $top} continue
    set margin [expr {15 * $dbu}]
    set choices [list [list [expr {$column - $x}] [expr {$column + $margin}] $y] \
        [list [expr {$y - $bottom}] $x [expr {$bottom - $margin}]] [list [expr {$top - $y}] $x [expr {$top + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
    dict set place $name [list $x $y]
}
set core [$block getCoreArea]
set unplaced 0
dict for {name unit} $new_insts {
    set inst [$block findInst $name]
    if {![dict exists $place $name]} {
        incr unplaced
        dict set place $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    lassign [dict get $place $name] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
    utl::warn FLW 993 "memory test ECO: $unplaced new cells have no placed neighbour and start at the core's center"
}

# Ports at free places on their edges, nearest the cells they connect to
# Each pin takes the shape, layer and grid of the pins already on its edge.
set die [$block getDieArea]
proc edge_pins {edge} {
    global block die
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
                if {$on_edge && [$box getTechLayer] ne "NULL"} {
                    lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] $box]
                }
            }
        }
    }
    return $found
}
set pin_report {}
foreach entry $ports {
    lassign $entry name direction edge
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set xs {}
    foreach iterm [$net getITerms] {
        lappend xs [lindex [center [$iterm getInst]] 0]
    }
    set existing [edge_pins $edge]
    if {[llength $existing] == 0} {
        utl::error FLW 994 "memory test ECO: no pin on the $edge edge to copy"
    }
    set sample [lindex $existing 0 1]
    set layer [$sample getTechLayer]
    set half_width [expr {([$sample xMax] - [$sample xMin]) / 2}]
    set taken [lsort -integer [lmap pin $existing {lindex $pin 0}]]
    set pitch [$layer getPitchX]
    if {$pitch <= 0} {
        set pitch [$layer getPitch]
    }
    set low [lindex $taken 0]
    set high [lindex $taken end]
    set want [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : ($low + $high) / 2}]
    set want [expr {max($low, min($high, $want))}]
    set best ""
    for {set step 0} {$step < 20000 && $best eq ""} {incr step} {
        foreach x [list [expr {$low + (($want - $low) / $pitch + $step) * $pitch}] \
                [expr {$low + (($want - $low) / $pitch - $step) * $pitch}]] {
            if {$x < $low || $x > $high} continue
            set clear 1
            foreach other $taken {
                if {abs($other - $x) < 2 * $pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best $x
                break
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 995 "memory test ECO: no free place for $name on the $edge edge"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$best - $half_width}] [$sample yMin] [expr {$best + $half_width}] [$sample yMax]
    $bpin setPlacementStatus PLACED
    lappend pin_report [format "%s %s edge at x = %.2f um on %s" $name $edge [expr {double($best) / $dbu}] [$layer getName]]
    say "port [lindex $pin_report end]"
    touch $net
}

# Read the constraints again, now that the new ports exist
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Join each class pin to the member nearest its cell, least loaded first
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [center [$iterm getInst]] [[[$iterm getInst] getMaster] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [list [$box xMin] [$box yMin]] port]
    }
    return ""
}
foreach entry $class_pins {
    lassign $entry iterm class
    lassign [center [$iterm getInst]] x y
    set best ""
    set best_cost ""
    foreach member [dict get $classes $class] {
        set net [find_net $member]
        if {$net eq "NULL"} continue
        set driver [driver_place $net]
        if {$driver eq ""} continue
        lassign $driver at master
        set cost [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            set cost [expr {$cost + 50 * $dbu}]
        }
        if {[llength [$net getITerms]] > 6} {
            set cost [expr {$cost + 1000 * $dbu}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    $iterm connect [must $best "member of $class"]
    touch $best
}
say "[llength $class_pins] pins joined to the nearest of their equal nets"

# Scan enable and chains
# Each new scan flop takes the scan enable net nearest it, and joins the
# chain of the nearest flop, right after it.
proc scan_flops {} {
    global block
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict values $::scan_twin]} {
            lappend flops $inst
        }
    }
    return $flops
}
proc upstream {iterm} {
    # Follow a scan input back through buffers to the flop or port that drives it
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $net]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in [dict values $::scan_twin]} {
            return [list flop $inst $net]
        }
        set input [lindex [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0]
        set net [$input getNet]
    }
    return ""
}
set new_flop_names [lmap entry $new_registers {[find_inst [lindex $entry 0]] getName}]
proc chains {} {
    global block
    set next {}
    set first {}
    foreach inst [scan_flops] {
        set from [upstream [$inst findITerm SCD]]
        if {$from eq ""} continue
        lassign $from kind source
        if {$kind eq "port"} {
            dict set first $source $inst
        } else {
            dict set next [$source getName] $inst
        }
    }
    set result {}
    dict for {port inst} $first {
        set order {}
        while {$inst ne ""} {
            lappend order $inst
            set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : ""}]
            if {[llength $order] > 100000} break
        }
        dict set result $port $order
    }
    return $result
}
set before [chains]
dict for {port order} $before {
    say "scan chain from $port: [llength $order] flops before"
}
set enable_nets {}
foreach inst [scan_flops] {
    if {[$inst getName] in $new_flop_names} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
        dict set enable_nets [$net getName] $net
    }
}
set chain_of {}
dict for {port order} $before {
    foreach inst $order {
        dict set chain_of [$inst getName] $port
    }
}
# Where to cut the hop from a flop's output net to the next scan input or
# scan port. Walking back from that input, a buffer stays on the new flop's
# side only while the hop is the one load of its output, so that a net that
# also feeds the function keeps its driver and is cut at its scan load.
proc scan_hop {hop q_net} {
    set net [[lindex $hop 1] getNet]
    while {$net ne $q_net} {
        set loads [llength [$net getBTerms]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads != 1 || $driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} break
        set input [lindex [lmap i [[$driver getInst] getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0]
        set hop [list pin $input]
        set net [$input getNet]
    }
    return $hop
}
proc tied_input {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
foreach name $new_flop_names {
    set inst [$block findInst $name]
    lassign [center $inst] x y

    # Scan enable from the nearest enable net with room
    set best ""
    set best_cost ""
    dict for {net_name net} $enable_nets {
        set driver [driver_place $net]
        if {$driver eq ""} continue
        set at [lindex $driver 0]
        set cost [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y) + ([llength [$net getITerms]] > 8 ? 200 * $dbu : 0)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    [$inst findITerm SCE] connect [must $best "scan enable net near $name"]
    touch $best

    # Join the chain after the nearest flop
    set nearest ""
    set nearest_cost ""
    dict for {flop_name port} $chain_of {
        set flop [$block findInst $flop_name]
        lassign [center $flop] fx fy
        set cost [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $cost < $nearest_cost} {
            set nearest $flop
            set nearest_cost $cost
        }
    }
    set port [dict get $chain_of [$nearest getName]]
    set order [dict get $before $port]
    set index [lsearch -exact $order $nearest]
    if {$index == [llength $order] - 1 && [tied_input $inst]} {
        set index [expr {$index - 1}]
        set nearest [lindex $order $index]
    }
    set output [$nearest findITerm Q]
    set q_net [$output getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "[$nearest getName]_scan_q"]
        $output connect $q_net
    }

    # The hop that leaves the nearest flop toward the next one
    if {$index < [llength $order] - 1} {
        set hop [scan_hop [list pin [[lindex $order $index+1] findITerm SCD]] $q_net]
    } else {
        set out_port [$block findBTerm "scan_out\[[string range $port [string first \[ $port]+1 end-1]\]"]
        set hop [scan_hop [list port $out_port] $q_net]
    }
    set new_q [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $q_net
    touch $q_net
    touch $new_q
    touch [[lindex $hop 1] getNet]
    [lindex $hop 1] disconnect
    [lindex $hop 1] connect $new_q
    set order [linsert $order [expr {$index + 1}] $inst]
    dict set before $port $order
    dict set chain_of $name $port
}
set after [chains]
set scan_places {}
dict for {port order} $after {
    set last [lindex $order end]
    say [format "scan chain from %s: %d flops after, ending on %s" $port [llength $order] [$last getName]]
    if {[tied_input $last]} {
        utl::error FLW 996 "memory test ECO: chain from $port ends on a synchronizer's first stage"
    }
    set position 0
    foreach inst $order {
        incr position
        if {[$inst getName] in $new_flop_names} {
            lappend scan_places [list [$inst getName] $port $position]
        }
    }
}

# Clock each new register from its net in the patch
# A leaf is a clock net whose loads are all registers, latches' clock pins
# or macros. The new register takes the nearest leaf of its own tree with
# fewer than 8 loads within 100 um, or else a new leaf buffer, of the kind
# that drives the nearest leaf, on that leaf's parent net.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_root {iterm} {
    # Source and inversions from a clock pin back to a port or a clock gate
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [clock_driver $net]
        if {$driver eq ""} {
            return [list none $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            return [list [$inst getName] $inversions]
        }
        if {[string match sg13g2_inv* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf* $master]} {
            return [list "logic [$inst getName]" $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none $inversions]
}
set leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} continue
    set output [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        if {[[$iterm getMTerm] getName] eq "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
            incr sinks
        } else {
            incr buffers
        }
    }
    if {$sinks == 0 || $buffers > 0} continue
    set sample ""
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            set sample $iterm
            break
        }
    }
    dict set leaves [$net getName] [list $inst [clock_root $sample]]
}
say "[dict size $leaves] clock leaves found"
set clock_report {}
set new_leaves 0
foreach entry $new_registers {
    lassign $entry name source inversions
    set inst [find_inst $name]
    lassign [center $inst] x y
    set want [list $source [expr {$inversions % 2}]]
    set ranked {}
    dict for {net_name leaf} $leaves {
        lassign $leaf driver root
        if {[list [lindex $root 0] [expr {[lindex $root 1] % 2}]] ne $want} continue
        lassign [center $driver] dx dy
        lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $net_name]
    }
    set ranked [lsort -integer -index 0 $ranked]
    if {[llength $ranked] == 0} {
        utl::error FLW 997 "memory test ECO: no clock leaf of $source for $name"
    }
    set chosen ""
    foreach candidate $ranked {
        lassign $candidate distance net_name
        if {$distance > 100 * $dbu} break
        if {[llength [[$block findNet $net_name] getITerms]] - 1 < 8} {
            set chosen $net_name
            break
        }
    }
    if {$chosen eq ""} {
        # New leaf buffer beside the register, on the parent of the nearest
        # leaf that has room for it
        foreach candidate $ranked {
            set leaf_driver [lindex [dict get $leaves [lindex $candidate 1]] 0]
            set parent [[$leaf_driver findITerm A] getNet]
            if {[llength [$parent getITerms]] - 1 >= 8} continue
            incr new_leaves
            set buffer_name "mbist_clkbuf_$new_leaves"
            set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
            dict set new_insts $buffer_name "controller"
            $buffer setLocation [expr {$x - $x % [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
            $buffer setPlacementStatus PLACED
            set leaf_net [odb::dbNet_create $block "clknet_mbist_$new_leaves"]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [lindex [lmap i [$buffer getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] connect $leaf_net
            touch $parent
            dict set leaves [$leaf_net getName] [list $buffer $want]
            set chosen [$leaf_net getName]
            break
        }
    }
    if {$chosen eq ""} {
        set chosen [lindex $ranked 0 1]
        utl::warn FLW 998 "memory test ECO: no room for a new leaf near $name; it joins [lindex $ranked 0 1]"
    }
    set net [$block findNet $chosen]
    [$inst findITerm CLK] connect $net
    touch $net
}

# Check each new register's clock against the patch
set wrong 0
foreach entry $new_registers {
    lassign $entry name source inversions
    set inst [find_inst $name]
    set found [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm CLK] getNet]
    lappend clock_report [list $name [$net getName] [expr {[llength [$net getITerms]] - 1}] $found]
    if {[lindex $found 0] ne $source || [lindex $found 1] % 2 != $inversions % 2} {
        incr wrong
        puts "eco: $name is clocked from $found, the patch from $source with $inversions inversions"
    }
}
if {$wrong > 0} {
    utl::error FLW 999 "memory test ECO: $wrong new registers are clocked from the wrong net"
}
set leaf_loads {}
foreach item $clock_report {
    dict set leaf_loads [lindex $item 1] [lindex $item 2]
}
say "[llength $new_registers] new registers clocked as in the patch, on [dict size $leaf_loads] leaves ($new_leaves new), at most [tcl::mathfunc::max 0 {*}[dict values $leaf_loads]] loads a leaf"

# Legalize the new cells with every other cell held
proc hold_others {new_insts} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_insts [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}
proc release {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
set held [hold_others $new_insts]
set fence [odb::dbBlockage_create $block {*}$channel]
detailed_placement
odb::dbBlockage_destroy $fence
release $held
check_placement -verbose
say "[dict size $new_insts] new cells placed, [llength [moved_cells]] cells of the start moved"
set spans {}
dict for {name unit} $new_insts {
    lassign [center [$block findInst $name]] x y
    dict lappend spans $unit [list $x $y]
}
dict for {unit points} $spans {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    say [format "  %s: %d cells within x %.0f to %.0f um, y %.0f to %.0f um" $unit [llength $points] \
        [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}

# Route the changed nets globally and time the design on the global routes
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
source $::env(ECO_LAYER_RC)
estimate_parasitics -global_routing
foreach corner {slow fast} {
    say [format "global routes: %s corner worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout}

# Repair slew, capacitance, setup and hold on the changed nets
# Only the new cells and the changed nets may change, so that no cell of
# the start database is sized and none of its paths is repaired again. A
# repair may size a new cell or buffer a changed net, and the new cells are
# then legalized with every other cell held.
set repaired {}
set resized {}
# Nets from the macros' input pins back to their registers, through every
# cell of the start, are held out of repair even where the change list
# touches them, because a buffer there would add a hold cell at a macro pin.
proc macro_pin_nets {} {
    global block new_insts
    set found {}
    set pending {}
    foreach inst [$block getInsts] {
        if {![string match RM_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [lindex $pending $index]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $new_insts [$driver getName]] || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $found
}
proc repair {label commands} {
    global block new_insts touched repaired resized start_places
    set frozen [macro_pin_nets]
    set kept 0
    set held_cells {}
    set masters {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set masters $name [[$inst getMaster] getName]
        if {[dict exists $new_insts $name] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
    set held_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $touched $name]} {
            if {![dict exists $frozen $name]} continue
            incr kept
        }
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    say "repair on $label: [dict size $frozen] nets at the macros' input pins held, $kept of them touched by the change"

    global_route -start_incremental
    set held [hold_others $new_insts]
    foreach command $commands {
        {*}$command
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    # New and resized cells of this round
    set added 0
    set sized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed 0
        if {![dict exists $masters $name]} {
            dict set new_insts $name "repair"
            lappend repaired $name
            incr added
            set changed 1
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr sized
            set changed 1
            if {[dict exists $start_places $name] && ![dict exists $new_insts $name]} {
                lappend resized [list $name [lindex [dict get $start_places $name] 2]]
                dict set new_insts $name "resized"
            }
        }
        if {$changed} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    touch [$iterm getNet]
                }
            }
        }
    }
    detailed_placement
    release $held
    check_placement -verbose
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    say "repair on $label: $added cells added, $sized cells sized, [llength [moved_cells]] cells of the start moved so far"
}
repair "global routes" [list \
    [list repair_design -cap_margin $::env(ECO_CAP_MARGIN)] \
    [list repair_timing -setup -skip_placing_again -skip_cell_moves -skip_buffer_removal] \
    [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_placing_again -skip_cell_moves]]

# Worst slack of the paths through the new cells
proc changed_paths {label} {
    global block new_insts
    set through {}
    dict for {name unit} $new_insts {
        if {$unit eq "resized"} continue
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            lappend through $name
        }
    }
    set pins [get_pins -of_objects [get_cells $through]]
    set worst {}
    foreach corner {slow fast} {
        foreach kind {max min} {
            set check [expr {$kind eq "max" ? "setup" : "hold"}]
            foreach path [find_timing_paths -through $pins -path_delay $kind -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                say [format "%s: changed paths, %s corner %s slack %.3f ns, %s to %s" $label $corner $check $slack \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
                    dict set worst $check $slack
                }
            }
        }
    }
    return $worst
}

# Route in detail and repair antennas
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $::env(ECO_DRC) -verbose 1]
proc route {} {
    global route_args
    detailed_route {*}$route_args
    for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    say "routed, [llength [moved_cells]] cells of the start moved so far"
}
route

# Repair the changed paths again on the routed wires while they miss
for {set round 1} {$round <= 2} {incr round} {
    extract "routed, round $round"
    set worst [changed_paths "routed, round $round"]
    set missed [expr {[dict get $worst setup] < 0 || [dict get $worst hold] < 0}]
    foreach corner {slow fast} {
        lassign [dict get $worst_slacks "start" $corner] start_setup start_hold
        lassign [dict get $worst_slacks "routed, round $round" $corner] setup hold
        if {$setup < min(0, $start_setup) || $hold < min(0, $start_hold)} {
            set missed 1
        }
    }
    if {!$missed} break
    repair "routed wires, round $round" [list \
        [list repair_timing -setup -skip_placing_again -skip_cell_moves -skip_buffer_removal] \
        [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_placing_again -skip_cell_moves]]
    route
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# Report moves, timing and the changed paths
set moved [moved_cells]
# Count the cells and area that the stage added and removed, by unit
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set added_area 0.0
set by_unit {}
dict for {name unit} $new_insts {
    if {$unit eq "resized"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set added_area [expr {$added_area + $area}]
    dict incr by_unit $unit
}
set removed_area 0.0
foreach item $removed {
    set master [$db findMaster [lindex $item 1]]
    set removed_area [expr {$removed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
say [format "cells added %d (%s), %.1f um2; removed %d, %.1f um2; net %.1f um2, %.3f%% of the core of %.1f um2" \
    [tcl::mathop::+ 0 {*}[dict values $by_unit]] [join [lmap {unit count} $by_unit {string cat "$unit $count"}] ", "] \
    $added_area [llength $removed] $removed_area [expr {$added_area - $removed_area}] \
    [expr {100.0 * ($added_area - $removed_area) / $core_area}] $core_area]
say "cells moved: [llength $moved]"
foreach item [lrange $moved 0 19] {
    say "  moved [lindex $item 0] ([lindex $item 1] -> [lindex $item 2])"
}
say "nets rerouted: [dict size $touched]"
extract "final"

changed_paths "final"
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format full_clock_expanded
    report_checks -path_delay min -corner $corner -format full_clock_expanded
}

# Write the database, its constraints and the change report
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
write_def $::env(ECO_OUT_DEF)
set channel [open $::env(ECO_REPORT) w]
puts $channel [join $report_lines "\n"]
puts $channel "\nclocking of the new registers: register, leaf net, loads, source"
foreach item $clock_report {
    puts $channel "  [join $item { }]"
}
puts $channel "\nnew scan flops: register, chain, place counted from its scan input"
foreach item $scan_places {
    puts $channel "  [join $item { }]"
}
puts $channel "\ncells removed"
foreach item $removed {
    puts $channel "  [join $item { }]"
}
puts $channel "\ncells resized"
foreach item $resized {
    puts $channel "  [join $item { }]"
}
puts $channel "\nnets rerouted"
foreach name [lsort [dict keys $touched]] {
    puts $channel "  $name"
}
puts $channel "\ncells added by repair"
foreach name $repaired {
    puts $channel "  $name"
}
close $channel
say "[file tail $::env(ECO_OUT)] written in [expr {[clock seconds] - $started}] s"
