# Limits of the block with two stage units in every lane and the memory test, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 13,000 instances of the top's own logic
cells = 26000

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# Signals up to TopMetal1, chip supply on TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, 138.24 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2337
uncertainty_ns = [0.05, 0.2171]

# Capture clock, 102.4 MHz, asynchronous to the core clock
[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.2930]

# Scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Equalizer inputs, north edge
[[timing.port]]
name = "eq*"
modes = ["func"]
input_ns = [0.0, 3.25]

# Decision outputs, south edge
[[timing.port]]
name = "dec*"
modes = ["func"]
output_ns = [0.0, 2.9]

# Capture bus in, west edge
[[timing.port]]
name = "cap_in*"
modes = ["func"]
input_ns = [0.0, 4.9]

# Capture bus out, east edge
[[timing.port]]
name = "cap_out*"
modes = ["func"]
output_ns = [0.0, 4.9]

# One order-16 update every eight clocks with two stage units in every lane
[[goal]]
figure = "bench_lane_rate_ksps"
min = 17280

# Decision to next slicer input on every 5.12 Msym/s channel
[[goal]]
figure = "bench_loop_clocks"
max = 27

# The same over every run that measures a loop
[[goal]]
figure = "bench_max_loop_clocks"
max = 27

# Two register stages on the capture bus
[[goal]]
figure = "bench_capture_latency_cycles"
min = 2
max = 2

# The derivative's outline, kept by the memory test: 2:1 around four lanes
# at 54% utilization with 40 um channels,
# 4679.52 x 2339.76 um, with room for the row grid
[[goal]]
figure = "die_area_um2"
max = 11004000
