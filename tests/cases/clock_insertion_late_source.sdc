# Bad case of the clock insertion check: the clock reaches the clk pin 20 ns late
set_clock_latency -source 20.0 [get_clocks clk]
