create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clk, pclk and tck are asynchronous and meet only at synchronisers and at data that is held while a
# synchronised flag passes, so each crossing keeps a bound of one core period and no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {pclk tck}]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {pclk tck}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {pclk tck}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks {pclk tck}] -to [get_clocks clk]

# the BIST path is selected at the slot table and tracker SRAM collars, with scan and test mode off;
# each collar registers the select bit in a flop that has only an inverted output, so its QN is held at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins {*u_collar.bus[0]*/QN}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slot table and tracker SRAMs have a typical view only, so their delays and checks take the kit's own scaling
# from TT to SS (late) and FF (early), as constraints/sram_derates.py derives it. Their hold check
# keeps the view's 50 ps, which is above the FF scaling, since hold closes at FF.
set_timing_derate -early 0.70 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.50 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.50 -cell_check [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# client links
set_input_delay {*}$core -max 620 [get_ports -filter "direction == input" cli*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" cli*]
set_output_delay {*}$core -max 620 [get_ports -filter "direction == output" cli*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cli*]

# dfi command ports
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" dfi*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" dfi*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" dfi*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dfi*]

# read-return bus
set_input_delay {*}$core -max 560 [get_ports rdbus_in*]
set_input_delay {*}$core -min 0 [get_ports rdbus_in*]
set_output_delay {*}$core -max 560 [get_ports rdbus_out*]
set_output_delay {*}$core -min 0 [get_ports rdbus_out*]

# test ports and alarms
set_input_delay {*}$core -max 620 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 620 [get_ports {scan_out* alarm_*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out* alarm_*}]

# apb
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# tap
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 16000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_en}]

# the resets are asserted asynchronously and released through two-stage synchronisers,
# so they keep only a bound
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
