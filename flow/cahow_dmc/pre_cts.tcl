source $::env(FLOW_DIR)/pre_cts.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
