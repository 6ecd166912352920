# the stock report reads the parasitics once for all corners; sign-off reads them for each
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner $::env(CORNERS) {
  puts "setup at $corner:"
  report_checks -path_delay max -corner $corner -format slack_only
  puts "hold at $corner:"
  report_checks -path_delay min -corner $corner -format slack_only
}
report_tns
report_tns -min
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_clock_skew

# utilisation without fill, and the spare groups apart, which sign-off counts as cells
set used 0.0
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells, taps and macros %.1f um2 of %.1f um2, utilisation %.1f%%" $used $core_area [expr {100 * $used / $core_area}]]
puts [format "spare cells %.1f um2, %.2f%% of the core on top" $spare_area [expr {100 * $spare_area / $core_area}]]
