# a setup uncertainty of 1 ns leaves every core path 250 ps of its 1.25 ns period
set_clock_uncertainty -setup 1000 [get_clocks clk]
