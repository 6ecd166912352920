create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the tester drives clk and pclk in phase, so their crossings are timed as synchronous paths and the
# lockup latches between them are checked; tck stays asynchronous, bounded by one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk pclk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks {clk pclk}] -to [get_clocks tck]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk pclk}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk pclk}]

# the tester holds test mode and pulses the capture clock with scan enable low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# scan chains
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# other ports
set inputs [get_ports -filter "direction == input" {cli* dfi* rdbus_in* scan_en test_mode}]
set outputs [get_ports -filter "direction == output" {cli* dfi* rdbus_out* alarm_*}]
set_input_delay {*}$core -max 620 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 620 $outputs
set_output_delay {*}$core -min 0 $outputs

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

# test mode bypasses the reset synchronisers, so the tester drives the core and apb resets
# in step with their clocks
set_input_delay {*}$core -max 620 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 620 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# the tap reset stays asynchronous in test mode, so it keeps only a bound
set_max_delay 1250 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
