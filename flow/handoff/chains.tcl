set level $::env(CHAINS_LEVEL)
set layout $::env(CHAINS_LAYOUT)
set output $::env(CHAINS_OUTPUT)
read_db $layout
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "chains: $layout holds [$block getName], not $level"
}
set chain_count [dict get {dmc_channel 10 cahow_dmc 40} $level]

proc plain {name} {
  string map {\\ {}} $name
}

proc fail {message} {
  puts stderr "chains: $message"
  exit 1
}

# cell kinds
set kinds {}
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    if {[$master isBlock]} {
      set kind partition
    } elseif {[$master findMTerm SI] ne "NULL"} {
      set kind flop
    } elseif {[regexp {^D[HL]Lx} $name]} {
      set kind latch
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } elseif {[regexp {^(INV|CKINV)} $name]} {
      set kind inverter
    } elseif {[regexp {^ICG} $name]} {
      set kind gate
    } else {
      set kind logic
    }
    dict set ::kinds $name $kind
  }
  dict get $::kinds $name
}

proc port_index {name pattern} {
  if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" [plain $name] -> index]} {
    return $index
  }
  return -1
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[plain [$inst getName]]/$pin is open"
  }
  $iterm getNet
}

# The next scan element after a net, found forward through buffers and inverters. Functional
# loads are passed over, so exactly one scan element must be found.
proc next_element {net inversion} {
  set queue [list [list $net $inversion]]
  set stops {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversion
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [set m [port_index [$bterm getName] scan_out]] >= 0} {
        lappend stops [list port $m $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [kind $inst] {
        flop {
          if {$pin eq "SI"} {
            lappend stops [list flop $inst $inversion]
          }
        }
        latch {
          if {$pin eq "D"} {
            lappend stops [list latch $inst $inversion]
          }
        }
        partition {
          if {[set j [port_index $pin scan_in]] >= 0} {
            lappend stops [list partition $inst $inversion $j]
          }
        }
        buffer - inverter {
          set next [output_net $inst Y]
          lappend queue [list $next [expr {$inversion ^ ([kind $inst] eq "inverter")}]]
        }
      }
    }
  }
  if {[llength $stops] != 1} {
    fail "[llength $stops] scan elements follow net [plain [[lindex $item 0] getName]]"
  }
  lindex $stops 0
}

# single driver of a net, a port or an output pin
proc driver {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin $iterm]
    }
  }
  if {[llength $found] != 1} {
    return [list none {}]
  }
  lindex $found 0
}

# clock port behind a clock pin, with a tilde when the cell takes the falling edge
set clock_of_net {}
proc clock_root {net} {
  if {$net eq "NULL"} {
    return open
  }
  set key [$net getName]
  if {[dict exists $::clock_of_net $key]} {
    return [dict get $::clock_of_net $key]
  }
  set inverted 0
  set root ""
  set start $net
  for {set step 0} {$step < 1000 && $root eq ""} {incr step} {
    lassign [driver $net] type object
    if {$type eq "none"} {
      set root "unknown"
    } elseif {$type eq "port"} {
      set root [$object getName]
    } else {
      set inst [$object getInst]
      set kind [kind $inst]
      if {$kind in {buffer inverter gate}} {
        set inverted [expr {$inverted ^ ($kind eq "inverter")}]
        set input [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
        set net [$input getNet]
      } else {
        set root "unknown"
      }
    }
  }
  if {$root eq "unknown"} {
    fail "no clock port behind net [plain [$start getName]]"
  }
  set root [expr {$inverted ? "~$root" : $root}]
  dict set ::clock_of_net $key $root
  return $root
}

proc invert_clock {root} {
  expr {[string index $root 0] eq "~" ? [string range $root 1 end] : "~$root"}
}

proc cell_clock {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  # flops of the falling edge and latches open while the clock is high take the other phase
  if {[regexp {^(SDFL|DHL)} [[$inst getMaster] getName]]} {
    set root [invert_clock $root]
  }
  return $root
}

# a clock port of the partition, seen from the top
proc partition_clock {inst root} {
  set port [string trimleft $root ~]
  set top_root [clock_root [[$inst findITerm $port] getNet]]
  expr {[string index $root 0] eq "~" ? [invert_clock $top_root] : $top_root}
}

# partition chains, from the partition's own file
set partition_chains {}
if {$level eq "cahow_dmc"} {
  set partition_file $::env(CHAINS_PARTITION)
  if {[catch {open $partition_file} channel]} {
    fail "cannot read $partition_file"
  }
  foreach line [split [read $channel] "\n"] {
    set line [split $line " "]
    switch [lindex $line 0] {
      chain {
        lassign $line - j in out length latches inverting
        dict set partition_chains $j [dict create out [port_index $out scan_out] inverting $inverting elements {}]
      }
      cell - lockup {
        lassign $line type j position name clock inversion
        dict with partition_chains $j {
          lappend elements [list $type $name $clock $inversion]
        }
      }
    }
  }
  close $channel
  if {[dict size $partition_chains] != 10} {
    fail "$partition_file holds [dict size $partition_chains] chains, not 10"
  }
}

# chain walk from each scan input
set chains {}
set on_chain {}
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no connected port scan_in\[$k\]"
  }
  set net [$port getNet]
  set inversion 0
  set elements {}
  set out -1
  for {set step 0} {$out < 0} {incr step} {
    if {$step > 100000} {
      fail "chain $k does not end"
    }
    set stop [next_element $net $inversion]
    lassign $stop type inst inversion
    switch $type {
      port {
        set out $inst
      }
      flop - latch {
        if {[dict exists $on_chain [$inst getName]]} {
          fail "[plain [$inst getName]] is reached twice"
        }
        dict set on_chain [$inst getName] $k
        lappend elements [list [expr {$type eq "flop" ? "cell" : "lockup"}] [plain [$inst getName]] \
          [cell_clock $inst] $inversion $level]
        if {$type eq "flop"} {
          set net [output_net $inst QN]
          set inversion [expr {$inversion ^ 1}]
        } else {
          set net [output_net $inst Q]
        }
      }
      partition {
        set j [lindex $stop 3]
        set name [plain [$inst getName]]
        if {[dict exists $on_chain "$name/$j"]} {
          fail "chain $j of $name is reached twice"
        }
        dict set on_chain "$name/$j" $k
        set segment [dict get $partition_chains $j]
        foreach element [dict get $segment elements] {
          lassign $element type cell clock cell_inversion
          lappend elements [list $type "$name/$cell" [partition_clock $inst $clock] \
            [expr {$inversion ^ $cell_inversion}] $name]
        }
        set net [output_net $inst "scan_out\[[dict get $segment out]\]"]
        set inversion [expr {$inversion ^ [dict get $segment inverting]}]
      }
    }
  }
  dict set chains $k [dict create out $out inversion $inversion elements $elements]
}

# scan enable: every chain flop's SE must be reached from the port, through buffers and inverters
# and the partitions' own scan_en ports
proc enable_parity {block} {
  set parity {}
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no connected port scan_en"
  }
  set queue [list [list [$port getNet] 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversion
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [kind $inst] {
        flop {
          if {$pin eq "SE"} {
            dict set parity [plain [$inst getName]] $inversion
          }
        }
        partition {
          if {$pin eq "scan_en"} {
            dict set parity "[plain [$inst getName]]/" $inversion
          }
        }
        buffer - inverter {
          lappend queue [list [output_net $inst Y] [expr {$inversion ^ ([kind $inst] eq "inverter")}]]
        }
      }
    }
  }
  return $parity
}
set enable [enable_parity $block]
set enable_inverted {}
dict for {k chain} $chains {
  foreach element [dict get $chain elements] {
    lassign $element type name clock inversion owner
    if {$type ne "cell"} {
      continue
    }
    set lookup [expr {$owner eq $level ? $name : "$owner/"}]
    if {![dict exists $enable $lookup]} {
      fail "scan_en does not reach [expr {$owner eq $level ? $name : "the scan_en pin of $owner"}]"
    }
    dict set enable_inverted [dict get $enable $lookup] 1
  }
}
if {[dict size $enable_inverted] != 1} {
  fail "scan_en reaches the chain flops with both polarities"
}
set shift_enable [expr {[dict exists $enable_inverted 1] ? 0 : 1}]
if {$level eq "cahow_dmc" && [$block findBTerm test_mode] eq "NULL"} {
  fail "no port test_mode"
}

# hand-off file
file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel "chains $level $chain_count"
puts $channel "generator flow/handoff/chains.tcl"
puts $channel "source $layout"
puts $channel "signal scan_en [expr {$shift_enable}] [expr {!$shift_enable}]"
puts $channel "signal test_mode 1 1"
set clocks {}
dict for {k chain} $chains {
  foreach element [dict get $chain elements] {
    dict set clocks [string trimleft [lindex $element 2] ~] 1
  }
}
puts $channel "clocks [lsort [dict keys $clocks]]"
dict for {k chain} $chains {
  set elements [dict get $chain elements]
  set length 0
  set latches 0
  set segments {}
  set segment_key ""
  foreach element $elements {
    lassign $element type name clock inversion owner
    if {$type eq "lockup"} {
      incr latches
      continue
    }
    incr length
    if {"$owner $clock" ne $segment_key} {
      set segment_key "$owner $clock"
      lappend segments [list $owner $clock $length $length]
    } else {
      lset segments end 3 $length
    }
  }
  puts $channel "chain $k scan_in\[$k\] scan_out\[[dict get $chain out]\] $length $latches [dict get $chain inversion]"
  foreach segment $segments {
    puts $channel "segment $k [join $segment]"
  }
  set position 0
  foreach element $elements {
    lassign $element type name clock inversion owner
    if {$type eq "cell"} {
      incr position
      puts $channel "cell $k $position $name $clock $inversion"
    } else {
      puts $channel "lockup $k $position $name $clock $inversion"
    }
  }
}
close $channel
file rename -force $output.new $output

set total 0
dict for {k chain} $chains {
  incr total [llength [dict get $chain elements]]
}
puts "chains $level: $chain_count chains, $total elements, scan_en $shift_enable in shift, written to $output"
