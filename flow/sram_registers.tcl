# SRAM read registers at their pins

# Every read output of an SRAM goes straight into a register. The placer
# left some of these registers beside the macro, and repair then buffered the
# long wires, which passed the 64 fF limit of the read pins. Each register is
# therefore put at its pin, just past the keep-out, before the first repair,
# and its net is kept as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {int(($::env(SRAM_PIN_KEEPOUT) + 1.0) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach sink [$net getITerms] {
            set register [$sink getInst]
            if {$register eq $inst || ![$sink isInputSignal] || ![[$register getMaster] isSequential]} continue
            if {[$pin yMin] > $middle} {
                set y [expr {[$box yMax] + $gap}]
            } else {
                set y [expr {[$box yMin] - $gap - [[$register getMaster] getHeight]}]
            }
            $register setLocation [$pin xMin] $y
            $net setDoNotTouch 1
            incr moved
        }
    }
}
utl::info FLW 971 "SRAM registers: $moved read registers put at their pins"
