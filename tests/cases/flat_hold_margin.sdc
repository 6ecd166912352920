# a hold uncertainty of 500 ps, which no core path meets
set_clock_uncertainty -hold 500 [get_clocks clk]
