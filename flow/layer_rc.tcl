# Wire RC at each corner

source $::env(PROJECT_DIR)/flow/corners.tcl

# Nominal values of the platform, for every corner and the vias
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale each corner's wire capacitance as sign-off does, so that placement,
# tree, global route and their repairs see the wires that sign-off reads
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set nominal [read $channel]
close $channel
foreach line [split $nominal "\n"] {
    if {![regexp {^\s*(set_layer_rc\s+-layer|set_wire_rc)\s} $line]} continue
    if {![regexp -- {-capacitance\s+(\S+)} $line -> capacitance]} continue
    dict for {corner factor} $::corner_caps {
        if {[sta::find_corner $corner] eq "NULL"} continue
        set scaled [regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $factor}]"]
        {*}$scaled -corner $corner
    }
}
