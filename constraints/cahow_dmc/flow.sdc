create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clk, pclk and tck are asynchronous and meet only at synchronisers and at data that is held while a
# synchronised flag passes, so each crossing keeps a bound of one core period. The hold checks
# between clk and pclk stay, because in shift and capture the tester drives the two in phase and
# those modes check hold across them; the pclk tree is much shorter than clk's.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {pclk tck}]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {pclk tck}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Test mode is static: the tester sets it before the clocks start, and every sign-off mode holds it
# by case analysis. The flow holds it at its functional value. Scan enable stays free, so that the
# shift paths are timed and repaired as well.
set_case_analysis 0 [get_ports test_mode]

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

# Scan enable changes only in shift and capture, where pclk runs in phase with clk at 100 MHz and
# those modes time its paths to the pclk registers. The crossing bound above would time them at 800 MHz.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]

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
# so their setup keeps only a bound
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports trst_n]

# In shift and capture the tester drives rst_n and presetn with the core and APB clocks, and those
# modes check removal at the synchronisers, so the flow repairs it too.
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -min 0 [get_ports presetn]
