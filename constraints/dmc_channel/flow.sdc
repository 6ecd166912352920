create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan enable and test mode stay free, so that the shift paths are timed and repaired as well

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

# requests, slot and schedule control, the BIST bus and the core reset come from registers of the
# top across the spine, and channel_id is tied there, so the partition keeps 60% of the period for them
set registered [get_ports {rst_n channel_id timing run slot_* req_* inject mbist lp_request}]
set_input_delay {*}$core -max 500 $registered
set_input_delay {*}$core -min 0 $registered

# dfi inputs, test controls and scan inputs come through the top from its own ports, and the outputs
# reach the top's ports or its logic, so the partition keeps 40% of the period for them
set passed [get_ports -filter "direction == input" {dfi* test_mode scan_en scan_in}]
set_input_delay {*}$core -max 750 $passed
set_input_delay {*}$core -min 0 $passed
set_output_delay {*}$core -max 750 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
