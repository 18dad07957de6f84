# Wire models of the corners

# Sign-off extracts the slow corner at maximum RC and the fast corner at
# minimum RC, which scale the nominal wire capacitance by 1.12 and 0.88 and
# keep its resistance.
set ::corner_caps {slow 1.12 fast 0.88 typ 1}

# Copy of a nominal SPEF with the capacitance unit of a corner's wire model
proc corner_spef {nominal corner out} {
    set factor [dict get $::corner_caps $corner]
    set input [open $nominal]
    set output [open $out w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT $factor PF"
            set scaled 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
        error "$nominal has no capacitance unit of 1 PF to scale"
    }
    return $out
}
