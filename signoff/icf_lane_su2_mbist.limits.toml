# Limits of the lane with two stage units and the memory test, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 19,000 instances, planned with two stage units
cells = 38000

# Lane share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 138.24 MHz, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2337
uncertainty_ns = [0.05, 0.2171]

# Scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# One order-16 update every eight clocks with two stage units
[[goal]]
figure = "bench_lane_rate_ksps"
min = 17280

# Decision to next slicer input on a 5.12 Msym/s channel
[[goal]]
figure = "bench_loop_clocks"
max = 27

# The same over every run that measures a loop
[[goal]]
figure = "bench_max_loop_clocks"
max = 27

# The derivative's outline at 54% utilization, kept by the memory test:
# 1135.20 x 1859.76 um, with room for the row grid
[[goal]]
figure = "die_area_um2"
max = 2122000
