lassign $argv placed moved
set channel [open $placed]
set lines [split [read $channel] "\n"]
close $channel

# The record valid flops that lie more than 12 um west of the spine, whose west edge is at
# 92.772 um, are moved 24 um east into it, so that every one of them stands in the spine.
set count 0
set result {}
foreach line $lines {
  if {[regexp {^(\s*- u_tracker\.g_ram\\\[\d\\\]\.valid\\\[\d+\\\]\S* \S+ \+ PLACED \( )(\d+) (\d+)( \).*)$} $line -> head x y tail] && $x < 80772} {
    set line "$head[expr {$x + 24000}] $y$tail"
    incr count
  }
  lappend result $line
}
if {$count == 0} {
  puts stderr "valid_spine: no record valid flop west of the spine in $placed"
  exit 1
}
puts "valid_spine: $count flops moved"

set channel [open $moved w]
puts -nonewline $channel [join $result "\n"]
close $channel
