include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree, with the chains stitched through the partitions ahead of it and timing repaired after it
export PRE_CTS_TCL = $(FLOW_DIR)/cahow_dmc/pre_cts.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch_top.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R -max_skew 40 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# The long paths from the west edge's scan inputs to the first flop of each top segment lost up to
# 20 ps from the tree's repair to the routed wires, and one missed by 3 ps at sign-off, so setup
# repair aims 30 ps past the constraints.
export SETUP_SLACK_MARGIN = 30

# Those paths and others across the spine run up to 250 um between buffers, and 12 pins of one top
# came out of routing over the 320 ps slew limit, so repair after global routing keeps slew and
# load 30% and 20% under their limits.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# fillers without the decaps, whose M1 shapes can break spacing to wires routed before them
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# final report with resistance on the mesh layers, and the GDS with the routed partition merged in
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/mesh_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/route_report.tcl
export ADDITIONAL_GDS = $(PARTITION_DIR)/final.gds
export GDS_ALLOW_EMPTY = fake.*
