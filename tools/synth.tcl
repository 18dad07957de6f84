# Synthesis of one level

array set option {
    blackbox {}
    defines {}
    extra_lib {}
    effort medium
    threads 8
}
array set option $argv
foreach key {top rtl sdc cell_lib macro_lib tech_lef out} {
    if {![info exists option($key)]} {
        puts stderr "synth: missing $key"
        exit 1
    }
}
set out $option(out)
file mkdir $out
puts "synth: $option(top) into $out"

# Libraries, macros' last because the first sets the units
read_liberty $option(cell_lib)
foreach lib [concat $option(extra_lib) $option(macro_lib)] {
    read_liberty $lib
}
read_lef $option(tech_lef)

# Cells kept out of the netlist
# Clock gates come only from icf_clock_gate, which instantiates
# sg13g2_slgcp_1 itself. Scan flops are swapped in after the floorplan, so
# their muxes must not serve as logic here. Latches, three-state drivers and
# the bus keeper have no place in this design. Delay cells are left to hold
# repair in layout, and sg13g2_dfrbp_2 follows the platform's own list.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_sighold
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_dfrbp_2
}

# Registers as written
# Every register of the text stays under its own name and polarity, so that
# the equivalence check and the sign-off register check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart in the reports, optimised as one
set_keep_hierarchy -all -across
set_thread_count $option(threads)

# Read the design
set rtl_options [list -top $option(top)]
foreach module $option(blackbox) {
    lappend rtl_options -blackbox $module
}
foreach define $option(defines) {
    lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$option(rtl)
read_sdc -read_dir /opt/signoff $option(sdc)

# Build
# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort $option(effort) -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt

# Netlist
write_netlist -flat -paths $out/$option(top).v
puts "synth: wrote $out/$option(top).v"
