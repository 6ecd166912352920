source $::env(PROJECT_DIR)/checks/timing/verdict.tcl
source $::env(PROJECT_DIR)/checks/power/config.tcl

set config [lindex $argv 0]
set logs [lrange $argv 1 end]

# the figure of each window, from the power sessions' own key lines
set power {}
foreach log $logs {
  set source [open $log]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^power/(\w+) ([0-9.]+) \S+ PASS} $line -> window value]} {
      dict set power $window $value
    }
  }
  close $source
}
foreach window {workload mbist} {
  if {![dict exists $power $window]} {
    missing power/heavier - "no passing power/$window figure in $logs"
    finish power/heavier
  }
}

# The run that sign-off prices is [power] workload, by default the run named after the workload.
set priced workload
set section ""
foreach line [config_lines $config] {
  if {[regexp {^\s*\[([^\]]*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power" && [regexp {^\s*workload\s*=\s*"([^"]*)"} $line -> run]} {
    if {![regexp {test=(\w+)} $run -> priced]} {
      missing power/heavier - "sign-off workload '$run' names no test"
      finish power/heavier
    }
  }
}

set workload [dict get $power workload]
set mbist [dict get $power mbist]
set heavier [expr {$workload >= $mbist ? "workload" : "mbist"}]
set margin [expr {max($workload, $mbist) - min($workload, $mbist)}]
puts [format "workload %.3f mW, mbist %.3f mW: %s draws %.3f mW more, and sign-off prices test=%s" \
  $workload $mbist $heavier $margin $priced]
figure power/heavier $heavier $priced [expr {$heavier eq $priced}]

finish power/heavier
