proc fail {why} {
  puts stderr "clock figures: $why"
  exit 1
}

proc thousands {count} {
  while {[regsub {^(\d+)(\d{3})} $count {\1,\2} count]} {}
  return $count
}

proc picoseconds {value} {
  format "%.1f ps" $value
}

proc rst_table {widths header rows} {
  set widths [lmap width $widths column $header { expr {max($width, [string length $column])} }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] " "]]
  }
  set lines [linsert $lines 2 $rule]
  lappend lines $rule
  join $lines "\n"
}

# tables from the records of the two corners: tclsh doc/clock_figures.tcl tables SLOW FAST
if {[lindex $argv 0] eq "tables"} {
  set corners {}
  foreach {corner path} [list SS [lindex $argv 1] FF [lindex $argv 2]] {
    if {[catch {open $path} source]} {
      fail "no records for $corner: $source"
    }
    set records [split [string trim [read $source]] "\n"]
    close $source
    if {[lindex $records end] ne "end"} {
      fail "$path does not end, so its session did not finish"
    }
    dict set corners $corner [lrange $records 0 end-1]
  }
  if {[llength [dict get $corners SS]] != [llength [dict get $corners FF]]} {
    fail "the corners give different rows"
  }

  set clock_rows {}
  set port_rows {}
  foreach slow [dict get $corners SS] fast [dict get $corners FF] {
    if {[lrange $slow 0 2] ne [lrange $fast 0 2]} {
      fail "rows differ between the corners: {$slow} and {$fast}"
    }
    switch [lindex $slow 0] {
      clock {
        lassign $slow kind clock registers
        lassign [lrange $slow 3 end] slow_mean slow_min slow_max
        lassign [lrange $fast 3 end] fast_mean fast_min fast_max
        lappend clock_rows [list $clock $registers [picoseconds $slow_mean] \
          [format "%.1f to %s" $slow_min [picoseconds $slow_max]] [picoseconds $fast_mean] \
          [format "%.1f to %s" $fast_min [picoseconds $fast_max]]]
        if {![info exists skew]} {
          set skew [list $clock $registers [expr {$slow_max - $slow_min}] [expr {$fast_max - $fast_min}]]
        }
      }
      ports {
        lassign $slow kind ports clock count
        lassign [lrange $slow 4 end] slow_min slow_max
        lassign [lrange $fast 4 end] fast_min fast_max
        if {$count != [lindex $fast 3]} {
          fail "$ports reach [lindex $fast 3] registers at FF and $count at SS"
        }
        lappend port_rows [list $ports $clock [thousands $count] \
          [format "%.1f to %s" $slow_min [picoseconds $slow_max]] \
          [format "%.1f to %s" $fast_min [picoseconds $fast_max]]]
      }
      default {
        fail "unparsed record: $slow"
      }
    }
  }
  if {![llength $clock_rows] || ![llength $port_rows]} {
    fail "no clock or no port rows"
  }

  puts [rst_table {8 33 9 17 9 17} {clock registers {SS mean} {SS range} {FF mean} {FF range}} $clock_rows]
  puts ""
  puts [rst_table {19 15 9 17 17} {ports clock registers {SS range} {FF range}} $port_rows]
  puts ""
  lassign $skew clock registers slow fast
  puts [format "spread of %s over %s: %.1f ps at SS, %.1f ps at FF" $clock $registers $slow $fast]
  exit 0
}

# flat design of the flat timing check
# The check is sourced and stopped at its first check_setup, which follows the loading of the
# corner's libraries, both netlists, the parasitics and the func constraints, so the figures are
# taken on exactly the design that the check times.
rename check_setup flat_check_setup
proc check_setup {args} {
  return -code error flat_design_loaded
}
set status [catch {source $::env(PROJECT_DIR)/checks/timing/flat.tcl} message]
if {$status != 1 || $message ne "flat_design_loaded"} {
  fail "the flat design did not load: $message"
}
rename check_setup {}
rename flat_check_setup check_setup

# insertion delay at every register
# Arrivals are read at the rise of the clock pin. Every flop of the design is a rising-edge cell, and
# the flops on the falling edge of tck see that edge through an inverter, so a falling-edge cell
# would be read on the wrong transition and stops the session.
set insertion {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  foreach edge {rise fall} edge_time [list 0.0 $fall_time] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set instance [$pin instance]
      set cell [get_property $instance ref_name]
      if {[string match fake* $cell] || [string match ICG* $cell]} {
        continue
      }
      if {[string match DFFL* $cell]} {
        fail "[get_full_name $instance] is a falling-edge cell ($cell)"
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no $name arrival at [get_full_name $pin]"
      }
      set key [get_full_name $instance]
      if {[dict exists $insertion $key]} {
        fail "$key is reached by more than one clock edge"
      }
      dict set insertion $key [list $name $edge [expr {($early + $late) / 2.0 - $edge_time}]]
    }
  }
}

# A register that no clock reaches is missing from every clock's list above, so it would drop out
# of the figures unseen. Such a register stops the session. The spare flops (flow/spares.tcl) are
# physical cells with their clock pins tied, like the taps, and are left out.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  if {[string match spare_* [get_name $instance]]} {
    continue
  }
  if {![string match fake* $cell] && ![string match ICG* $cell] &&
      ![dict exists $insertion [get_full_name $instance]]} {
    fail "no clock reaches [get_full_name $pin]"
  }
}

set records [open $::env(FIGURES) w]

# by clock, over its rising-edge registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  set all {}
  set top {}
  set falling 0
  dict for {key entry} $insertion {
    lassign $entry owner edge delay
    if {$owner ne $name} {
      continue
    }
    if {$edge eq "fall"} {
      incr falling
      continue
    }
    lappend all $delay
    if {![string match u_ch?/* $key]} {
      lappend top $delay
    }
  }
  if {![llength $all]} {
    fail "no registers on the rising edge of $name"
  }
  set count [thousands [llength $all]]
  if {$falling} {
    set groups [list "all $count on the rising edge" $all]
  } elseif {[llength $top] < [llength $all]} {
    set groups [list "all $count, top and partitions" $all "[thousands [llength $top]] of the top" $top]
  } else {
    set groups [list "all $count" $all]
  }
  foreach {label delays} $groups {
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts $records [list clock "``$name``" $label $mean [tcl::mathfunc::min {*}$delays] \
      [tcl::mathfunc::max {*}$delays]]
  }
}

# by port group, at the first registers reached from its inputs and reaching its outputs
set port_groups {
  {``cliN_*``}            cli*
  {``dfiC_*``}            dfi*
  {``rdbus_in_*``}        rdbus_in*
  {``rdbus_out_*``}       rdbus_out*
  {``alarm_*``}           alarm_*
  {``scan_in``}           scan_in*
  {``scan_out``}          scan_out*
  {``apb_*``}             apb_*
  {``tms``, ``tdi``}      {tms tdi}
  {``tdo``, ``tdo_en``}   {tdo tdo_en}
}
set untimed {rst_n presetn trst_n scan_en test_mode}

# every port that is not a clock, a reset or a static test control must fall in one group
set grouped {}
foreach {label patterns} $port_groups {
  foreach port [get_ports $patterns] {
    lappend grouped [get_full_name $port]
  }
}
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
}
set port_names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set port_names $name 1
  if {$name ni $grouped && $name ni $sources && $name ni $untimed} {
    fail "port $name is in no group"
  }
}

foreach {label patterns} $port_groups {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set reached {}
  if {[llength $inputs]} {
    lappend reached {*}[get_fanout -from $inputs -flat -endpoints_only]
  }
  if {[llength $outputs]} {
    lappend reached {*}[get_fanin -to $outputs -flat -startpoints_only]
  }
  set registers {}
  set others 0
  foreach pin $reached {
    if {[dict exists $port_names [get_full_name $pin]]} {
      incr others
      continue
    }
    set key [get_full_name [$pin instance]]
    if {[dict exists $insertion $key]} {
      dict set registers $key [dict get $insertion $key]
    } else {
      incr others
    }
  }
  if {![dict size $registers]} {
    fail "no register reached from $label"
  }
  set clocks [lsort -unique [lmap entry [dict values $registers] {
    expr {[lindex $entry 1] eq "fall" ? "``[lindex $entry 0]`` falling" : "``[lindex $entry 0]``"}
  }]]
  set delays [lmap entry [dict values $registers] { lindex $entry 2 }]
  puts "$label: [dict size $registers] registers on [join $clocks {, }], $others other ports and cells"
  puts $records [list ports $label [join $clocks ", "] [dict size $registers] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

puts $records end
close $records
exit 0
