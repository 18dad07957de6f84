# Scan chain stitching by location

source $::env(PROJECT_DIR)/flow/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * $dbu}]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
        set iterm ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# A flop whose data input is tied is a synchronizer's first stage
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

# Net of a port, made where the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Group the scan flops by the clock port that drives them
set scan_masters [dict values $::scan_twin]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $::env(SCAN_CHAINS) $port]} {
        utl::error FLW 912 "scan stitch: [$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend domains $port $inst
}

dict for {port chains} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $port]} {
        utl::error FLW 913 "scan stitch: no scan flop on $port"
    }
    set flops [dict get $domains $port]
    set direction [dict get $::env(SCAN_DIRECTION) $port]

    # Cut the domain into one stripe a chain, across the direction of travel
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$direction eq "south"} {
            lappend keyed [list $x $y $inst]
        } else {
            lappend keyed [list $y $x $inst]
        }
    }
    set keyed [lsort -integer -index 0 $keyed]
    set count [llength $chains]
    set total [llength $keyed]

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $keyed $first $last]

        # Walk the stripe in bands, turning at each band's end
        set banded {}
        foreach entry $stripe {
            lassign $entry across along inst
            set step [expr {$direction eq "south" ? -$along : $along}]
            lappend banded [list [expr {int(floor(double($step) / $band))}] $across $inst]
        }
        set banded [lsort -integer -index 1 $banded]
        set banded [lsort -integer -index 0 $banded]
        set order {}
        set row_flops {}
        set row ""
        set flip 0
        foreach entry [concat $banded [list {end 0 {}}]] {
            lassign $entry key across inst
            if {$key ne $row} {
                if {$flip} {
                    set row_flops [lreverse $row_flops]
                }
                lappend order {*}$row_flops
                set row_flops {}
                set row $key
                set flip [expr {!$flip}]
            }
            if {$inst ne ""} {
                lappend row_flops $inst
            }
        }

        # Keep a synchronizer's first stage off the end of the chain
        set end [expr {[llength $order] - 1}]
        for {set index $end} {$index >= 0 && [tied_input [lindex $order $index]]} {incr index -1} {}
        if {$index < 0} {
            utl::error FLW 914 "scan stitch: chain [lindex $chains $chain] holds only tied flops"
        }
        if {$index != $end} {
            set keep [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $keep
        }

        # Connect scan input, flops and scan output
        set number [lindex $chains $chain]
        set previous [port_net $block "scan_in\[$number\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
        }
        set out_port [$block findBTerm "scan_out\[$number\]"]
        set old [$out_port getNet]
        $out_port disconnect
        $out_port connect $previous
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                if {![string match *tie* [[$driver getMaster] getName]]} continue
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old
        }
        utl::info FLW 915 "scan stitch: chain $number on $port, [llength $order] flops"
    }
}
