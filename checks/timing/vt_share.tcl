source $::env(PROJECT_DIR)/checks/timing/verdict.tcl

set limit 35.0
foreach input {TOP_NETLIST PARTITION_NETLIST} {
  if {![file readable $::env($input)]} {
    foreach key {slvt/dmc_channel slvt/cahow_dmc slvt/flat} {
      missing $key $limit "no file $::env($input)"
    }
    finish slvt
  }
}

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $libdir/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $libdir/$macro.lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)

# Standard cells are counted by their Vt suffix. Taps, fillers, decaps and the spare groups carry
# no logic and are left out, as are the SRAMs and the partitions, so the share is SLVT cells over
# logic cells.
proc count_cells {cells} {
  set counts {logic 0 slvt 0 physical 0 macro 0 partition 0 unknown {}}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match spare_* [get_name $cell]]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
      dict incr counts logic
      if {$vt eq "SL"} {
        dict incr counts slvt
      }
    } elseif {[regexp {^(fakeram|fakeregfile)} $master]} {
      dict incr counts macro
    } elseif {$master eq "dmc_channel"} {
      dict incr counts partition
    } else {
      dict lappend counts unknown "[get_full_name $cell] ($master)"
    }
  }
  return $counts
}

proc share {counts} {
  set logic [dict get $counts logic]
  expr {$logic ? 100.0 * [dict get $counts slvt] / $logic : 0.0}
}

proc report_level {key counts} {
  puts [format "%s: %d SLVT of %d logic cells, %d physical and spare cells and %d macros left out" $key \
    [dict get $counts slvt] [dict get $counts logic] [dict get $counts physical] [dict get $counts macro]]
  if {[llength [dict get $counts unknown]]} {
    missing $key $::limit "cells of no known kind: [lrange [dict get $counts unknown] 0 4]"
  } elseif {[dict get $counts logic] == 0} {
    missing $key $::limit "no logic cells"
  } else {
    set value [share $counts]
    figure $key [format %.2f $value] $::limit [expr {$value <= $::limit}]
  }
}

link_design dmc_channel
set partition [count_cells [get_cells *]]
report_level slvt/dmc_channel $partition

link_design cahow_dmc
set top [count_cells [get_cells *]]
report_level slvt/cahow_dmc $top

# the whole design, with each partition counted once for each copy
set copies [dict get $top partition]
if {$copies != 4} {
  missing slvt/flat $limit "the top holds $copies partitions, not four"
} else {
  set whole $top
  foreach kind {logic slvt physical macro} {
    dict set whole $kind [expr {[dict get $top $kind] + $copies * [dict get $partition $kind]}]
  }
  dict set whole unknown [concat [dict get $top unknown] [dict get $partition unknown]]
  report_level slvt/flat $whole
}

finish slvt
