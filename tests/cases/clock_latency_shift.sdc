# clk arrives 12 ps late at every register, as if its source had moved
set_clock_latency -source 12 [get_clocks clk]
