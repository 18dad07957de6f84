# Final timing at each corner's wire model

source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/read_registers.tcl

# Read the extraction again, scaled to each corner
foreach corner {slow fast} {
    set spef [corner_spef $::env(RESULTS_DIR)/6_final.spef $corner $::env(RESULTS_DIR)/6_final_$corner.spef]
    read_spef -corner $corner $spef
}

# Report slack, hold buffers and read registers
foreach corner {slow fast} {
    utl::info FLW 981 [format "final: %s corner worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_buffers
    }
}
utl::info FLW 982 "final: $hold_buffers hold buffers"
report_read_registers [ord::get_db_block] "routed"
