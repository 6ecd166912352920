# the root buffer of one partition's clock tree passes no edge, so its registers lose the clock
set_disable_timing [get_cells u_ch3/clkbuf_0_clk]
