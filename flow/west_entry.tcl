source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(WEST_ENTRY_STAGE)] ? $::env(WEST_ENTRY_STAGE) : "5_1_grt"}]
load_design $stage.odb $stage.sdc
puts "west entries of $stage"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "west entries: $stage holds no global route"
}
set grid_x [$gcell_grid getGridX]
set origin [lindex $grid_x 0]
set gcell [expr {[lindex $grid_x 1] - $origin}]
set routed [expr {$stage ne "5_1_grt"}]

proc um {value} {
  format %.2f [ord::dbu_to_microns $value]
}

# entries: the south, middle and north channels, bounded by the west partitions and the die
set partition [[ord::get_db] findMaster dmc_channel]
set column {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getMaster] eq $partition && [$box xCenter] < [$die xCenter]} {
    lappend column [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
if {[llength $column] != 2} {
  error "west entries: [llength $column] partitions on the west side, two expected"
}
set column [lsort -integer -index 0 $column]
set channel_x0 [lindex $column 0 2]
set channel_x1 [lindex $column 0 3]
set cut [expr {($channel_x0 + $channel_x1) / 2}]
set entries {}
foreach name {south middle north} y0 [list [$die yMin] [lindex $column 0 1] [lindex $column 1 1]] \
    y1 [list [lindex $column 0 0] [lindex $column 1 0] [$die yMax]] {
  dict set entries $name [list $y0 $y1]
}

proc entry_of {y} {
  dict for {name span} $::entries {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return $name
    }
  }
  return ""
}

# horizontal routing layers of the top
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] >= $min_level && [$layer getRoutingLevel] <= $max_level} {
    lappend layers [$layer getName]
    set blocked([$layer getName]) {}
  }
}

# supply shapes and obstructions anywhere between the west edge and the spine
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= [$die xMin] || [$sbox xMin] >= $channel_x1} {
        continue
      }
      set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach shape $shapes {
        set name [[$shape getTechLayer] getName]
        if {[info exists blocked($name)] && [$shape xMin] < $channel_x1} {
          lappend blocked($name) [list [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {[info exists blocked($name)] && [$box xMin] < $channel_x1} {
    lappend blocked($name) [list [$box yMin] [$box yMax]]
  }
}

# free tracks: clear of the partitions and of every supply shape or obstruction along the channel
dict for {entry span} $entries {
  lassign $span y0 y1
  set free($entry) 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set tracks 0
    set open 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y - $clearance < $y0 || $y + $clearance > $y1} {
        continue
      }
      incr tracks
      set clear 1
      foreach shape $blocked($name) {
        if {[lindex $shape 0] < $y + $clearance && [lindex $shape 1] > $y - $clearance} {
          set clear 0
          break
        }
      }
      incr open $clear
    }
    set tracks_on($entry,$name) [list $tracks $open]
    incr free($entry) $open
  }
}

# The route of a net as boxes with a layer and a length: the guides of the global route, whose
# length runs from the first gcell's centre to the last one's, or the wires once routed.
proc route_of {net} {
  set boxes {}
  if {!$::routed} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [expr {max([$box dx], [$box dy]) - $::gcell}]]
    }
    return $boxes
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous x0 y0
        lappend boxes [list $layer [expr {min($x, $x0)}] [expr {min($y, $y0)}] [expr {max($x, $x0)}] \
          [expr {max($y, $y0)}] [expr {abs($x - $x0) + abs($y - $y0)}]]
      }
      set previous [list $x $y]
    }
  }
  return $boxes
}

proc repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeaters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::repeaters $name [expr {![$master isBlock] && $cell ne "" &&
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $::repeaters $name
}
set repeaters {}

# West ports, each followed through the buffers and inverters that repair put on it to the pins
# of the logic at its far end. The nets passed make up the port's wire.
proc follow {port} {
  set queue [list [$port getNet]]
  set nets {}
  set ends {}
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![repeater [$inst getMaster]]} {
        lappend ends [$iterm getBBox]
        continue
      }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $iterm} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  list $nets $ends
}

set west {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    if {[[$pin getBBox] xMin] == [$die xMin]} {
      lappend west $port
      break
    }
  }
}
if {![llength $west]} {
  error "west entries: no port on the west edge"
}

# interfaces by port name, the scan ports by the partition whose chain they carry
set interfaces {
  clocks {clk pclk tck rst_n presetn trst_n}
  apb {apb_*}
  tap {tms tdi tdo tdo_en}
  scan {scan_en test_mode}
  alarms {alarm_*}
}
foreach port $west {
  set name [$port getName]
  lassign [follow $port] nets ends
  set wire($name) $nets
  set terminals($name) [concat $ends [list [$port getBBox]]]
  set group($name) ""
  foreach {interface patterns} $interfaces {
    if {1 in [lmap pattern $patterns { string match $pattern $name }]} {
      set group($name) $interface
    }
  }
  if {[regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set chain_owner($chain) [[$iterm getInst] getName]
        }
      }
    }
  }
}
foreach port $west {
  set name [$port getName]
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    if {![info exists chain_owner($chain)]} {
      error "west entries: scan_out\[$chain\] reaches no partition"
    }
    set group($name) "scan $chain_owner($chain)"
  }
  if {$group($name) eq ""} {
    error "west entries: $name belongs to no interface"
  }
  foreach net $wire($name) {
    dict set west_net $net $name
  }
}

# Congestion: wires on the horizontal layers that cross each gcell line of a channel, against
# its free tracks. The table gives the fullest line of each entry.
set horizontal [lmap name $layers { $tech findLayer $name }]
set first_line [expr {($channel_x0 - $origin) / $gcell + 1}]
set last_line [expr {($channel_x1 - $origin - 1) / $gcell}]
array set crossing {}
array set crossing_west {}
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set route [route_of $net]
  if {[llength $route]} {
    incr wired
  }
  set is_west [dict exists $west_net $net]
  foreach box $route {
    lassign $box layer x0 y0 x1 y1
    if {$layer ni $horizontal} {
      continue
    }
    set entry [entry_of [expr {($y0 + $y1) / 2}]]
    if {$entry eq ""} {
      continue
    }
    set from [expr {max($first_line, ($x0 - $origin) / $gcell + 1)}]
    set to [expr {min($last_line, ($x1 - $origin - 1) / $gcell)}]
    for {set line $from} {$line <= $to} {incr line} {
      incr crossing($entry,$line)
      if {$is_west} {
        incr crossing_west($entry,$line)
      }
    }
  }
}
if {!$wired} {
  error "west entries: no net of $stage has a route"
}

puts "entry    span_um          tracks by layer (all/free)                  free  peak  west  at_x_um  use"
dict for {entry span} $entries {
  set peak 0
  set peak_west 0
  set peak_line $first_line
  for {set line $first_line} {$line <= $last_line} {incr line} {
    if {[info exists crossing($entry,$line)] && $crossing($entry,$line) > $peak} {
      set peak $crossing($entry,$line)
      set peak_west [expr {[info exists crossing_west($entry,$line)] ? $crossing_west($entry,$line) : 0}]
      set peak_line $line
    }
  }
  set by_layer [join [lmap name $layers { format "%s %d/%d" $name {*}$tracks_on($entry,$name) }] ", "]
  puts [format "%-7s %6s-%-7s  %-42s %5d %5d %5d %8s %4.0f%%" $entry [um [lindex $span 0]] [um [lindex $span 1]] \
    $by_layer $free($entry) $peak $peak_west [um [expr {$origin + $peak_line * $gcell}]] \
    [expr {100.0 * $peak / max(1, $free($entry))}]]
}

# congestion markers that the global route stored, by entry
if {!$routed} {
  set markers {}
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      foreach kind [$category getMarkerCategories] {
        lappend markers {*}[$kind getMarkers]
      }
    }
  }
  dict for {entry span} $entries {
    set count 0
    set overflow 0
    foreach marker $markers {
      set box [$marker getBBox]
      if {[$box xMin] < $channel_x1 && [$box yMax] > [lindex $span 0] && [$box yMin] < [lindex $span 1]} {
        if {![regexp {congestion:(\d+)} [$marker getComment] -> over]} {
          error "west entries: unread marker [$marker getComment]"
        }
        incr count
        incr overflow $over
      }
    }
    puts "$entry: $count congestion markers over the channel, $overflow tracks over the router's capacity"
  }
}

# A port's wire is detoured when its route leaves the box around the port and the logic pins at
# its far end by more than a channel's width. A tree of shortest wires stays inside that box.
set margin [ord::microns_to_dbu $::env(PARTITION_CHANNEL)]
set report [open $::env(REPORTS_DIR)/west_entry_$stage.csv w]
puts $report "port,interface,entry,routed_um,box_um,outside_um"
foreach port $west {
  set name [$port getName]
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box $terminals($name) {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set length 0
  set outside 0
  set used {}
  foreach net $wire($name) {
    foreach box [route_of $net] {
      lassign $box layer left bottom right top piece
      incr length $piece
      set outside [expr {max($outside, $x0 - $right, $left - $x1, $y0 - $top, $bottom - $y1)}]
      if {$layer in $horizontal && $left < $cut && $right > $cut} {
        set entry [entry_of [expr {($bottom + $top) / 2}]]
        if {$entry ne "" && $entry ni $used} {
          lappend used $entry
        }
      }
    }
  }
  set used [expr {[llength $used] ? [join [lsort $used] +] : "none"}]
  set span [expr {$x1 - $x0 + $y1 - $y0}]
  puts $report "$name,$group($name),$used,[um $length],[um $span],[um $outside]"
  dict lappend by_interface $group($name) [list $name $used [expr {$outside > $margin}]]
  if {$outside > $margin} {
    lappend detoured [format "  %-16s %-14s via %-12s %7s um routed, box %7s um, %6s um outside" \
      $name $group($name) $used [um $length] [um $span] [um $outside]]
  }
}
close $report

puts "interface        ports  south middle north  other  detoured"
foreach interface [lsort [dict keys $by_interface]] {
  set ports [dict get $by_interface $interface]
  set counts {}
  foreach entry {south middle north} {
    lappend counts [llength [lsearch -all -index 1 $ports $entry]]
  }
  set other [expr {[llength $ports] - [::tcl::mathop::+ {*}$counts]}]
  set bad [llength [lsearch -all -index 2 $ports 1]]
  puts [format "%-16s %5d  %5d %6d %5d  %5d  %8d" $interface [llength $ports] {*}$counts $other $bad]
}
if {[info exists detoured]} {
  puts "detoured west ports: [llength $detoured] of [llength $west]"
  puts [join $detoured \n]
} else {
  puts "detoured west ports: 0 of [llength $west]"
}
