# Block constraints, functional mode

# Core clock
create_clock -name clk -period 7.2337 [get_ports clk]
set_clock_uncertainty -setup 0.2171 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Capture clock, asynchronous to clk with no path between the two
create_clock -name cap_clk -period 9.765625 [get_ports cap_clk]
set_clock_uncertainty -setup 0.2930 [get_clocks cap_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cap_clk]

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

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set capture [at_mean_arrival cap_clk]

# Equalized symbols, north edge
set_input_delay {*}$core -max 3.25 [get_ports {eq*_valid eq*_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {eq*_valid eq*_data[*]}]

# Decisions, south edge
set_output_delay {*}$core -max 2.9 [get_ports {dec*_valid dec*_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {dec*_valid dec*_data[*]}]

# Capture bus, west in and east out
set_input_delay {*}$capture -max 4.9 [get_ports {cap_in[*]}]
set_input_delay {*}$capture -min 0.0 [get_ports {cap_in[*]}]
set_output_delay {*}$capture -max 4.9 [get_ports {cap_out[*]}]
set_output_delay {*}$capture -min 0.0 [get_ports {cap_out[*]}]

# Scan ports, chain 19 on the capture clock
set core_chains {}
set core_outs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains [get_ports "scan_in\[$chain\]"]
    lappend core_outs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3.25 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 2.9 $core_outs
set_output_delay {*}$core -min 0.0 $core_outs
set_input_delay {*}$capture -max 4.9 [get_ports {scan_in[19]}]
set_input_delay {*}$capture -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$capture -max 4.9 [get_ports {scan_out[19]}]
set_output_delay {*}$capture -min 0.0 [get_ports {scan_out[19]}]

# Port paths in layout only
# Flat timing counts each budget from the mean clock arrival over the lanes'
# registers as well, about 0.05 ns earlier than over the top's own. The
# layout flow therefore repairs hold on every port path with 0.05 ns beyond
# its budget, and keeps a hold margin of 0.1 ns elsewhere.
if {!$held_test_pins} {
    set core_inputs [concat [get_ports {eq*_valid eq*_data[*]}] $core_chains]
    set core_outputs [concat [get_ports {dec*_valid dec*_data[*]}] $core_outs]
    set_input_delay {*}$core -min -0.05 $core_inputs
    set_output_delay {*}$core -min -0.05 $core_outputs
    set_input_delay {*}$capture -min -0.05 [get_ports {cap_in[*] scan_in[19]}]
    set_output_delay {*}$capture -min -0.05 [get_ports {cap_out[*] scan_out[19]}]
}

# Static test pins
if {$held_test_pins} {
    set_input_delay {*}$core -max 1.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
}

# Resets
# rst_n and cap_rst_n assert asynchronously and are released through
# synchronizers in every level. The bounds keep each tree within one period of
# its clock, and removal is not timed on the raw pins.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports cap_rst_n]
# Removal on the raw reset pins is covered by the synchronizers
set_false_path -hold -from [get_ports {rst_n cap_rst_n}]
# Each lane synchronizes its own rst_n, so the raw reset is bounded up to the
# lanes' reset pins as well.
set_max_delay 5.0 -ignore_clock_latency -to [get_pins {u_lane*/rst_n}]
