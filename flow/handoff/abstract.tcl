source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set name $::env(DESIGN_NAME)
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/netlist/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/netlist/${name}_supply.v

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
