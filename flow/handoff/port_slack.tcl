# worst path at a port on one side: slack, launch clock and capture clock ("-" where none)
proc port_worst_path {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  set worst {INF - -}
  foreach path $paths {
    set slack [get_property $path slack]
    if {[lindex $worst 0] ne "INF" && $slack >= [lindex $worst 0]} {
      continue
    }
    set clocks {}
    foreach end {startpoint_clock endpoint_clock} {
      set clock [get_property $path $end]
      lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    }
    set worst [list [format %.3f $slack] {*}$clocks]
  }
  return $worst
}

# One line a port, clock sources left out: name, direction, then for setup and for hold the port's
# slack, the slack of the worst path that the timer lists in a clock's group, and that path's clocks.
# The two slacks differ where a bound that ignores clock latency sets the port's slack.
proc write_port_slack {file} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    set fields [list $name [get_property $port direction]]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        set slack [format %.3f $slack]
      } else {
        set slack INF
      }
      lappend fields $slack {*}[port_worst_path $port $side]
    }
    lappend lines [join $fields]
  }
  set target [open $file w]
  puts $target [join [lsort $lines] "\n"]
  close $target
}

proc read_port_slack {file} {
  set source [open $file]
  set ports {}
  foreach line [split [string trim [read $source]] "\n"] {
    dict set ports [lindex $line 0] [lrange $line 1 end]
  }
  close $source
  return $ports
}

# the port's group is its bus
proc port_group {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}

proc write_verdict {file passed lines} {
  set target [open $file w]
  puts $target [expr {$passed ? "pass" : "fail"}]
  puts $target [join $lines "\n"]
  close $target
  puts [join $lines "\n"]
  puts [expr {$passed ? "pass" : "fail"}]
}
