../../../rtl/icf_capture_pipe.sv
../../../rtl/icf_reset_sync.sv
icf_capture_pipe_tb.sv
