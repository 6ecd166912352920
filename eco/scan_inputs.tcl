read_db $::env(ECO_REPORT_DB)
set block [ord::get_db_block]

# routed length and sinks of each net that the top's ECO cuts
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

set total_length 0
set total_sinks 0
foreach name $::env(ECO_REPORT_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "scan inputs: no net $name"
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  set length [wire_length $net]
  set total_length [expr {$total_length + $length}]
  set total_sinks [expr {$total_sinks + $sinks}]
  puts [format "%-24s sinks %2d  wire %8.2f um" $name $sinks [ord::dbu_to_microns $length]]
}
puts [format "total: %d nets, %d sinks, %.1f um of wire" [llength $::env(ECO_REPORT_NETS)] $total_sinks [ord::dbu_to_microns $total_length]]
