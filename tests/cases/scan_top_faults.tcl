read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]

# next scan input along a net
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# lockup latch ahead of a pin
proc lockup_before {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# latch bypass
proc bypass {iterm lockup} {
  set input [$lockup findITerm D]
  set net [$input getNet]
  $input disconnect
  $iterm disconnect
  $iterm connect $net
}

# the crossing into u_ch1 scan_in[3] loses its lockup latch
set crossing [[$block findInst u_ch1] findITerm "scan_in\[3\]"]
set lockup [lockup_before $crossing]
if {$lockup eq ""} {
  error "scan top case: no lockup latch before u_ch1 scan_in\[3\]"
}
bypass $crossing $lockup

# so does the first change of clock inside a top segment
set changed 0
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set lockup [lockup_before $input]
  if {$lockup ne ""} {
    bypass $input $lockup
    set changed 1
    break
  }
}
if {!$changed} {
  error "scan top case: no lockup latch inside a top segment"
}

# the first synchroniser stage on a chain moves to the end of the segment into u_ch2 scan_in[5]
set stage ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [regexp {\.meta\$} [string map {\\ {}} [$inst getName]]]} {
    set stage $inst
    break
  }
}
if {$stage eq ""} {
  error "scan top case: no synchroniser stage on a chain"
}
set crossing [[$block findInst u_ch2] findITerm "scan_in\[5\]"]
set lockup [lockup_before $crossing]
set stage_input [$stage findITerm SI]
set stage_output [[$stage findITerm QN] getNet]
set follower [next_scan_input $stage_output]
if {$lockup eq "" || $follower eq "" || [$follower getInst] eq $lockup} {
  error "scan top case: cannot move [$stage getName] before u_ch2 scan_in\[5\]"
}
set net [$stage_input getNet]
$follower disconnect
$follower connect $net
set lockup_input [$lockup findITerm D]
set net [$lockup_input getNet]
$lockup_input disconnect
$stage_input disconnect
$stage_input connect $net
$lockup_input connect $stage_output

write_db $::env(SCAN_BROKEN_LAYOUT)

set expected [open $::env(SCAN_BROKEN_EXPECTED) w]
puts $expected "chains scan/cahow_dmc/lockups scan/cahow_dmc/crossings scan/cahow_dmc/sync_ends"
close $expected
