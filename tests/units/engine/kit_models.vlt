`verilator_config
// The kit's cell and macro models are read as they are installed.
lint_off -file "*/ihp-sg13g2/libs.ref/*"
