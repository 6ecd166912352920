lassign $argv dump table scope start_ps stop_ps
if {[llength $argv] != 5 || ![string is double -strict $start_ps] || ![string is double -strict $stop_ps]} {
  puts stderr "usage: activity.tcl DUMP TABLE SCOPE START_PS STOP_PS"
  exit 1
}

# toggles and high time of every bit under the scope, from start_ps to stop_ps
set source [open $dump]
fconfigure $source -buffersize 1048576

set path {}
set names {}
set widths {}
set ranges {}
set line_number 0
set skipping 0
set timescale ""
while {[gets $source line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {$skipping ne 0} {
    if {$skipping eq "timescale"} {
      append timescale [join [lsearch -all -inline -not -exact $words "\$end"] ""]
    }
    if {"\$end" in $words} {
      set skipping 0
    }
    continue
  }
  switch -- [lindex $words 0] {
    {$scope} {
      lappend path [lindex $words 2]
    }
    {$upscope} {
      set path [lrange $path 0 end-1]
    }
    {$var} {
      lassign $words - kind width code name range
      set at [lsearch -exact $path $scope]
      if {$at < 0} {
        continue
      }
      set msb [expr {$width - 1}]
      set lsb 0
      if {[regexp {^\[(-?\d+):(-?\d+)\]$} $range -> msb lsb]} {
      } elseif {[regexp {^\[(-?\d+)\]$} $range -> msb]} {
        set lsb $msb
      }
      dict lappend names $code [join [concat [lrange $path $at+1 end] [list $name]] .]
      dict set widths $code $width
      dict set ranges $code [list $msb $lsb]
    }
    {$enddefinitions} {
      break
    }
    {} {
    }
    default {
      if {[string index [lindex $words 0] 0] ne "\$"} {
        puts stderr "$dump:$line_number: header line not understood: $line"
        exit 1
      }
      if {[lindex $words 0] eq "\$timescale"} {
        set timescale [join [lsearch -all -inline -not -regexp [lrange $words 1 end] {^\$}] ""]
        set skipping [expr {"\$end" in $words ? 0 : "timescale"}]
      } else {
        set skipping [expr {"\$end" ni $words}]
      }
    }
  }
}
if {![regexp {^(1|10|100)(s|ms|us|ns|ps|fs)$} $timescale -> scale unit]} {
  puts stderr "$dump: time scale '$timescale' not understood"
  exit 1
}
set picoseconds [expr {$scale * [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0 fs 1e-3} $unit]}]
if {![dict size $names]} {
  puts stderr "$dump: no signal under scope $scope"
  exit 1
}

# value of each code, the time its bits were last set, their toggles and high time
set value {}
set since {}
set toggles {}
set high {}
set now 0
set on 0
set start [expr {$start_ps / $picoseconds}]
set stop [expr {$stop_ps / $picoseconds}]
if {$stop <= $start} {
  puts stderr "window from $start_ps to $stop_ps ps is empty"
  exit 1
}

proc settle {code new} {
  upvar #0 value value since since toggles toggles high high now now on on widths widths
  set width [dict get $widths $code]
  set fill [expr {[string index $new 0] in {x z} ? [string index $new 0] : 0}]
  set new [string range [string repeat $fill $width]$new end-[expr {$width - 1}] end]
  if {$on && [dict exists $value $code]} {
    set old [dict get $value $code]
    set elapsed [expr {$now - [dict get $since $code]}]
    set counts [dict get $toggles $code]
    set times [dict get $high $code]
    for {set bit 0} {$bit < $width} {incr bit} {
      set before [string index $old $bit]
      set after [string index $new $bit]
      if {$before eq "1"} {
        lset times $bit [expr {[lindex $times $bit] + $elapsed}]
      }
      if {$before ne $after && $before in {0 1} && $after in {0 1}} {
        lset counts $bit [expr {[lindex $counts $bit] + 1}]
      }
    }
    dict set toggles $code $counts
    dict set high $code $times
  } elseif {![dict exists $toggles $code]} {
    dict set toggles $code [lrepeat $width 0]
    dict set high $code [lrepeat $width 0]
  }
  dict set value $code $new
  dict set since $code $now
}

proc close_window {} {
  upvar #0 value value now now on on stop stop
  set now $stop
  foreach code [dict keys $value] {
    settle $code [dict get $value $code]
  }
  set on 0
}

set reached 0
while {[gets $source line] >= 0} {
  incr line_number
  set first [string index $line 0]
  if {$first eq "#"} {
    set time [string range $line 1 end]
    if {!$on && !$reached && $time > $start} {
      set now $start
      foreach code [dict keys $value] {
        dict set since $code $start
      }
      set on 1
      set reached 1
    }
    if {$on && $time > $stop} {
      close_window
      break
    }
    set now $time
  } elseif {$first in {0 1 x z X Z}} {
    set code [string range $line 1 end]
    if {[dict exists $widths $code]} {
      settle $code [string tolower $first]
    }
  } elseif {$first in {b B}} {
    lassign [split [string range $line 1 end] " "] bits code
    if {[dict exists $widths $code]} {
      settle $code [string tolower $bits]
    }
  } elseif {$first in {r R} || $line eq "" || [lindex $line 0] in {$dumpvars $dumpall $dumpon $dumpoff $end $comment}} {
  } else {
    puts stderr "$dump:$line_number: line not understood: $line"
    exit 1
  }
}
close $source
if {$on} {
  close_window
}
if {!$reached} {
  puts stderr "$dump: the dump ends before the window starts at $start_ps ps"
  exit 1
}

# one row a bit: name, toggles, share of the window at 1
set target [open $table w]
puts $target [format "window_ps\t%.1f\t%.1f" $start_ps $stop_ps]
dict for {code list} $names {
  set width [dict get $widths $code]
  set counts [dict get $toggles $code]
  set times [dict get $high $code]
  lassign [dict get $ranges $code] msb lsb
  set step [expr {$msb >= $lsb ? -1 : 1}]
  foreach name $list {
    for {set bit 0} {$bit < $width} {incr bit} {
      set index [expr {$msb + $step * $bit}]
      set row [expr {$width == 1 && $msb == 0 && $lsb == 0 ? $name : "$name\[$index\]"}]
      puts $target [format "%s\t%d\t%.4f" $row [lindex $counts $bit] \
        [expr {double([lindex $times $bit]) / ($stop - $start)}]]
    }
  }
}
close $target
puts "$dump: window from $start_ps to $stop_ps ps, [dict size $names] signals under $scope"
