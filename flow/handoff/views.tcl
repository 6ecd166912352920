source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# port budgets from the built tree, measured on the extracted wires; the wires are read again after
# the constraints, whose port loads would otherwise be timed wrongly
set parasitics $::env(RESULTS_DIR)/6_final.spef
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
