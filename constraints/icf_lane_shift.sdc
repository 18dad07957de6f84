# Lane constraints, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets
set_input_delay {*}$outside -max 4.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]
set_output_delay {*}$outside -max 4.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]

# Reset
# rst_n reaches every flop through the synchronizer's test bypass. The bound
# keeps that tree within a quarter of the shift period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal on the raw reset pin is not a shift path
set_false_path -hold -from [get_ports rst_n]
