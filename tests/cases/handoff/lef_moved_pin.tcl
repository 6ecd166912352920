# the first signal pin's first rectangle moved by one track (0.048 um) along x
lassign $argv good bad
set source [open $good]
set lines [split [read $source] "\n"]
close $source
set signal 0
set moved 0
set result {}
foreach line $lines {
  if {[string match "*USE SIGNAL*" $line]} {
    set signal 1
  }
  if {$signal && !$moved && [regexp {^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s %.3f %s %.3f %s%s" $head [expr {$x1 + 0.048}] $y1 [expr {$x2 + 0.048}] $y2 $tail]
    set moved 1
  }
  lappend result $line
}
set target [open $bad w]
puts -nonewline $target [join $result "\n"]
close $target
