../../../rtl/icf_reset_sync.sv
icf_reset_sync_tb.sv
