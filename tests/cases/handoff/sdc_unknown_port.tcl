# a budget on a port that the block does not have
lassign $argv good bad
file copy -force $good $bad
set target [open $bad a]
puts $target {set_input_delay 100 -clock [get_clocks {clk}] -max [get_ports {cli9_req_valid}]}
close $target
