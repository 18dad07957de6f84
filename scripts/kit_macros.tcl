# Macro list from the installed kit

proc fail {message} {
    puts stderr "kit_macros: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: tclsh kit_macros.tcl KIT_SRAM_DIR MEMORY_TABLE OUT_DIR"
}
lassign $argv kit table out_dir

# A shape counts as released only when the kit ships its datasheet and
# every view that synthesis, layout and sign-off read.
set views {
    lef     {lef/%s.lef}
    gds     {gds/%s.gds}
    cdl     {cdl/%s.cdl}
    model   {verilog/%s.v}
    doc     {doc/%s.txt}
    slow    {lib/%s_slow_1p08V_125C.lib}
    typ     {lib/%s_typ_1p20V_25C.lib}
    fast    {lib/%s_fast_1p32V_m55C.lib}
}

if {![file isdirectory $kit]} {
    fail "no SRAM library at $kit"
}

# Collect shapes
set released {}
set withheld {}
foreach lef [lsort [glob -nocomplain -directory [file join $kit lef] RM_IHPSG13_*.lef]] {
    set shape [file rootname [file tail $lef]]
    set missing {}
    foreach {view pattern} $views {
        if {![file isfile [file join $kit [format $pattern $shape]]]} {
            lappend missing $view
        }
    }
    if {[llength $missing]} {
        lappend withheld $shape
        puts "kit_macros: $shape withheld, no [join $missing {, }]"
    } else {
        lappend released $shape
    }
}
if {![llength $released]} {
    fail "no released shape in $kit"
}
puts "kit_macros: [llength $released] released shapes, [llength $withheld] withheld"

# Read the memory table
source [file join [file dirname [file normalize [info script]]] memory_table.tcl]
if {[catch {read_memory_table $table} rows]} {
    fail $rows
}
set used {}
foreach row $rows {
    set shape [dict get $row macro]
    if {$shape ni $released} {
        fail "$table: $shape of [dict get $row memory] is not a released shape of the kit"
    }
    if {$shape ni $used} {
        lappend used $shape
    }
}

# Write the list and the views
file mkdir $out_dir
set channel [open [file join $out_dir released.txt] w]
puts $channel [join $released "\n"]
close $channel

set channel [open [file join $out_dir macros.mk] w]
foreach {view pattern} $views {
    set variable MACRO_[string toupper $view]
    set files [lmap shape $used {file join [file normalize $kit] [format $pattern $shape]}]
    puts $channel "$variable = [join $files { }]"
}
close $channel
puts "kit_macros: views of [join $used {, }] in [file join $out_dir macros.mk]"
