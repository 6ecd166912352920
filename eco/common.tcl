# The start and the end of each level's ECO: the copy of the level's routed database, and the
# rerouting of the nets that the ECO touched, with the router's checks, into the flow's 6_1_fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# touched: a dict whose keys are the names of the nets to reroute
proc eco_reroute {touched} {
  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets rerouted: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  check_placement
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
