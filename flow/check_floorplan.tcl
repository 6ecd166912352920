foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def $::env(WORK_HOME)/placed.def
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
}
read_def $def

set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set failures 0

# misses that stand open in signoff/pending, one row each, keyed floorplan/LEVEL/ITEM
set open_items {}
set pending_file $::env(PROJECT_DIR)/signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
set pending [open $pending_file]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^floorplan/(\S+)/(\S+)} $line -> pending_level item] && $pending_level eq $level} {
    lappend open_items $item
  }
}
close $pending

proc check {passed message {item ""}} {
  set listed [expr {$item ne "" && $item in $::open_items}]
  if {$passed && $listed} {
    puts "FAIL  $message (passes, but floorplan/$::level/$item is still listed as open)"
    incr ::failures
  } elseif {$passed} {
    puts "pass  $message"
  } elseif {$listed} {
    puts "OPEN  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc layer_number {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# the edge that a port's pin lies on, or "none"
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

# signal pins of a placed macro, by the side of the macro that they face
proc pin_sides {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set shape [$iterm getBBox]
    set x [$shape xCenter]
    set y [$shape yCenter]
    set gaps [list \
      [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
      [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
    dict incr sides [lindex [lsort -integer -index 1 $gaps] 0 0]
  }
  return [dict keys $sides]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc halo_clear {inst halo_x halo_y} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
  set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
  set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      return 0
    }
  }
  return 1
}

# every port on its edge
proc check_pin_edges {edges} {
  set misplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $edges {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    if {[pin_edge $bterm] ne $wanted} {
      lappend misplaced "$name ([pin_edge $bterm], not $wanted)"
    }
  }
  check [expr {![llength $misplaced]}] "ports on their edges [lrange $misplaced 0 4]"
}

# utilisation of the placed design, and what it foresees after routing
set cell_area 0.0
set fixed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "cells %.1f um2, taps and macros %.1f um2, core %.1f um2, utilisation at placement %.1f%%" \
  $cell_area $fixed_area $core_area [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
puts [format "spare cells %.1f um2, %.2f%% of the core on top" $spare_area [expr {100 * $spare_area / $core_area}]]

# layers of signals and supplies
set max_signal [layer_number $::env(MAX_ROUTING_LAYER)]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $max_signal} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {![llength $high_pins]}] "no signal pin above $::env(MAX_ROUTING_LAYER) [lrange $high_pins 0 4]"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_layers [dict keys $supply_layers]

# no plain flop left outside the test access port and the spare groups
set plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]] && ![string match *u_tap* $name] && ![string match spare_* $name]} {
    lappend plain $name
  }
}
check [expr {![llength $plain]}] "every core flop is a scan flop [lrange $plain 0 4]"

if {$level eq "dmc_channel"} {
  # the growth is counted from the scan netlist, so the synthesized netlist is read beside the placement
  source [file join [file dirname [info script]] scan_area.tcl]
  set scan_area [scan_netlist_area $::env(SYNTH_NETLIST_FILES)]
  puts [format "scan netlist %.1f um2" $scan_area]
  set routed [expr {($::env(ROUTED_AREA_GROWTH) * $scan_area + $fixed_area) / $core_area}]
  set target $::env(PARTITION_UTILISATION)
  set low [expr {$target - 0.04}]
  set high [expr {$target + 0.01}]
  check [expr {$routed >= $low && $routed <= $high}] [format "foreseen routed utilisation %.1f%% within %.0f%% to %.0f%%" \
    [expr {100 * $routed}] [expr {100 * $low}] [expr {100 * $high}]]

  check [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "signal routing ends on M6"
  set top_supply [lindex [lsort -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} $supply_layers] end]
  check [expr {$top_supply eq "M6"}] "supply grid ends on M6 ($top_supply)"
  set supply_pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  check [expr {[dict keys $supply_pin_layers] eq "M6"}] "supply pins on M6 ([dict keys $supply_pin_layers])"

  set rams [macros_of fakeregfile_64x64]
  check [expr {[llength $rams] == 4}] "four queue SRAMs ([llength $rams])"
  foreach ram $rams {
    set name [$ram getName]
    check [expr {[$ram getOrient] eq "MY"}] "$name mirrored ([$ram getOrient])"
    check [expr {abs([microns [[$ram getBBox] xMin]] - $core_x0) < 0.001}] "$name on the core's west edge"
    check [expr {[pin_sides $ram] eq "east"}] "$name pins face the logic ([pin_sides $ram])"
    check [expr {[$ram getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$ram getPlacementStatus])"
    check [halo_clear $ram $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] \
      "$name keeps $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um free of rows"
  }

  check_pin_edges {dfi_* south * east}
}

if {$level eq "cahow_dmc"} {
  set die [$block getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  check [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing ends on M7"
  check [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply mesh on M8 and M9 ($supply_layers)"

  # partitions in the four corners, the east pair mirrored
  set box {}
  foreach {name orient} {u_ch0 R0 u_ch1 R0 u_ch2 MY u_ch3 MY} {
    set inst [$block findInst $name]
    check [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "dmc_channel"}] "$name is a placed partition"
    if {$inst eq "NULL"} {
      continue
    }
    check [expr {[$inst getOrient] eq $orient}] "$name in $orient ([$inst getOrient])"
    set b [$inst getBBox]
    dict set box $name [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
  }
  if {[dict size $box] == 4} {
    lassign [dict get $box u_ch0] x0 y0 x1 y1
    lassign [dict get $box u_ch1] nx0 ny0 nx1 ny1
    lassign [dict get $box u_ch2] ex0 ey0 ex1 ey1
    lassign [dict get $box u_ch3] mx0 my0 mx1 my1
    set channels [list $x0 $nx0 [expr {$die_width - $ex1}] [expr {$die_width - $mx1}] \
      $y0 $ey0 [expr {$die_height - $ny1}] [expr {$die_height - $my1}] [expr {$ny0 - $y1}] [expr {$my0 - $ey1}]]
    check [expr {[tcl::mathfunc::max {*}$channels] <= 12.0}] \
      [format "channels at most 12 um (widest %.2f um)" [tcl::mathfunc::max {*}$channels]]
    check [expr {$x1 < $ex0 && $nx1 < $mx0 && $y1 < $ny0 && $ey1 < $my0}] "u_ch0 and u_ch1 west, u_ch2 and u_ch3 east, u_ch0 and u_ch2 south"
    set spine_x0 $x1
    set spine_x1 $ex0
    set middle [expr {($y1 + $ny0) / 2}]

    # SRAMs in the spine's south half, upright, clear of rows
    foreach master {fakeregfile_128x64 fakeram7_256x32} count {2 1} {
      set rams [macros_of $master]
      check [expr {[llength $rams] == $count}] "$count $master ([llength $rams])"
      foreach ram $rams {
        set b [$ram getBBox]
        set inside [expr {[microns [$b xMin]] >= $spine_x0 && [microns [$b xMax]] <= $spine_x1 && [microns [$b yMax]] < $middle}]
        check $inside "[$ram getName] in the spine's south half"
        check [expr {[$ram getOrient] in {R0 MY MX R180}}] "[$ram getName] upright ([$ram getOrient])"
        check [halo_clear $ram $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] \
          "[$ram getName] keeps $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um free of rows"
      }
    }

    # completion pins of the four partitions
    set completion_heights {}
    foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[string match cpl_* [[$iterm getMTerm] getName]]} {
          lappend completion_heights [microns [[$iterm getBBox] yCenter]]
        }
      }
    }
    set completion_heights [lsort -real $completion_heights]
    check [llength $completion_heights] "completion pins on the partitions ([llength $completion_heights])"
    set completion_low [lindex $completion_heights 0]
    set completion_high [lindex $completion_heights end]

    # spine units by instance name: each in its part of the spine
    # The tracker's record valid flops are set by steering's request registers and cleared by the
    # completion ports of all four partitions, and no SRAM pin reaches them, so they are held to the
    # spine between the partitions' completion pins rather than to either half.
    set first_stage [expr {$die_height / 3}]
    set second_stage [expr {2 * $die_height / 3}]
    foreach {pattern low high part} [list \
      u_ingress* $middle $die_height north \
      u_steering* $middle $die_height north \
      u_tracker.g_ram*valid* $completion_low $completion_high "between the completion pins" \
      u_read_stage1* [expr {$second_stage - 12}] [expr {$second_stage + 2}] "two thirds up" \
      u_read_stage0* [expr {$first_stage - 2}] [expr {$first_stage + 12}] "a third up" \
      u_slot_table* 0 $middle south \
      u_slot_timer* 0 $middle south \
      u_control* [expr {$middle - 16}] [expr {$middle + 16}] "at the middle channel"] {
      set total 0
      set inside 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
          incr total
          set y [microns [[$inst getBBox] yCenter]]
          set x [microns [[$inst getBBox] xCenter]]
          if {$y >= $low && $y <= $high && $x >= $spine_x0 - 12 && $x <= $spine_x1 + 12} {
            incr inside
          }
        }
      }
      check [expr {$total > 0 && $inside >= 0.9 * $total}] "$pattern in the spine, $part ($inside of $total)" $pattern
    }
  }

  check_pin_edges {
    dfi* south rdbus_in* south
    cli* north rdbus_out* north
    * west
  }
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
