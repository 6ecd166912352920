# standard-cell area of a synthesized netlist once its plain flops are swapped for scan flops
proc scan_netlist_area {netlist} {
  set db [ord::get_db]
  set area 0.0
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+\S+\s*\(} $line -> name]} {
      continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
      set name SDF${edge}x${size}_ASAP7_75t_$vt
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      close $file
      error "scan area: $netlist names $name, which no library holds"
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  close $file
  return $area
}
