include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree, with the scan chains stitched ahead of it and timing repaired after it
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R -max_skew 40 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing across the top reads hold inside the partition 4 to 6 ps worse than alone, so repair
# aims 6 ps past the constraints. Each further picosecond costs hold buffers on the short scan
# paths, and at 10 ps they took 0.2 points of the partition's utilisation.
export HOLD_SLACK_MARGIN = 6

# fillers without the decaps, whose M1 shapes can break spacing to wires routed before them
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# final report and GDS, in which the queue SRAMs have no layout of their own
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/route_report.tcl
export GDS_ALLOW_EMPTY = fake.*
