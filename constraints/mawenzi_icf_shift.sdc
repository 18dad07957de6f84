# Block constraints, scan shift mode

# Shift clocks, both at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cap_clk -period 40.0 [get_ports cap_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk cap_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cap_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in every test mode
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set capture [at_mean_arrival cap_clk]

# Scan chains, chain 19 on the capture clock
set core_chains {}
set core_outs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains [get_ports "scan_in\[$chain\]"]
    lappend core_outs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 10.0 $core_outs
set_output_delay {*}$core -min 0.0 $core_outs
set_input_delay {*}$capture -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$capture -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$capture -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$capture -min 0.0 [get_ports {scan_out[19]}]

# Functional ports keep their budgets
set_input_delay {*}$core -max 3.25 [get_ports {eq*_valid eq*_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {eq*_valid eq*_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports {dec*_valid dec*_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {dec*_valid dec*_data[*]}]
set_input_delay {*}$capture -max 4.9 [get_ports {cap_in[*]}]
set_input_delay {*}$capture -min 0.0 [get_ports {cap_in[*]}]
set_output_delay {*}$capture -max 4.9 [get_ports {cap_out[*]}]
set_output_delay {*}$capture -min 0.0 [get_ports {cap_out[*]}]

# Resets
# rst_n and cap_rst_n reach every flop of their domain through the
# synchronizers' test bypass. The bounds keep those trees within a quarter of
# the shift period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports cap_rst_n]
# Removal on the raw reset pins is not a shift path
set_false_path -hold -from [get_ports {rst_n cap_rst_n}]
# The lanes' reset pins keep the same bound as their flops
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_lane*/rst_n}]
