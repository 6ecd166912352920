create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The tester holds test mode and drives scan enable like a scan input, so the scan enable tree
# to every scan flop is timed on the shift clock and its change into capture is checked too.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue SRAMs have a typical view only, so their delays and checks take the kit's own scaling
# from TT to SS (late) and FF (early), as constraints/sram_derates.py derives it. Their hold check
# keeps the view's 50 ps, which is above the FF scaling, since hold closes at FF.
set_timing_derate -early 0.70 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.50 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.50 -cell_check [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# at the test clock every port gets 60% of the period outside, which covers the lockup latches
# that launch the chains on the falling edge
set_input_delay {*}$core -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 6000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
