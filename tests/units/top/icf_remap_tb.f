../../../rtl/icf_ctx_router.sv
../../../rtl/icf_cfg_decoder.sv
../../../rtl/icf_out_merge.sv
../../../rtl/icf_clock_gate.sv
sg13g2_slgcp_1.sv
lane_model.sv
icf_remap_tb.sv
