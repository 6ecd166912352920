read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]
set level [$block getName]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

# next scan input along a net
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|DLL)} $master]} {
      set found [next_scan_input [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# scan input of the nth flop
proc scan_input {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set i 1} {$i <= $position} {incr i} {
    set input [next_scan_input $net]
    if {$input eq ""} {
      error "scan case: chain $chain has fewer than $position flops"
    }
    set net [[[$input getInst] findITerm QN] getNet]
  }
  return $input
}

proc tie_low {input name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block $::tie_master $name]
  lassign [[$input getInst] getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L] connect $net
  $input disconnect
  $input connect $net
}

proc write_case {keys} {
  write_db $::env(SCAN_BROKEN_LAYOUT)
  write_verilog $::env(SCAN_BROKEN_NETLIST)
  set expected [open $::env(SCAN_BROKEN_EXPECTED) w]
  foreach {check names} $keys {
    puts $expected "$check [lmap name $names { string cat scan/$::level/$name }]"
  }
  close $expected
}
