# Lane constraints, functional mode

# Core clock
create_clock -name clk -period 7.2337 [get_ports clk]
set_clock_uncertainty -setup 0.2171 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Functional operation holds scan_en and test_mode at 0. The layout flow sets
# FLOW_FREE_TEST_PINS and leaves them free and untimed, so that it also
# repairs hold on the scan paths and buffers both nets by their fanout.
set held_test_pins [expr {![info exists ::env(FLOW_FREE_TEST_PINS)]}]
if {$held_test_pins} {
    # scan_en is 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is 0 in functional operation
    set_case_analysis 0 [get_ports test_mode]
}

# SRAM write ports, in layout only
# Each write register feeds both pass memories over long wires, which read
# up to 0.13 ns slower at the fast corner on global routes than once routed.
# The layout flow therefore repairs hold at the macros' write clock pins
# 0.15 ns beyond the clock's own uncertainty. Sign-off reads none of this.
if {!$held_test_pins} {
    set_clock_uncertainty -hold 0.2 [get_pins */B_CLK]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Symbols, settings and clears from the router
set_input_delay {*}$outside -max 4.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]

# Back-pressure to the router's arbiter
set_output_delay {*}$outside -max 4.5 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Decisions and markers to the merge
set_output_delay {*}$outside -max 4.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]

# Scan ports
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Static test pins
if {$held_test_pins} {
    set_input_delay {*}$outside -max 1.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
}

# Reset
# rst_n asserts asynchronously and is released through the lane's own
# synchronizer. The bound keeps its tree within one core period, and removal
# is not timed on the raw pin.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal on the raw reset pin is covered by the synchronizer
set_false_path -hold -from [get_ports rst_n]
