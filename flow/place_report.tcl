source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
write_def $::env(WORK_HOME)/placed.def

# taps carry no signal and have no timing view, so the netlist leaves them out
write_verilog -remove_cells [find_physical_only_masters] $::env(WORK_HOME)/placed.v

# area and threshold voltage mix
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
set placed [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
puts [format "utilisation at placement %.1f%%" [expr {100 * $placed}]]
puts [format "spare cells %d, %.1f um2, %.2f%% of the core on top" $spares $spare_area [expr {100 * $spare_area / $core_area}]]
if {[info exists ::env(ROUTED_AREA_GROWTH)]} {
  set routed [expr {($::env(ROUTED_AREA_GROWTH) * $cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "utilisation foreseen after routing %.1f%% (cells x%s)" [expr {100 * $routed}] $::env(ROUTED_AREA_GROWTH)]
}
puts [format "SLVT cells %.1f%%" [expr {100.0 * $slvt / $cells}]]

# worst setup paths at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

# the same without the scan enable and test mode ports, which the flow's constraints leave free
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend functional_inputs $port
  }
}
set functional_starts [concat $functional_inputs [all_registers -clock_pins]]
puts "functional paths:"
report_checks -path_delay max -corner slow -from $functional_starts -format slack_only -digits 1
report_checks -path_delay max -corner slow -from $functional_starts -group_path_count 5 -format end
report_checks -path_delay max -corner slow -from $functional_starts -fields {slew cap fanout} -digits 1

# placement density in 10 um bins, densest first
set bin 10.0
array set used {}
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set height [ord::dbu_to_microns [$box dy]]
  set y [expr {int([ord::dbu_to_microns [$box yMin]] / $bin)}]
  for {set x [expr {int($x0 / $bin)}]} {$x * $bin < $x1} {incr x} {
    set overlap [expr {min($x1, ($x + 1) * $bin) - max($x0, $x * $bin)}]
    if {![info exists free($x,$y)]} {
      set free($x,$y) 0.0
    }
    set free($x,$y) [expr {$free($x,$y) + $overlap * $height}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {int([ord::dbu_to_microns [$box xCenter]] / $bin)}],[expr {int([ord::dbu_to_microns [$box yCenter]] / $bin)}]
  set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  if {![info exists used($key)]} {
    set used($key) 0.0
  }
  set used($key) [expr {$used($key) + $area}]
}
set density {}
foreach key [array names used] {
  if {[info exists free($key)]} {
    lappend density [list $key [expr {$used($key) / $free($key)}]]
  }
}
set density [lsort -real -decreasing -index 1 $density]
set map [open $::env(REPORTS_DIR)/density.csv w]
puts $map "x_um,y_um,density"
foreach entry $density {
  lassign [split [lindex $entry 0] ,] x y
  puts $map [format "%.0f,%.0f,%.3f" [expr {$x * $bin}] [expr {$y * $bin}] [lindex $entry 1]]
}
close $map
puts "densest 10 um bins (lower left corner, cell area over row area):"
foreach entry [lrange $density 0 9] {
  lassign [split [lindex $entry 0] ,] x y
  puts [format "  %5.0f %5.0f  %.2f" [expr {$x * $bin}] [expr {$y * $bin}] [lindex $entry 1]]
}

# spine halves of the top, split at the middle channel
if {[$block findInst u_ch0] ne "NULL"} {
  set spine_x0 [[[$block findInst u_ch0] getBBox] xMax]
  set spine_x1 [[[$block findInst u_ch2] getBBox] xMin]
  set middle [expr {([[[$block findInst u_ch0] getBBox] yMax] + [[[$block findInst u_ch1] getBBox] yMin]) / 2}]
  foreach half {south north} {
    set rows_area 0.0
    set cells_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set overlap [expr {min([$box xMax], $spine_x1) - max([$box xMin], $spine_x0)}]
      if {$overlap > 0 && (([$box yMin] < $middle) == ($half eq "south"))} {
        set rows_area [expr {$rows_area + [ord::dbu_to_microns $overlap] * [ord::dbu_to_microns [$box dy]]}]
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$box xCenter] > $spine_x0 && [$box xCenter] < $spine_x1 &&
          (([$box yCenter] < $middle) == ($half eq "south"))} {
        set cells_area [expr {$cells_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
      }
    }
    puts [format "spine %s half: cells %.0f um2 on %.0f um2 of rows, %.1f%%" $half $cells_area $rows_area \
      [expr {100 * $cells_area / $rows_area}]]
  }
}

# global-route congestion of this placement
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
