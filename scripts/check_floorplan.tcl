# Floorplan and scan targets of a placed or routed level

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "ok   $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_LEFS)] {
    if {![file isfile $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}

# Placed layout, unless CHECK_STAGE names the final one
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed final}} {
    puts "FAIL CHECK_STAGE is $stage, not placed or final"
    exit 1
}

# Inputs of the final stage
set needed(icf_lane) {CHECK_NETLIST CHECK_RELEASED}
set needed(mawenzi_icf) {CHECK_RELEASED CHECK_LANE_DEF}
if {$stage eq "final" && [info exists needed($level)]} {
    foreach name $needed($level) {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            puts "FAIL $name is not set or not a file, and the final stage needs it"
            exit 1
        }
    }
}
proc stage_input {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        if {![file isfile $::env($name)]} {
            verdict 0 "missing $::env($name)"
            return ""
        }
        return $::env($name)
    }
    puts "     $name not given, so its targets are held on the final layout alone"
    return ""
}

# Figures of the specification (Memories) and the memory table
source [file join [file dirname [file normalize [info script]]] memory_table.tcl]
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_size {702.83 136.97}
set lane_macros 4
set top_macros 1
set lanes_in_top 4

# Read the flow's settings, those of an included file first. A
# configuration includes another by its path from its own folder.
proc read_settings {config} {
    set settings [dict create]
    set channel [open $config]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*include\s+\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)/(\S+)\)\s*$} $line -> path]} {
            set settings [dict merge $settings [read_settings [file join [file dirname $config] $path]]]
        } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $channel
    return $settings
}
set settings [read_settings $::env(CHECK_CONFIG)]
proc setting {key} {
    global settings
    if {![dict exists $settings $key]} {
        verdict 0 "setting $key is missing"
        return ""
    }
    return [dict get $settings $key]
}

# Read the placed design
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
puts "check_floorplan: $level, $stage layout, die [um [$die dx]] x [um [$die dy]] um"

# Utilization of cells and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

# ECO level against its start layout
# CHECK_START_DEF names the routed layout that an ECO began from. The
# outline must then equal the start's, and the area that the ECO adds must
# stay within CHECK_ADDED_SHARE percent of the lane core, which replaces the
# utilization band of the synthesized netlist.
set start_def ""
if {[info exists ::env(CHECK_START_DEF)] && $::env(CHECK_START_DEF) ne ""} {
    set start_def $::env(CHECK_START_DEF)
    if {![file isfile $start_def]} {
        verdict 0 "missing $start_def"
        set start_def ""
    }
}
proc start_layout {file} {
    set db [ord::get_db]
    set area 0.0
    set die {}
    set units 0
    set listing 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> units]} {
        } elseif {[regexp {^DIEAREA\s+(.*);} $line -> box]} {
            set die [regexp -all -inline {\-?\d+} $box]
        } elseif {[regexp {^COMPONENTS\s} $line]} {
            set listing 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$listing && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
            set master [$db findMaster $name]
            if {$master ne "NULL" && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
    }
    close $channel
    return [list $units $die $area]
}
proc check_start {lane_core} {
    global start_def die dbu used
    lassign [start_layout $start_def] units start_die start_used
    set this_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    verdict [expr {$units == $dbu && $start_die eq $this_die}] \
        "outline ($this_die) equal to the start's ($start_die) in $start_def"
    set share [expr {[info exists ::env(CHECK_ADDED_SHARE)] ? $::env(CHECK_ADDED_SHARE) : 1}]
    set added [expr {($used - $start_used) / $dbu / $dbu}]
    set limit [expr {$share / 100.0 * $lane_core}]
    puts [format "figure added_area_um2 %.1f" $added]
    puts [format "figure added_share_percent %.3f" [expr {100.0 * $added / $lane_core}]]
    verdict [expr {$added <= $limit}] \
        [format "ECO adds %.1f um2 over the start's %.1f um2, %.3f%% of the lane core of %.1f um2, at most %s%%" \
            $added [expr {$start_used / $dbu / $dbu}] [expr {100.0 * $added / $lane_core}] $lane_core $share]
}

# Port edges: the side of the die each port's pin touches
proc port_side {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
        }
    }
    return none
}
proc check_sides {rules} {
    global block
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        foreach {pattern side} $rules {
            if {[string match $pattern $name]} {
                incr count
                if {[port_side $bterm] ne $side} {
                    lappend wrong "$name ([port_side $bterm], not $side)"
                }
                break
            }
        }
    }
    verdict [expr {![llength $wrong]}] "pin sides of $count ports[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"
}

# Ports that fit a pattern all lie between low and high along one axis
proc check_span {pattern low high axis} {
    global block
    set count 0
    set outside {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set position [expr {$axis eq "x" ? [um [$box xMin]] : [um [$box yMin]]}]
            if {$position < $low || $position > $high} {
                lappend outside [$bterm getName]
            }
        }
    }
    verdict [expr {$count && ![llength $outside]}] [format "%d ports %s within %s %.1f to %.1f um%s" \
        $count $pattern $axis $low $high [expr {[llength $outside] ? ": [lrange $outside 0 5]" : ""}]]
}

# Routing layers: settings, signal pins and supply straps
proc layer_level {name} {
    global block
    return [[[$block getTech] findLayer $name] getRoutingLevel]
}
proc check_layers {bottom top supply} {
    global block
    verdict [expr {[setting MIN_ROUTING_LAYER] eq $bottom && [setting MAX_ROUTING_LAYER] eq $top}] \
        "signal layers $bottom to $top in the flow's settings"
    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[layer_level [[$box getTechLayer] getName]] > [layer_level $top]} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    verdict [expr {![llength $high]}] "signal pins at or below $top[expr {[llength $high] ? ": [lrange $high 0 5]" : ""}]"
    set layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    verdict [dict exists $layers $supply] "supply pins on $supply (found [dict keys $layers])"
}

# Special wire shapes of the supply nets on one layer
proc supply_shapes {layer} {
    global block
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend shapes $box
                }
            }
        }
    }
    return $shapes
}

# Scan chains: follow each chain from its input port to its output port
proc load_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
# Loads of a net behind buffers and inverters, with the inversions on the way
proc reached_loads {net} {
    set found {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found port [$bterm getName] $parity
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] [expr {$kind eq "inv" ? !$parity : $parity}]
                    }
                }
            } else {
                lappend found pin $iterm $parity
            }
        }
    }
    return $found
}

proc follow_chain {in_name out_name} {
    global block
    set bterm [$block findBTerm $in_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "no net on $in_name"]
    }
    return [follow_net [$bterm getNet] $out_name]
}
proc follow_net {net out_name} {
    set chain {}
    for {set step 0} {$step < 100000} {incr step} {
        set next {}
        set done 0
        foreach {kind object parity} [reached_loads $net] {
            if {$kind eq "port" && $object eq $out_name} {
                set done 1
            } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
                lappend next [$object getInst]
            } elseif {$kind eq "pin" && [string match "scan_in*" [[$object getMTerm] getName]]} {
                return [list $chain "block [[$object getInst] getName]/[[$object getMTerm] getName]"]
            }
        }
        if {$done && ![llength $next]} {
            return [list $chain ""]
        }
        if {[llength $next] != 1} {
            return [list $chain "broken after [llength $chain] flops ([llength $next] scan inputs next)"]
        }
        set inst [lindex $next 0]
        lappend chain $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            return [list $chain "open Q after [llength $chain] flops"]
        }
    }
    return [list $chain "loops"]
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
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set iterm ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                        set iterm $input
                    }
                }
            }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}
proc check_chains {chains} {
    global block
    set flops {}
    set plain 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            dict set flops [$inst getName] 0
        } elseif {[string match sg13g2_df* $master]} {
            incr plain
        }
    }
    verdict [expr {$plain == 0}] "every flop is a scan flop ($plain plain flops)"
    foreach {number clock} $chains {
        lassign [follow_chain "scan_in\[$number\]" "scan_out\[$number\]"] chain problem

        # A lane's chain leaves the lane on its scan_out of the same number
        if {[string match "block *" $problem]} {
            set lane u_lane[expr {$number / 4}]
            set pin "scan_in\[[expr {$number % 4}]\]"
            set entered [lindex $problem 1]
            verdict [expr {$entered eq "$lane/$pin"}] "chain $number enters $entered, wants $lane/$pin"
            set inst [$block findInst $lane]
            set output "NULL"
            if {$inst ne "NULL"} {
                set output [$inst findITerm "scan_out\[[expr {$number % 4}]\]"]
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                verdict 0 "chain $number has no net on $lane/scan_out\[[expr {$number % 4}]\]"
                continue
            }
            lassign [follow_net [$output getNet] "scan_out\[$number\]"] tail problem
            set chain [concat $chain $tail]
            verdict [expr {$problem eq ""}] "chain $number from $lane/scan_out\[[expr {$number % 4}]\] to scan_out\[$number\], [llength $chain] flops of the top $problem"
            foreach inst $chain {
                dict incr flops [$inst getName]
            }
            continue
        }
        verdict [expr {$problem eq ""}] "chain $number from scan_in to scan_out, [llength $chain] flops $problem"
        set clocks {}
        foreach inst $chain {
            dict incr flops [$inst getName]
            dict set clocks [clock_port $inst] 1
        }
        verdict [expr {[dict keys $clocks] eq [list $clock]}] "chain $number on $clock alone (found [dict keys $clocks])"
        if {[llength $chain]} {
            verdict [expr {![tied_input [lindex $chain end]]}] "chain $number ends off a synchronizer's first stage"
        }
    }
    set missing [dict keys [dict filter $flops value 0]]
    set twice [dict keys [dict filter $flops script {name count} {expr {$count > 1}}]]
    verdict [expr {![llength $missing] && ![llength $twice]}] \
        "each of [dict size $flops] scan flops in one chain ([llength $missing] in none, [llength $twice] in several)"
}

# Macro facts
proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc find_inst {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# SRAM read registers at their pins, as the flow counts them
source [file join [file dirname [file dirname [file normalize [info script]]]] flow read_registers.tcl]
proc read_registers {level keepout} {
    global block
    set ::env(DESIGN_NAME) $level
    set ::env(SRAM_PIN_KEEPOUT) $keepout
    lassign [count_read_registers $block [expr {$keepout + 15.0}]] near total
    verdict [expr {$total > 0 && $near == $total}] "$near of $total SRAM read registers at their pins"
}

# Memory macros: count, shape, released list
proc check_macros {instances count} {
    global macro_master macro_size
    set names [lsort -unique [lmap inst $instances {[$inst getMaster] getName}]]
    verdict [expr {[llength $instances] == $count && $names eq [list $macro_master]}] \
        "[llength $instances] memory macros of $names, wants $count of $macro_master"
    foreach name $names {
        set master [[ord::get_db] findMaster $name]
        lassign $macro_size width height
        verdict [expr {abs([um [$master getWidth]] - $width) < 0.005 && abs([um [$master getHeight]] - $height) < 0.005}] \
            [format "%s is %.2f x %.2f um, specified %.2f x %.2f um" $name [um [$master getWidth]] [um [$master getHeight]] $width $height]
    }
    set released [stage_input CHECK_RELEASED]
    if {$released ne ""} {
        set channel [open $released]
        set kit [split [string trim [read $channel]] "\n"]
        close $channel
        foreach name $names {
            verdict [expr {$name in $kit}] "$name in the kit's released macro list ([llength $kit] shapes)"
        }
    }
}

if {$level eq "icf_lane"} {
    # Outline and utilization
    set target [setting LANE_UTILIZATION]
    verdict [expr {$target == 54}] "utilization target $target%"
    verdict [expr {$utilization >= $target && $utilization <= $target + 14}] \
        [format "%s utilization %.1f%%, between %d%% and %d%%" $stage $utilization $target [expr {$target + 14}]]
    # The core is the narrowest that stacks into a 2:1 block under the
    # top's strips, and the die adds the margins
    set site [[lindex [$block getRows] 0] getSite]
    set margin_x [expr {[um [$die dx]] - [um [$core dx]]}]
    set margin_y [expr {[um [$die dy]] - [um [$core dy]]}]
    set block_width [expr {4 * [um [$die dx]] + 3 * [setting TOP_LANE_CHANNEL] + 2 * [setting TOP_DIE_MARGIN]}]
    set block_height [expr {[um [$die dy]] + [setting TOP_STRIPS] + 2 * [setting TOP_DIE_MARGIN]}]
    set spare [expr {$block_width / 2 - $block_height}]
    verdict [expr {[um [$core dx]] >= [setting LANE_MIN_WIDTH] && $spare >= 0 && $spare < 2 * [um [$site getWidth]] + [um [$site getHeight]]}] \
        [format "core %.2f x %.2f um, block %.2f um wide with %.2f um of height to spare" [um [$core dx]] [um [$core dy]] $block_width $spare]
    set extra_y [expr {$margin_y / 2 - [setting LANE_DIE_MARGIN]}]
    verdict [expr {abs($margin_x - 2 * [setting LANE_DIE_MARGIN]) < 0.5 && $extra_y > -0.005 && $extra_y < [um [$site getHeight]]}] \
        [format "die %.2f x %.2f um, margins of %s um" [um [$die dx]] [um [$die dy]] [setting LANE_DIE_MARGIN]]

    # The specified figure counts the synthesized cells, each plain flop as its
    # scan twin, and the macros. The outline rounds the core up to whole rows,
    # so the figure lies at most one row's share below the target.
    set netlist [stage_input CHECK_NETLIST]
    if {$start_def ne ""} {
        check_start [expr {[um [$core dx]] * [um [$core dy]]}]
    } elseif {$netlist ne ""} {
        set db [ord::get_db]
        set area 0.0
        set count 0
        set unknown {}
        set channel [open $netlist]
        while {[gets $channel line] >= 0} {
            if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> name instance]} continue
            if {$name eq "module"} continue
            if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
                set name sg13g2_s$flop
            }
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                dict incr unknown $name
                continue
            }
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        close $channel
        verdict [expr {[dict size $unknown] == 0}] "every synthesized cell has an abstract ([dict size $unknown] masters unknown[expr {[dict size $unknown] ? ": [lrange [dict keys $unknown] 0 5]" : ""}])"
        set site [[lindex [$block getRows] 0] getSite]
        set floor [expr {$target * (1.0 - double([$site getHeight]) / [$core dy])}]
        set specified [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
        verdict [expr {$count > 0 && $specified <= $target + 0.005 && $specified >= $floor}] \
            [format "specified utilization %.2f%% of %d synthesized cells with scan flops and macros, between %.2f%% and %d%%" \
                $specified $count $floor $target]
    }

    # Memory macros
    check_macros [find_inst *] $lane_macros

    # Banks: each pass a pair, A facing down (R0) over B facing up (MX),
    # pass 0 north, all on the west edge
    set rows [read_memory_table $::env(MEMORY_TABLE) icf_lane]
    if {[catch {find_table_macros $block $rows} found]} {
        verdict 0 "memory table: $found"
        set found {}
    }
    set order {}
    foreach {row inst} $found {
        set memory [dict get $row memory]
        set bank [dict get $row bank]
        set orient [expr {$bank eq "A" ? "R0" : "MX"}]
        lassign [macro_box $inst] x1 y1 x2 y2
        verdict [expr {[$inst getOrient] eq $orient}] "$memory bank $bank turned [$inst getOrient], wants $orient with pins facing [expr {$orient eq "R0" ? "south" : "north"}]"
        verdict [expr {abs($x1 - [um [$core xMin]]) < 0.01}] "$memory bank $bank on the core's west edge"
        lappend order [list $memory $bank $inst $y1 $y2]

        # Keep-out: a blockage round the macro, wide on the pin edge, and no cell inside it
        set pin_gap [setting LANE_PIN_KEEPOUT]
        set side_gap [setting LANE_KEEPOUT]
        set want_below [expr {$orient eq "R0" ? $pin_gap : $side_gap}]
        set want_above [expr {$orient eq "MX" ? $pin_gap : $side_gap}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[um [$box xMax]] >= $x2 + $side_gap - 0.01
                && [um [$box yMin]] <= max([um [$core yMin]], $y1 - $want_below) + 0.01
                && [um [$box yMax]] >= min([um [$core yMax]], $y2 + $want_above) - 0.01
                && [um [$box xMin]] <= $x1 + 0.01} {
                set covered 1
            }
        }
        verdict $covered "$memory bank $bank keep-out of $want_below um below, $want_above um above, $side_gap um east"
        set inside {}
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock]} continue
            set box [$cell getBBox]
            if {[um [$box xMin]] < $x2 + $side_gap && [um [$box yMax]] > $y1 - $want_below && [um [$box yMin]] < $y2 + $want_above} {
                lappend inside [$cell getName]
            }
        }
        verdict [expr {![llength $inside]}] "$memory bank $bank keep-out free of cells ([llength $inside] inside)"
    }
    set tops [lmap entry $order {lindex $entry 3}]
    set names [lmap entry $order {format "%s %s" [lindex $entry 0] [lindex $entry 1]}]
    verdict [expr {[llength $tops] == 4 && $tops eq [lsort -real -decreasing $tops]}] "banks stacked north to south as [join $names {, }]"
    # Either both pairs whole, a register channel inside each and the
    # datapath between them, or each pair split round its stage unit, the
    # two middle banks back to back across one channel
    if {[llength $order] == 4} {
        set inside0 [expr {[lindex $order 0 3] - [lindex $order 1 4]}]
        set inside1 [expr {[lindex $order 2 3] - [lindex $order 3 4]}]
        set between [expr {[lindex $order 1 3] - [lindex $order 2 4]}]
        set wanted [setting LANE_PAIR_CHANNEL]
        if {[dict exists $settings LANE_UNITS_BETWEEN_BANKS] && [dict get $settings LANE_UNITS_BETWEEN_BANKS]} {
            verdict [expr {abs($between - $wanted) < 4}] \
                [format "register channel of %.2f um between the middle banks, %.2f wanted" $between $wanted]
            verdict [expr {$inside0 > 2 * $wanted && $inside1 > 2 * $wanted}] \
                [format "stage unit bands of %.0f and %.0f um inside the pairs" $inside0 $inside1]
        } else {
            verdict [expr {abs($inside0 - $wanted) < 4 && abs($inside1 - $wanted) < 4}] \
                [format "register channels of %.2f and %.2f um inside the pairs, %.2f wanted" $inside0 $inside1 $wanted]
            verdict [expr {$between > 2 * $wanted}] [format "datapath band of %.0f um between the pairs" $between]
        }
    }

    # Read registers at their macro's pins
    read_registers icf_lane [setting LANE_PIN_KEEPOUT]

    # Pins at the ends of the logic column east of the macros
    check_sides {clk north rst_n north in_valid north in_data* north in_ready north scan_en north test_mode north
        scan_in* north out_valid south out_data* south scan_out* south}
    set column [um [$core xMin]]
    foreach inst [find_inst *] {
        set column [expr {max($column, [lindex [macro_box $inst] 2])}]
    }
    set outside {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            if {[um [[$pin getBBox] xMin]] < $column} {
                lappend outside [$bterm getName]
            }
        }
    }
    verdict [expr {![llength $outside]}] [format "signal pins east of the macros (x > %.1f um)%s" $column [expr {[llength $outside] ? ": [lrange $outside 0 5]" : ""}]]

    # Layers and grid
    check_layers Metal2 Metal5 TopMetal1
    set over 0
    foreach inst [find_inst *] {
        lassign [macro_box $inst] x1 y1 x2 y2
        set straps 0
        foreach box [supply_shapes Metal5] {
            if {[um [$box xMin]] < $x2 && [um [$box xMax]] > $x1 && [um [$box yMin]] >= $y1 && [um [$box yMax]] <= $y2} {
                incr straps
            }
        }
        if {$straps >= 2} {
            incr over
        }
    }
    verdict [expr {$over == 4}] "Metal5 straps across $over of 4 macros"

    # Scan
    check_chains {0 clk 1 clk 2 clk 3 clk}
} elseif {$level eq "mawenzi_icf"} {
    # Outline
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict [expr {abs($ratio - 2.0) < 0.02}] [format "die %.0f x %.0f um, ratio %.3f, long side east-west" [um [$die dx]] [um [$die dy]] $ratio]
    set lane_master [[ord::get_db] findMaster icf_lane]
    if {$lane_master ne "NULL"} {
        set expected [expr {4 * [um [$lane_master getWidth]] + 3 * [setting TOP_LANE_CHANNEL] + 2 * [setting TOP_DIE_MARGIN]}]
        verdict [expr {abs([um [$die dx]] - $expected) < 0.5}] [format "die %.2f um wide, four lanes, three channels and the margins make %.2f um" [um [$die dx]] $expected]
    }

    # Lanes in one row, lane 0 west, plain channels of at most 40 um
    set lanes {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set found [find_inst "u_lane$lane"]
        verdict [expr {[llength $found] == 1}] "u_lane$lane placed"
        if {[llength $found] == 1} {
            set inst [lindex $found 0]
            lappend lanes [macro_box $inst]
            verdict [expr {[[$inst getMaster] getName] eq "icf_lane" && [$inst getOrient] eq "R0"}] \
                "u_lane$lane is [[$inst getMaster] getName] turned [$inst getOrient], wants icf_lane in R0 with inputs north"
        }
    }
    set partitions {}
    set own {}
    foreach inst [find_inst *] {
        if {[[$inst getMaster] getName] eq "icf_lane"} {
            lappend partitions $inst
        } else {
            lappend own $inst
        }
    }
    verdict [expr {[llength $partitions] == $lanes_in_top}] "[llength $partitions] lanes in the top, wants $lanes_in_top"
    if {[llength $lanes] == 4} {
        set row_ok 1
        for {set lane 1} {$lane < 4} {incr lane} {
            set channel [expr {[lindex $lanes $lane 0] - [lindex $lanes $lane-1 2]}]
            if {abs([lindex $lanes $lane 1] - [lindex $lanes 0 1]) > 0.01 || $channel <= 0 || $channel > 40.01} {
                set row_ok 0
            }
            puts [format "     channel %d-%d: %.2f um" [expr {$lane - 1}] $lane $channel]
        }
        verdict $row_ok "lanes in one row from west to east, channels of at most 40 um"

        # Plain channels: no cell between two lanes, beside the lanes' height
        set crowded {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "icf_lane"} continue
            lassign [macro_box $inst] x1 y1 x2 y2
            for {set lane 1} {$lane < 4} {incr lane} {
                if {$x2 > [lindex $lanes $lane-1 2] && $x1 < [lindex $lanes $lane 0]
                    && $y2 > [lindex $lanes 0 1] && $y1 < [lindex $lanes 0 3]} {
                    lappend crowded [$inst getName]
                }
            }
        }
        verdict [expr {![llength $crowded]}] "channels free of cells ([llength $crowded] inside[expr {[llength $crowded] ? ": [lrange $crowded 0 5]" : ""}])"
        set north_strip [expr {[um [$core yMax]] - [lindex $lanes 0 3]}]
        set south_strip [expr {[lindex $lanes 0 1] - [um [$core yMin]]}]
        verdict [expr {$north_strip > 0 && $south_strip > $north_strip}] [format "north strip %.0f um, south strip %.0f um" $north_strip $south_strip]
    }

    # Memory macros: the top's own, and the lanes' from the lane's layout
    check_macros $own $top_macros
    set lane_def [stage_input CHECK_LANE_DEF]
    if {$lane_def ne ""} {
        set inside 0
        set design ""
        set channel [open $lane_def]
        set listing 0
        set lane_rows {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^DESIGN\s+(\S+)} $line -> name]} {
                set design $name
            } elseif {[regexp {^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line \
                -> site_name x y across up step_x step_y]} {
                set site NULL
                foreach lib [[ord::get_db] getLibs] {
                    if {$site eq "NULL"} {
                        set site [$lib findSite $site_name]
                    }
                }
                if {$site ne "NULL"} {
                    lappend lane_rows [list $x $y [expr {$x + $across * max($step_x, [$site getWidth])}] [expr {$y + $up * [$site getHeight]}]]
                }
            } elseif {[regexp {^COMPONENTS\s} $line]} {
                set listing 1
            } elseif {[regexp {^END COMPONENTS} $line]} {
                break
            } elseif {$listing && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] && $master eq $macro_master} {
                incr inside
            }
        }
        close $channel
        if {$start_def ne ""} {
            set lane_core 0.0
            if {[llength $lane_rows]} {
                set x1 [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 0}]]
                set y1 [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 1}]]
                set x2 [tcl::mathfunc::max {*}[lmap row $lane_rows {lindex $row 2}]]
                set y2 [tcl::mathfunc::max {*}[lmap row $lane_rows {lindex $row 3}]]
                set lane_core [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
            }
            verdict [expr {$lane_core > 0}] [format "lane core of %.1f um2 from the rows of the lane layout" $lane_core]
            if {$lane_core > 0} {
                check_start $lane_core
            }
        }
        set total [expr {[llength $partitions] * $inside + [llength $own]}]
        set wanted [expr {$lanes_in_top * $lane_macros + $top_macros}]
        verdict [expr {$design eq "icf_lane"}] "lane layout $lane_def holds design $design"
        verdict [expr {$inside == $lane_macros && $total == $wanted}] \
            "$total memory macros in all, $inside in each of [llength $partitions] lanes and [llength $own] in the top, wants $wanted"
    }

    read_registers mawenzi_icf [setting TOP_PIN_KEEPOUT]

    # Statistics macro centred in the south strip, pins facing north
    set found [find_inst "u_stats?*"]
    verdict [expr {[llength $found] == 1}] "one statistics macro"
    if {[llength $found] == 1} {
        set stats [lindex $found 0]
        lassign [macro_box $stats] x1 y1 x2 y2
        set centre [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
        verdict [expr {abs(($x1 + $x2) / 2 - $centre) < 5.0}] [format "statistics macro centred (%.1f um off)" [expr {($x1 + $x2) / 2 - $centre}]]
        verdict [expr {[$stats getOrient] eq "MX"}] "statistics macro turned [$stats getOrient], pins facing north"
        if {[llength $lanes] == 4} {
            verdict [expr {$y2 < [lindex $lanes 0 1]}] "statistics macro in the south strip"
        }
    }

    # Pins
    check_sides {clk north rst_n north eq* north dec* south cap_clk west cap_rst_n west cap_in* west cap_out* east
        scan_en north test_mode north scan_in?19? west scan_in* north scan_out?19? east scan_out* south}
    check_layers Metal2 TopMetal1 TopMetal2

    # Streams over their own lanes, capture bus within the south strip
    if {[llength $lanes] == 4} {
        for {set lane 0} {$lane < 4} {incr lane} {
            lassign [lindex $lanes $lane] x1 y1 x2 y2
            foreach pattern [list "eq${lane}_*" "dec${lane}_*"] {
                check_span $pattern $x1 $x2 x
            }
        }
        check_span "cap_*" [um [$die yMin]] [lindex $lanes 0 1] y
    }

    # TopMetal2 lines wider than 5 um keep 5 um from neighbours over 50 um (TM2.bR)
    set shapes [lmap box [supply_shapes TopMetal2] {
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]
    set close 0
    foreach a $shapes {
        lassign $a ax1 ay1 ax2 ay2
        foreach b $shapes {
            lassign $b bx1 by1 bx2 by2
            if {$a eq $b} continue
            if {min($ax2 - $ax1, $ay2 - $ay1) <= 5.0 && min($bx2 - $bx1, $by2 - $by1) <= 5.0} continue
            set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
            set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
            set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
            set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
            if {($gap_y > 0 && $gap_y < 5.0 && $run_x > 50.0) || ($gap_x > 0 && $gap_x < 5.0 && $run_y > 50.0)} {
                incr close
            }
        }
    }
    verdict [expr {[llength $shapes] > 0}] "chip supply on [llength $shapes] TopMetal2 shapes"
    verdict [expr {$close == 0}] "TopMetal2 spacing of 5 um beside wide lines ($close pairs closer)"
    verdict [expr {$utilization < 100}] [format "utilization %.1f%%" $utilization]

    # Scan: lane chains pass through the lanes, the top's own on their clocks
    set chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend chains $chain clk
    }
    check_chains [concat $chains {16 clk 17 clk 18 clk 19 cap_clk}]
} else {
    verdict 0 "unknown level $level"
}

if {$failures} {
    puts "check_floorplan: $level fails $failures checks"
    exit 1
}
puts "check_floorplan: $level passes"
