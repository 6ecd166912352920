set block [ord::get_db_block]
set db [ord::get_db]
set groups $::env(SPARE_GROUPS)

# one group: cell, kit cell, tie of its inputs
set group_cells {
  flop0    DFFHQNx1 low
  flop1    DFFHQNx1 low
  xnor     XNOR2x1  low
  andor    AO22x1   low
  orand    OA21x2   low
  nand     NAND2x1  high
  and      AND2x2   high
  nor      NOR2x1   low
  inverter INVx2    low
  tie_high TIEHIx1  -
  tie_low  TIELOx1  -
}
set group_area 0.0
foreach {cell kind tie} $group_cells {
  set master [$db findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no ${kind}_ASAP7_75t_R in the libraries"
  }
  dict set masters $cell $master
  set group_area [expr {$group_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# rows and what occupies them
set site_width 0
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_area 0.0
foreach row $row_list {
  lassign $row y0 y1 x0 x1
  set row_area [expr {$row_area + [ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
}

set occupied {}
set wide {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box dy] > [lindex $row_list 0 1] - [lindex $row_list 0 0]} {
    lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free gaps of each row, on whole sites. At the top, rows on either side of a partition share
# their y, so every span is clipped to the row, or a gap would run on into the next row.
set gaps {}
for {set r 0} {$r < [llength $row_list]} {incr r} {
  lassign [lindex $row_list $r] y0 y1 x0 x1
  set taken {}
  if {[dict exists $occupied $y0]} {
    set taken [dict get $occupied $y0]
  }
  foreach box $wide {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0} {
      lappend taken [list $bx0 $bx1]
    }
  }
  set free {}
  set x $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span sx0 sx1
    if {$sx1 <= $x0 || $sx0 >= $x1} {
      continue
    }
    if {$sx0 > $x} {
      lappend free [list $x [expr {$x0 + ($sx0 - $x0) / $site_width * $site_width}]]
    }
    set x [expr {max($x, $x0 + ($sx1 - $x0 + $site_width - 1) / $site_width * $site_width)}]
  }
  if {$x < $x1} {
    lappend free [list $x $x1]
  }
  dict set gaps $r $free
}

# Bins of about one group's share of the rows. Each bin gets groups in proportion to the area
# of the cells placed in it, by largest remainder, so that dense logic has its spares nearby.
set core [$block getCoreArea]
set side [ord::microns_to_dbu [expr {sqrt($row_area / $groups)}]]
set columns [expr {max(1, round(double([$core dx]) / $side))}]
set bin_rows [expr {max(1, round(double([$core dy]) / $side))}]
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $bin_rows}]

set weights {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {min($columns - 1, int(([$box xCenter] - [$core xMin]) / $bin_width))}]
  set bin_row [expr {min($bin_rows - 1, int(([$box yCenter] - [$core yMin]) / $bin_height))}]
  set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  if {![dict exists $weights $column,$bin_row]} {
    dict set weights $column,$bin_row 0.0
  }
  dict set weights $column,$bin_row [expr {[dict get $weights $column,$bin_row] + $area}]
  set logic_area [expr {$logic_area + $area}]
}

set shares {}
set remainders {}
set given 0
dict for {bin area} $weights {
  set exact [expr {$groups * $area / $logic_area}]
  dict set shares $bin [expr {int($exact)}]
  lappend remainders [list $bin [expr {$exact - int($exact)}]]
  incr given [expr {int($exact)}]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$groups - $given - 1}]] {
  dict incr shares [lindex $entry 0]
}

# targets: the bin's groups on an even grid inside it
set targets {}
dict for {bin count} $shares {
  lassign [split $bin ,] column bin_row
  set across [expr {int(ceil(sqrt($count)))}]
  set down [expr {$count ? int(ceil(double($count) / $across)) : 0}]
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {[$core xMin] + ($column + (($k % $across) + 0.5) / $across) * $bin_width}]
    set y [expr {[$core yMin] + ($bin_row + (($k / $across) + 0.5) / $down) * $bin_height}]
    lappend targets [list [expr {round($x)}] [expr {round($y)}]]
  }
}
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]

# the free place nearest a target for a cell of this width, searched in rows ever farther away
proc nearest_gap {row_list gaps target width site_width radius} {
  lassign $target tx ty
  while {1} {
    set best {}
    for {set r 0} {$r < [llength $row_list]} {incr r} {
      lassign [lindex $row_list $r] y0 y1
      set dy [expr {abs(($y0 + $y1) / 2 - $ty)}]
      if {$dy > $radius} {
        continue
      }
      set row_x0 [lindex $row_list $r 2]
      set g 0
      foreach gap [dict get $gaps $r] {
        lassign $gap gx0 gx1
        if {$gx1 - $gx0 >= $width} {
          set x [expr {min(max($tx - $width / 2, $gx0), $gx1 - $width)}]
          set x [expr {$row_x0 + ($x - $row_x0) / $site_width * $site_width}]
          if {$x < $gx0} {
            incr x $site_width
          }
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $r $g $x]
          }
        }
        incr g
      }
    }
    if {[llength $best]} {
      return [lrange $best 1 end]
    }
    if {$radius > 1e9} {
      error "spares: no free place for a cell [ord::dbu_to_microns $width] um wide"
    }
    set radius [expr {2 * $radius}]
  }
}

# groups: every input tied in the group, outputs open
set radius [expr {int($side)}]
set index 0
set report [open $::env(REPORTS_DIR)/spares.csv w]
puts $report "group,x_um,y_um"
foreach target $targets {
  set prefix spare_$index
  set instances {}
  foreach {cell kind tie} $group_cells {
    set master [dict get $masters $cell]
    lassign [nearest_gap $row_list $gaps $target [$master getWidth] $site_width $radius] r g x
    lassign [lindex $row_list $r] y0 y1
    set inst [odb::dbInst_create $block $master ${prefix}_$cell]
    $inst setOrient [lindex $row_list $r 4]
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
    dict set instances $cell $inst

    lassign [lindex [dict get $gaps $r] $g] gx0 gx1
    set remnants {}
    if {$x > $gx0} {
      lappend remnants [list $gx0 $x]
    }
    if {$x + [$master getWidth] < $gx1} {
      lappend remnants [list [expr {$x + [$master getWidth]}] $gx1]
    }
    dict set gaps $r [lreplace [dict get $gaps $r] $g $g {*}$remnants]
  }

  foreach level {high low} {
    set net [odb::dbNet_create $block ${prefix}_$level]
    [[dict get $instances tie_$level] findITerm [dict get {high H low L} $level]] connect $net
    dict set tie_nets $level $net
  }
  foreach {cell kind tie} $group_cells {
    if {$tie eq "-"} {
      continue
    }
    foreach iterm [[dict get $instances $cell] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect [dict get $tie_nets $tie]
      }
    }
  }

  # A flop with dont_touch stops the clock tree builder, so only the gates and ties get it.
  # The flops are safe without it, because their clock is tied and nothing reads them.
  dict for {cell inst} $instances {
    if {![string match flop* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $tie_nets {
    $net setDoNotTouch 1
  }

  puts $report [format "%s,%.2f,%.2f" $prefix [ord::dbu_to_microns [lindex $target 0]] [ord::dbu_to_microns [lindex $target 1]]]
  incr index
}
close $report

global_connect
check_placement -verbose

set spare_area [expr {$groups * $group_area}]
puts [format "spares: %d groups of %d cells, %.1f um2, %.2f%% of the %.1f um2 of placed cells, bins of %.1f by %.1f um, at most %d groups in a bin" \
  $groups [expr {[llength $group_cells] / 3}] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area \
  [ord::dbu_to_microns [expr {round($bin_width)}]] [ord::dbu_to_microns [expr {round($bin_height)}]] \
  [tcl::mathfunc::max {*}[dict values $shares]]]
