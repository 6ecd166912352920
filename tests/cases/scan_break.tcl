source [file dirname [info script]]/scan_walk.tcl

# chain 4 is cut at its 100th flop, whose scan input is tied low
tie_low [scan_input 4 100] scan_break_tie

write_case {
  chains {chain_4 chains coverage}
  shift {shift_4 shift}
}
