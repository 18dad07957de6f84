# Scan flop swap

source $::env(PROJECT_DIR)/flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan swap: no net scan_en"
}

# Collect the plain flops first, since the loop below replaces them
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Replace each flop by its twin under the same name and nets
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}

# The data input of each chain's first flop stays open until stitching.
utl::info FLW 902 "scan swap: [llength $flops] flops replaced by scan flops"
