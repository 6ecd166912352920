set block [ord::get_db_block]
set db [ord::get_db]

proc center {object} {
  set box [$object getBBox]
  list [$box xCenter] [$box yCenter]
}

proc output_net {inst pin} {
  set output [$inst findITerm $pin]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $output getNet
}

proc place_beside {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

# ports and partition pins of each chain
set partitions {u_ch0 u_ch1 u_ch2 u_ch3}
set partition_chains 10
set chains [expr {[llength $partitions] * $partition_chains}]
for {set k 0} {$k < $chains} {incr k} {
  foreach direction {in out} {
    set port [$block findBTerm "scan_${direction}\[$k\]"]
    if {$port eq "NULL"} {
      error "scan stitch: no port scan_${direction}\[$k\]"
    }
    set ports($direction,$k) $port
  }
}

# the domain of each scan flop, by the clock that the constraints give it
set domain {}
foreach clock {clk pclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
foreach clock {clk pclk} {
  set root($clock) [[$block findBTerm $clock] getNet]
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {![dict exists $domain [$inst getName]]} {
    error "scan stitch: [$inst getName] is clocked by neither clk nor pclk"
  }
  lappend flops [list $inst {*}[center $inst] [dict get $domain [$inst getName]]]
}
set count [llength $flops]

# Each partition's chains take the quarter of the top's flops nearest to it: the west half for
# u_ch0 and u_ch1, split at the median height, and likewise in the east.
set by_x [lsort -integer -index 1 $flops]
set half [expr {$count / 2}]
set quarters {}
foreach side [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] {
  set by_y [lsort -integer -index 2 $side]
  set middle [expr {[llength $by_y] / 2}]
  lappend quarters [lrange $by_y 0 $middle-1] [lrange $by_y $middle end]
}

# Within a quarter, the flops are cut into ten strips by height, and each strip joins the partition
# chain whose input pin is at that height. A strip is walked one domain after the other, each in
# bands of about 2.3 um, east and west in turn, so that links stay short. The west quarters take an
# even count of bands and the east ones an odd count, so that a segment starts on the side of the
# scan ports and ends beside its partition.
set band_height 2.3
set east_partitions {u_ch2 u_ch3}
set segments {}
foreach partition $partitions quarter $quarters {
  set inst [$block findInst $partition]
  set pins {}
  for {set j 0} {$j < $partition_chains} {incr j} {
    set pin [$inst findITerm "scan_in\[$j\]"]
    lassign [center $pin] x y
    lappend pins [list $j $y]
  }
  set pins [lsort -integer -index 1 $pins]
  set size [llength $quarter]
  for {set s 0} {$s < $partition_chains} {incr s} {
    set strip [lrange $quarter [expr {$s * $size / $partition_chains}] [expr {($s + 1) * $size / $partition_chains - 1}]]
    set ordered {}
    foreach clock {clk pclk} {
      set part [lsort -integer -index 2 [lsearch -all -inline -index 3 $strip $clock]]
      if {![llength $part]} {
        continue
      }
      set height [ord::dbu_to_microns [expr {[lindex $part end 2] - [lindex $part 0 2]}]]
      set bands [expr {max(1, int(round($height / $band_height)))}]
      if {($bands % 2) != ($partition in $east_partitions)} {
        incr bands
      }
      for {set band 0} {$band < $bands} {incr band} {
        set slice [lrange $part [expr {$band * [llength $part] / $bands}] [expr {($band + 1) * [llength $part] / $bands - 1}]]
        if {$band % 2 == 0} {
          lappend ordered {*}[lsort -integer -index 1 $slice]
        } else {
          lappend ordered {*}[lsort -integer -decreasing -index 1 $slice]
        }
      }
    }
    set strip $ordered
    set j [lindex $pins $s 0]
    set k [expr {[lsearch $partitions $partition] * $partition_chains + $j}]
    dict set segments $k [list $partition $j $strip]
  }
}

# Timing repair in placement buffered each scan input on its way to the partition pin, so once
# the pin is cut from that net the buffers drive nothing, and they are removed back to the port.
proc remove_dead_buffers {net} {
  set removed 0
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return $removed
}

# the RTL joins each scan input to its partition and ties the scan outputs low
set tie_nets {}
set dead_buffers 0
for {set k 0} {$k < $chains} {incr k} {
  if {[set net [$ports(out,$k) getNet]] ne "NULL"} {
    dict set tie_nets [$net getName] $net
    $ports(out,$k) disconnect
  }
  set partition [lindex $partitions [expr {$k / $partition_chains}]]
  set j [expr {$k % $partition_chains}]
  foreach pin [list "scan_in\[$j\]" "scan_out\[$j\]"] {
    set iterm [[$block findInst $partition] findITerm $pin]
    if {[set net [$iterm getNet]] ne "NULL"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        incr dead_buffers [remove_dead_buffers $net]
      }
    }
  }
}
puts "scan stitch: $dead_buffers repair buffers on the scan inputs' old nets removed"
dict for {name net} $tie_nets {
  set drivers [$net getITerms]
  if {[llength [$net getBTerms]] == 0 && [llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
    odb::dbNet_destroy $net
  }
}

# stitch: scan_in[k], input buffer, top flops from QN to SI with a lockup latch at each change of
# clock, a lockup latch at the partition edge, the partition's chain, output buffer, scan_out[k]
set input_master [$db findMaster BUFx2_ASAP7_75t_R]
set output_master [$db findMaster BUFx4_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set chain_file [open $::env(WORK_HOME)/chains.txt w]
puts $chain_file "# chain top_registers partition partition_chain lockups registers and lockup latches in shift order"
for {set k 0} {$k < $chains} {incr k} {
  lassign [dict get $segments $k] partition j strip
  # a segment that ends on a synchroniser's first stage would carry shift data into the crossing
  # at the partition edge, so the last two flops change places
  if {[regexp {\.meta(\[\d+\])?\$} [[lindex $strip end 0] getName]]} {
    set strip [lreplace $strip end-1 end [lindex $strip end] [lindex $strip end-1]]
  }

  set in_port $ports(in,$k)
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block [$in_port getName]]
  }
  set input_buffer [odb::dbInst_create $block $input_master scan_in_buffer_$k]
  place_beside $input_buffer {*}[center [lindex [$in_port getBPins] 0]]
  [$input_buffer findITerm A] connect [$in_port getNet]
  set shift_net [odb::dbNet_create $block scan_in_buffered_$k]
  [$input_buffer findITerm Y] connect $shift_net

  set elements {}
  set chain_lockups 0
  set previous ""
  foreach entry [concat $strip [list [list edge 0 0 clk]]] {
    lassign $entry flop x y clock
    if {$previous ne "" && ($clock ne [lindex $previous 1] || $flop eq "edge")} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${k}_$chain_lockups]
      place_beside $lockup {*}[center [lindex $previous 0]]
      [$lockup findITerm D] connect $shift_net
      [$lockup findITerm CLK] connect $root([lindex $previous 1])
      set shift_net [output_net $lockup Q]
      lappend elements [$lockup getName]
      incr chain_lockups
    }
    if {$flop eq "edge"} {
      break
    }
    [$flop findITerm SI] connect $shift_net
    set shift_net [output_net $flop QN]
    lappend elements [string map {\\ {}} [$flop getName]]
    set previous [list $flop $clock]
  }
  incr lockups $chain_lockups

  set partition_inst [$block findInst $partition]
  [$partition_inst findITerm "scan_in\[$j\]"] connect $shift_net
  set return_net [odb::dbNet_create $block "${partition}_scan_out_$j"]
  [$partition_inst findITerm "scan_out\[$j\]"] connect $return_net

  set out_port $ports(out,$k)
  set output_buffer [odb::dbInst_create $block $output_master scan_out_buffer_$k]
  place_beside $output_buffer {*}[center [lindex [$out_port getBPins] 0]]
  [$output_buffer findITerm A] connect $return_net
  set port_net [odb::dbNet_create $block [$out_port getName]]
  [$output_buffer findITerm Y] connect $port_net
  $out_port connect $port_net

  puts $chain_file "$k [llength $strip] $partition $j $chain_lockups [join $elements]"
  puts "scan chain $k: [llength $strip] top flops and $chain_lockups lockup latches into $partition scan_in\[$j\]"
}
close $chain_file
puts "scan stitch: $count top flops on $chains chains, $lockups lockup latches"

detailed_placement
