source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers
define_process_corner -ext_model_index 0 X

proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $parasitics
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}

proc nets_over {slew} {
  set nets {}
  foreach net [get_nets *] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin slew_max] > $slew} {
        lappend nets [get_full_name $net]
        break
      }
    }
  }
  return $nets
}

# The point of a net's routed wire that lies farthest from all its pins, outside the blocks. On a
# detoured wire this is the far end of the detour, so a buffer there halves the wire as routed.
proc far_point {net blocks} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set best ""
  if {[$net getWire] eq "NULL"} {
    return $best
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set best_distance -1
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set inside 0
    foreach box $blocks {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set distance ""
    foreach box $pins {
      set d [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$distance > $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}

# Each round finds the nets over the slew limit with 20% margin on their extracted wires and puts
# a buffer at the far point of each. Rerouting can detour neighbours in the crowded channels,
# so the check is repeated, at most three rounds.
set slew_target [expr {0.8 * [sta::max_slew_check_limit]}]
set buffer_cell BUFx8_ASAP7_75t_R
set round 0
while {1} {
  read_routed_parasitics
  report_check_types -max_slew -max_capacitance -violators
  puts "worst load slack to limit: [format %.2f [sta::max_capacitance_check_slack_limit]]"
  set targets [nets_over $slew_target]
  puts "round $round: nets over [format %.0f $slew_target] ps of slew: $targets"
  if {![llength $targets] || $round == 3} {
    break
  }
  incr round

  # buffers at the far points
  global_route -start_incremental
  set added {}
  set index 0
  foreach name $targets {
    set net [$block findNet $name]
    set point [far_point $net $blocks]
    if {$point eq ""} {
      puts "$name: no routed point outside the blocks, left as it is"
      continue
    }
    lassign $point x y
    set buffer eco_buffer_${round}_$index
    insert_buffer -net $name -buffer_cell $buffer_cell -buffer_name $buffer \
      -net_name eco_net_${round}_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    # insert_buffer appends a number to the name it is given, so the new cell is found on the net
    set inserted ""
    foreach iterm [$net getITerms] {
      if {[string match ${buffer}* [[$iterm getInst] getName]]} {
        set inserted [$iterm getInst]
      }
    }
    if {$inserted eq ""} {
      error "$name: no buffer $buffer on the net after insert_buffer"
    }
    $inserted setPlacementStatus PLACED
    lappend added $inserted
    puts "$name: [$inserted getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    incr index
  }

  # legalise the new buffers alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # reroute
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

foreach corner $::env(CORNERS) {
  puts "setup at $corner:"
  report_checks -path_delay max -corner $corner -format slack_only
  puts "hold at $corner:"
  report_checks -path_delay min -corner $corner -format slack_only
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
