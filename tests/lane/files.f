+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/sg13g2_slgcp_1.sv
rtl/icf_sram_2p256x32.sv
rtl/icf_clock_gate.sv
rtl/icf_reset_sync.sv
rtl/icf_lattice_mem.sv
rtl/icf_stage_unit.sv
rtl/icf_pred_acc.sv
rtl/icf_slicer.sv
rtl/icf_ctx_sched.sv
rtl/icf_lane.sv
tests/lane/icf_lane_tb.sv
