# Sign-off's hold uncertainty at the memories' write clocks, without the layout flow's extra 0.15 ns
set_clock_uncertainty -hold 0.05 [get_pins -quiet */B_CLK]
