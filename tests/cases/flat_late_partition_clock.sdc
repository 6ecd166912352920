# four times the delay of every clock buffer in one partition, early and late alike, so that its
# registers see the core clock well after the rest
set_timing_derate -cell_delay -early 4.0 [get_cells u_ch3/clkbuf_*]
set_timing_derate -cell_delay -late 4.0 [get_cells u_ch3/clkbuf_*]
