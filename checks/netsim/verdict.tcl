set selftest 0
if {[lindex $argv 0] eq "-selftest"} {
  set selftest 1
  set argv [lrange $argv 1 end]
}
set pending_file [lindex $argv 0]
set entries [lrange $argv 1 end]
set width [expr {$selftest ? 3 : 2}]
if {$pending_file eq "" || [llength $entries] == 0 || [llength $entries] % $width != 0} {
  puts "usage: verdict.tcl ?-selftest? PENDING {?NAME? KEY LOG}..."
  exit 1
}

# keys that stand open, one a line with its reason
set open_keys {}
if {[catch {open $pending_file} pending]} {
  puts "netsim: cannot read $pending_file"
  exit 1
}
foreach line [split [read $pending] "\n"] {
  if {[regexp {^\s*([^\s#]\S*)} $line -> listed]} {
    lappend open_keys $listed
  }
}
close $pending

# the bench's result line, or why there is none
set notes {}
proc outcome {key log} {
  if {![file readable $log]} {
    return [list none "no log $log"]
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach {line note} [regexp -all -inline -line {^netsim note: (.*)$} $text] {
    dict lappend ::notes $note [file tail $log]
  }
  if {[regexp -line {^missing input (.*)$} $text -> missing]} {
    return [list none "missing input $missing"]
  }
  if {![regexp -line {^simulator exit (\d+)$} $text -> code]} {
    return [list none "the simulator did not finish ($log)"]
  }
  if {$code != 0} {
    return [list none "simulator exit $code ($log)"]
  }
  set lines [regexp -all -inline -line "^$key (\\S+) (\\S+) (PASS|FAIL)\$" $text]
  if {[llength $lines] != 4} {
    return [list none "[expr {[llength $lines] / 4}] result lines for $key in $log"]
  }
  lassign $lines -> figure limit verdict
  return [list $figure $limit $verdict]
}

set failures 0
set open_count 0
for {set index 0} {$index < [llength $entries]} {incr index $width} {
  if {$selftest} {
    lassign [lrange $entries $index [expr {$index + 2}]] name key log
  } else {
    lassign [lrange $entries $index [expr {$index + 1}]] key log
    set name $key
  }
  set result [outcome $key $log]

  # a selftest passes only when the check ran to its own verdict and that verdict is a fail
  if {[lindex $result 0] eq "none"} {
    puts "$name: [lindex $result 1]"
    set figure none
    set limit [expr {$selftest ? "FAIL" : "-"}]
    set verdict FAIL
  } elseif {$selftest} {
    set figure [lindex $result 2]
    set limit FAIL
    set verdict [expr {$figure eq "FAIL" ? "PASS" : "FAIL"}]
  } else {
    lassign $result figure limit verdict
  }
  puts "$name $figure $limit $verdict"

  set listed [expr {$name in $open_keys}]
  if {$verdict eq "PASS" && $listed} {
    puts "$name: passes but is still listed in signoff/pending"
    incr failures
  } elseif {$verdict eq "FAIL" && $listed} {
    puts "$name: open in signoff/pending"
    incr open_count
  } elseif {$verdict eq "FAIL"} {
    incr failures
  }
}

# what the runs left unchecked
dict for {note logs} $::notes {
  puts "netsim note: $note ([llength $logs] runs)"
}

puts "netsim: [expr {[llength $entries] / $width}] keys, $failures failed, $open_count open"
exit [expr {$failures > 0}]
