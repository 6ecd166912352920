set ::failures 0
set ::open_count 0

# keys that stand open in signoff/pending, with the row's reason
set ::open_keys {}
set pending [open $::env(PROJECT_DIR)/signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
    dict set ::open_keys $key $reason
  }
}
close $pending

# one line a figure: KEY FIGURE LIMIT PASS|FAIL, followed by a note where the key is listed as open
proc figure {key value limit passed} {
  set listed [dict exists $::open_keys $key]
  set status [expr {$passed ? "PASS" : "FAIL"}]
  if {$passed && $listed} {
    puts "$key $value $limit $status (passes, but still stands in signoff/pending)"
    incr ::failures
  } elseif {$listed} {
    puts "$key $value $limit $status (open in signoff/pending)"
    incr ::open_count
  } else {
    puts "$key $value $limit $status"
    if {!$passed} {
      incr ::failures
    }
  }
}

# a check that cannot measure its figure fails under its key
proc missing {key limit why} {
  puts "$key none $limit FAIL ($why)"
  incr ::failures
}

proc finish {name} {
  if {$::failures} {
    puts "check $name: $::failures failed"
    exit 1
  }
  if {$::open_count} {
    puts "check $name: passed, $::open_count open in signoff/pending"
  } else {
    puts "check $name: passed"
  }
  exit 0
}
