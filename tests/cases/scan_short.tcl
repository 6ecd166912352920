source [file dirname [info script]]/scan_walk.tcl

# Chain 7 loses its 50th to 61st flops: the 62nd takes the 50th's scan input, and the 50th is
# tied low. Twelve flops put the chain more than 2% short at either level.
set first [scan_input 7 50]
set follower [scan_input 7 62]
set net [$first getNet]
$follower disconnect
$follower connect $net
tie_low $first scan_short_tie

write_case {
  chains {balance coverage}
  shift {shift_7 shift}
}
