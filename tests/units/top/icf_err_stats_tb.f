-DFUNCTIONAL
../../../rtl/icf_err_stats.sv
../../../rtl/icf_clock_gate.sv
../../../rtl/icf_sram_2p256x32.sv
sg13g2_slgcp_1.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
icf_err_stats_tb.sv
