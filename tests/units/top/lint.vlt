`verilator_config

// The kit's macro models are not ours to lint
lint_off -file "*/sg13g2_sram/verilog/*"

// Port B of the macro only writes, so its read data is left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/icf_sram_2p256x32.sv" -match "*B_DOUT*"

// The top's own scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/mawenzi_icf.sv" -match "*scan_in*"

// Assertions read the reset synchronously in their disable condition
lint_off -rule SYNCASYNCNET -file "*rtl/icf_ctx_router.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/icf_err_stats.sv" -match "*rst_n*"

// The clock gate keeps test_mode on its ports but opens for shift alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/icf_clock_gate.sv" -match "*test_mode*"
