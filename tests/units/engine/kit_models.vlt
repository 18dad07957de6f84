`verilator_config
// The kit's cell and macro models are read as they are installed.
lint_off -file "*/ihp-sg13g2/libs.ref/*"

// The clock gate keeps test_mode on its ports but opens for shift alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/icf_clock_gate.sv" -match "*test_mode*"
