lassign $argv good stem
set channel [open $good]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# cells 300 and 301 of chain 17 change places, inside the partition segment
set chain 17
set first 300
set index(a) [lsearch -regexp $lines "^cell $chain $first "]
set index(b) [lsearch -regexp $lines "^cell $chain [expr {$first + 1}] "]
if {$index(a) < 0 || $index(b) < 0} {
  puts stderr "chains_swap: no cells $first and [expr {$first + 1}] in chain $chain of $good"
  exit 1
}
set a [split [lindex $lines $index(a)] " "]
set b [split [lindex $lines $index(b)] " "]
lset lines $index(a) [join [lreplace $a 3 3 [lindex $b 3]] " "]
lset lines $index(b) [join [lreplace $b 3 3 [lindex $a 3]] " "]

set channel [open $stem.chains w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $stem.expected w]
puts $channel "shift scan/cahow_dmc/shift_$chain scan/cahow_dmc/cells scan/cahow_dmc/shift"
close $channel
