lassign $argv placed moved
set channel [open $placed]
set lines [split [read $channel] "\n"]
close $channel

# every record valid flop of the tracker is put into the middle channel west of the spine,
# 10 to 80 um from the die edge, 133 to 143 um up
set count 0
set result {}
foreach line $lines {
  if {[regexp {^(\s*- u_tracker\.g_ram\\\[\d\\\]\.valid\\\[\d+\\\]\S* \S+ \+ PLACED \( )\d+ \d+( \).*)$} $line -> head tail]} {
    set x [expr {10000 + ($count % 64) * 1080}]
    set y [expr {133000 + ($count / 64) * 1080}]
    set line "$head$x $y$tail"
    incr count
  }
  lappend result $line
}
if {$count != 512} {
  puts stderr "valid_channel: $count record valid flops in $placed, not 512"
  exit 1
}

set channel [open $moved w]
puts -nonewline $channel [join $result "\n"]
close $channel
