lassign $argv good stem
set channel [open $good]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# chain 3 is given the scan output of chain 4
set index [lsearch -regexp $lines {^chain 3 }]
if {$index < 0} {
  puts stderr "chains_port: no chain 3 in $good"
  exit 1
}
lset lines $index [string map {"scan_out\[3\]" "scan_out\[4\]"} [lindex $lines $index]]

set channel [open $stem.chains w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $stem.expected w]
puts $channel "shift scan/cahow_dmc/shift_3 scan/cahow_dmc/shift"
close $channel
