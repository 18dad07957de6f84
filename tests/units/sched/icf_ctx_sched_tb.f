../../../rtl/icf_ctx_sched.sv
icf_ctx_sched_tb.sv
