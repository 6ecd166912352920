set level $::env(SCAN_LEVEL)
set layout $::env(SCAN_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "scan chains: $layout holds [$block getName], not $level"
}

set chain_count [dict get {dmc_channel 10 cahow_dmc 40} $level]
set balance_limit 2.0
set wirelength_limit 6.0
set partition_copies 4

# keys open in signoff/pending
set open_keys {}
set pending [open $::env(SCAN_PENDING)]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^(scan/\S+)\s+(\S.*)$} $line -> key reason]} {
    dict set open_keys $key $reason
  }
}
close $pending

set failures 0
set open_items 0
proc report {item figure limit passed {note ""}} {
  set key scan/$::level/$item
  set listed [dict exists $::open_keys $key]
  set line "$key $figure $limit [expr {$passed ? "PASS" : "FAIL"}]"
  if {$passed && $listed} {
    append line " (passes, but still stands in signoff/pending)"
    incr ::failures
  } elseif {$listed} {
    append line " (open in signoff/pending)"
    incr ::open_items
  } elseif {!$passed} {
    incr ::failures
  }
  puts $line
  if {$note ne ""} {
    puts "  $note"
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

# element names for notes
proc describe {key} {
  plain [join $key " "]
}

# cell kinds
set kinds {}
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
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
  return $kind
}

proc input_of {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return NULL
}

# single driver of a net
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
    return [list none "[llength $found] drivers on [plain [$net getName]]"]
  }
  return [lindex $found 0]
}

# Scan data reaches a scan input through buffers and inverters, functional ones or those of
# hold repair, so the source is found by walking back over them. The walk also keeps
# each net with the pin through which the chain leaves it, for the wirelength.
proc source {net pin} {
  set inversions 0
  set links [list [list $net $pin]]
  for {set step 0} {$step < 1000} {incr step} {
    lassign [driver $net] type object
    if {$type eq "none"} {
      return [list none $object $inversions $links]
    }
    if {$type eq "port"} {
      return [list port [list [$object getName]] $inversions $links]
    }
    set inst [$object getInst]
    set output [[$object getMTerm] getName]
    switch [kind $inst] {
      flop - latch {
        return [list [kind $inst] [list [$inst getName]] $inversions $links]
      }
      partition {
        return [list partition [list [$inst getName] $output] $inversions $links]
      }
      buffer - inverter {
        if {[kind $inst] eq "inverter"} {
          incr inversions
        }
        set input [input_of $inst A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          return [list none "[plain [$inst getName]] has an open input" $inversions $links]
        }
        set net [$input getNet]
        lappend links [list $net $input]
      }
      default {
        return [list none "driven by [plain [$inst getName]]/$output ([[$inst getMaster] getName])" $inversions $links]
      }
    }
  }
  return [list none "no source within 1000 buffers of [plain [$net getName]]" $inversions $links]
}

# clock root of a net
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
  for {set step 0} {$step < 1000 && $root eq ""} {incr step} {
    lassign [driver $net] type object
    if {$type eq "none"} {
      set root "($object)"
    } elseif {$type eq "port"} {
      set root [$object getName]
    } else {
      set inst [$object getInst]
      switch [kind $inst] {
        buffer - inverter - gate {
          if {[kind $inst] eq "inverter"} {
            set inverted [expr {!$inverted}]
          }
          set input [input_of $inst [expr {[kind $inst] eq "gate" ? "CLK" : "A"}]]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set root "([plain [$inst getName]] open)"
          } else {
            set net [$input getNet]
          }
        }
        default {
          set root "([plain [$inst getName]]/[[$object getMTerm] getName])"
        }
      }
    }
  }
  if {$inverted} {
    set root "~$root"
  }
  dict set ::clock_of_net $key $root
  return $root
}

proc clock_of {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  # a flop that takes the falling edge stands on the inverted clock
  if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
    set root [expr {[string index $root 0] eq "~" ? [string range $root 1 end] : "~$root"}]
  }
  return $root
}

# Synchronisers name their first stage meta, and no chain may end on it.
proc first_stage {name} {
  regexp {(^|\.)meta(\[[0-9]+\])?(\$|$)} [plain $name]
}

proc port_index {name pattern} {
  if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" [plain $name] -> index]} {
    return $index
  }
  return -1
}

# partition chains from their own trace
set partition_chains {}
set partition_wire {0 0}
if {$level eq "cahow_dmc"} {
  set table [open $::env(SCAN_PARTITION_TABLE)]
  foreach line [split [read $table] "\n"] {
    switch [lindex $line 0] {
      chain {
        lassign $line - j out flops latches inversions first_clock last_clock sync_end complete last
        dict set partition_chains $j [dict create out $out flops $flops latches $latches \
          inversions $inversions first_clock $first_clock last_clock $last_clock \
          sync_end $sync_end complete $complete last $last]
      }
      wirelength {
        set partition_wire [lrange $line 1 2]
      }
    }
  }
  close $table
  if {[dict size $partition_chains] != 10} {
    error "scan chains: $::env(SCAN_PARTITION_TABLE) holds [dict size $partition_chains] partition chains, not 10"
  }
}

# sources of every scan input
set successors {}
set scan_pins {}
set flops {}
set latches {}
set broken {}
set instance_of {}
foreach inst [$block getInsts] {
  set kind [kind $inst]
  dict set instance_of [$inst getName] $inst
  set sinks {}
  if {$kind eq "flop"} {
    lappend flops [$inst getName]
    lappend sinks [list [$inst findITerm SI] [list flop [$inst getName]]]
  } elseif {$kind eq "latch"} {
    lappend latches [$inst getName]
    lappend sinks [list [$inst findITerm D] [list latch [$inst getName]]]
  } elseif {$kind eq "partition"} {
    foreach iterm [$inst getITerms] {
      set j [port_index [[$iterm getMTerm] getName] scan_in]
      if {$j >= 0} {
        lappend sinks [list $iterm [list partition [$inst getName] $j]]
      }
    }
  }
  foreach sink $sinks {
    lassign $sink iterm key
    if {[$iterm getNet] eq "NULL"} {
      dict set broken $key "open scan input"
      continue
    }
    lassign [source [$iterm getNet] $iterm] type name inversions links
    if {$type eq "none"} {
      dict set broken $key $name
      continue
    }
    dict lappend successors [list $type {*}$name] [list $key $inversions]
    lappend scan_pins {*}$links
  }
}
set scan_in_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[port_index $name scan_in] >= 0} {
    dict set scan_in_ports [port_index $name scan_in] $name
  }
  if {[set k [port_index $name scan_out]] >= 0} {
    if {[$bterm getNet] eq "NULL"} {
      dict set broken [list port $name] "open port"
      continue
    }
    lassign [source [$bterm getNet] $bterm] type source_name inversions links
    if {$type eq "none"} {
      dict set broken [list port $name] $source_name
      continue
    }
    dict lappend successors [list $type {*}$source_name] [list [list port $name] $inversions]
    lappend scan_pins {*}$links
  }
}

# partition clocks seen from the top
proc partition_clock {inst root} {
  set inverted [expr {[string index $root 0] eq "~"}]
  set port [string trimleft $root ~]
  set iterm [$inst findITerm $port]
  if {$iterm eq "NULL"} {
    return "[$inst getName]:$root"
  }
  set top_root [clock_root [$iterm getNet]]
  if {$inverted} {
    set top_root [expr {[string index $top_root 0] eq "~" ? [string range $top_root 1 end] : "~$top_root"}]
  }
  return $top_root
}

# chain walk
set on_chain {}
set chains {}
set entered {}
foreach k [lsort -integer [dict keys $scan_in_ports]] {
  set port [dict get $scan_in_ports $k]
  set current [list port $port]
  set elements {}
  set inversions 0
  set end ""
  set fault ""
  while {$end eq "" && $fault eq ""} {
    if {![dict exists $successors $current]} {
      set fault "nothing takes the output of [describe $current]"
      break
    }
    set next [dict get $successors $current]
    if {[llength $next] > 1} {
      set fault "[describe $current] feeds [llength $next] scan inputs: [join [lmap n $next {describe [lindex $n 0]}] {, }]"
      break
    }
    lassign [lindex $next 0] sink link_inversions
    incr inversions $link_inversions
    set type [lindex $sink 0]
    if {[dict exists $on_chain $sink]} {
      set fault "[describe $sink] is reached twice"
      break
    }
    dict set on_chain $sink $k
    switch $type {
      flop - latch {
        set name [lindex $sink 1]
        set inst [dict get $instance_of $name]
        lappend elements [list $type $name [clock_of $inst]]
        set current $sink
      }
      partition {
        lassign $sink - name j
        set segment [dict get $partition_chains $j]
        set inst [dict get $instance_of $name]
        lappend elements [list segment [list $name $j] [partition_clock $inst [dict get $segment first_clock]] \
          [partition_clock $inst [dict get $segment last_clock]] $segment]
        dict lappend entered [list $name $j] $k
        incr inversions [dict get $segment inversions]
        if {![dict get $segment complete]} {
          set fault "partition chain $j of $name is broken in its own layout"
          break
        }
        set current [list partition $name "scan_out\[[dict get $segment out]\]"]
      }
      port {
        set end [lindex $sink 1]
      }
    }
  }
  dict set chains $k [dict create elements $elements inversions $inversions end $end fault $fault]
}

# per-chain figures
set lengths {}
set lockups_needed 0
set lockups_found 0
set crossings 0
set crossings_latched 0
set wrong_lockups 0
set lockup_notes {}
set latches_on_chain 0
foreach name $latches {
  if {[dict exists $on_chain [list latch $name]]} {
    incr latches_on_chain
  }
}
set sync_ends {}
set table [open $::env(SCAN_TABLE) w]
set shift [open $::env(SCAN_SHIFT) w]
dict for {k chain} $chains {
  set elements [dict get $chain elements]
  set flop_count 0
  set top_flops 0
  set latch_count 0
  set segments {}
  set previous {}
  set last_top_flop ""
  foreach element $elements {
    lassign $element type name clock
    switch $type {
      flop {
        incr flop_count
        incr top_flops
        if {[lindex $previous 0] eq "flop" && $clock ne [lindex $previous 2]} {
          incr lockups_needed
          lappend lockup_notes "chain $k: no lockup latch between [plain [lindex $previous 1]] ([lindex $previous 2]) and [plain $name] ($clock)"
        } elseif {[lindex $previous 0] eq "latch" && $clock ne [lindex $previous 2]} {
          incr lockups_needed
          incr lockups_found
        }
        set last_top_flop $name
        set previous $element
      }
      latch {
        incr latch_count
        if {[llength $previous] && [lindex $previous 2] ne $clock} {
          incr wrong_lockups
          lappend lockup_notes "chain $k: lockup latch [plain $name] on $clock follows [plain [lindex $previous 1]] on [lindex $previous 2]"
        }
        set previous $element
      }
      segment {
        set segment [lindex $element 4]
        incr crossings
        if {[lindex $previous 0] eq "latch"} {
          incr crossings_latched
        } else {
          lappend lockup_notes "chain $k: no lockup latch before [lindex $name 0] scan_in\[[lindex $name 1]\]"
        }
        if {$last_top_flop ne "" && [first_stage $last_top_flop]} {
          lappend sync_ends "chain $k: top segment ends on [plain $last_top_flop]"
        }
        if {[dict get $segment sync_end]} {
          lappend sync_ends "chain $k: partition segment ends on [plain [dict get $segment last]]"
        }
        incr flop_count [dict get $segment flops]
        incr latch_count [dict get $segment latches]
        lappend segments "[lindex $name 0] chain [lindex $name 1] [dict get $segment flops]"
        set previous [list flop [dict get $segment last] [lindex $element 3]]
        set last_top_flop ""
      }
    }
  }
  if {$last_top_flop ne "" && [first_stage $last_top_flop]} {
    lappend sync_ends "chain $k: ends on [plain $last_top_flop]"
  }

  set fault [dict get $chain fault]
  set end [dict get $chain end]
  if {$fault eq "" && $end ne "scan_out\[$k\]"} {
    set fault "reaches $end"
  }
  set parity [expr {($flop_count + [dict get $chain inversions]) % 2}]
  set complete [expr {$fault eq ""}]
  if {$complete} {
    lappend lengths [list $k $flop_count]
  }
  if {$level eq "cahow_dmc"} {
    set note "top $top_flops flops, [join $segments {, }], $latch_count lockup latches, [expr {$parity ? "inverting" : "not inverting"}]"
  } else {
    set note "$latch_count lockup latches, [expr {$parity ? "inverting" : "not inverting"}]"
  }
  if {!$complete} {
    set note "broken after $flop_count flops: $fault"
  }
  report chain_$k $flop_count scan_out\[$k\] $complete $note

  set first_clock none
  set last none
  set last_clock none
  if {[llength $elements]} {
    set first_clock [lindex $elements 0 2]
    set last [lindex $previous 1]
    set last_clock [lindex $previous 2]
  }
  puts $table [list chain $k [port_index $end scan_out] $flop_count $latch_count [dict get $chain inversions] \
    $first_clock $last_clock [first_stage $last] $complete [plain $last]]
  puts $shift "$k [expr {$complete ? $flop_count : 0}] $parity"
}
close $shift

set complete_chains [llength $lengths]
report chains $complete_chains $chain_count [expr {$complete_chains == $chain_count && [dict size $scan_in_ports] == $chain_count}] \
  "[dict size $scan_in_ports] scan_in ports, [dict size $broken] scan inputs without a source"
dict for {key reason} $broken {
  puts "  [describe $key]: $reason"
}

set flops_on_chain 0
foreach name $flops {
  if {[dict exists $on_chain [list flop $name]]} {
    incr flops_on_chain
  }
}
report coverage $flops_on_chain [llength $flops] [expr {$flops_on_chain == [llength $flops]}] \
  "scan flops of this level on a chain, against all in the layout"
if {$level eq "cahow_dmc"} {
  report partition_chains [dict size $entered] [expr {$partition_copies * 10}] \
    [expr {[dict size $entered] == $partition_copies * 10 && [llength [concat {*}[dict values $entered]]] == [dict size $entered]}]
}

if {$complete_chains} {
  set sorted [lsort -integer -index 1 $lengths]
  lassign [lindex $sorted 0] shortest_chain shortest
  lassign [lindex $sorted end] longest_chain longest
  set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  report balance [format %.2f%% $spread] $balance_limit% \
    [expr {$complete_chains == $chain_count && $spread <= $balance_limit}] \
    "longest $longest (chain $longest_chain), shortest $shortest (chain $shortest_chain), over $complete_chains complete chains"
} else {
  report balance none $balance_limit% 0 "no complete chain"
}

report lockups [expr {$lockups_found + $crossings_latched}] [expr {$lockups_needed + $crossings}] \
  [expr {$lockups_found == $lockups_needed && $crossings_latched == $crossings && !$wrong_lockups}] \
  "$lockups_needed changes of clock and $crossings partition crossings, $latches_on_chain of [llength $latches] latches in the layout on a chain"
foreach note $lockup_notes {
  puts "  $note"
}
if {$level eq "cahow_dmc"} {
  report crossings $crossings_latched $crossings [expr {$crossings == $partition_copies * 10 && $crossings_latched == $crossings}]
}
report sync_ends [llength $sync_ends] 0 [expr {![llength $sync_ends]}]
foreach note $sync_ends {
  puts "  $note"
}

# routed segments and vias
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set vias {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    set layer [[$path cget -layer] getName]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      set next_layer [[$shape cget -layer] getName]
      set body [$shape cget -shape]
      if {[$body isVia]} {
        set via [$body getTechVia]
        if {$via eq "NULL"} {
          set via [$body getVia]
        }
        lappend vias [list $layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $next_layer $next_x $next_y]
      } elseif {$next_x != $x || $next_y != $y} {
        lappend segments [list $layer $x $y $next_x $next_y]
      }
      set x $next_x
      set y $next_y
      set layer $next_layer
    }
  }
  return [list $segments $vias]
}

proc segment_length {segments} {
  set length 0
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# pin shapes of a net
proc pin_shapes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set box [$iterm getBBox]
    lappend pins [list $iterm [lsort -unique $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$iterm isOutputSignal]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list $bterm [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {[$bterm getIoType] eq "INPUT"}]]
      }
    }
  }
  return $pins
}

# The part of a functional net's routed tree that leads only to scan inputs: the edges whose far
# side, seen from the driver, holds scan inputs and no other load. Returns the length and
# whether every pin that matters was found on the wire.
proc scan_share {net scan_sinks} {
  lassign [wire_shapes $net] segments vias
  set adjacent {}
  set on_layer {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict lappend on_layer $layer [list $x0 $y0] [list $x1 $y1]
  }
  foreach via $vias {
    lassign $via from bottom top to x y
    foreach layer [lsort -unique [list $from $bottom $top $to]] {
      dict lappend on_layer $layer [list $x $y]
    }
    foreach layer [lsort -unique [list $from $top $to]] {
      dict lappend adjacent "$bottom $x $y" [list "$layer $x $y" 0]
      dict lappend adjacent "$layer $x $y" [list "$bottom $x $y" 0]
    }
  }
  dict for {layer points} $on_layer {
    dict set on_layer $layer [lsort -unique $points]
  }

  # segments split where shapes land
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set stops {}
    foreach point [dict get $on_layer $layer] {
      lassign $point x y
      if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend stops [list $y $x $y]
      } elseif {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
        lappend stops [list $x $x $y]
      }
    }
    set stops [lsort -integer -index 0 $stops]
    for {set i 1} {$i < [llength $stops]} {incr i} {
      lassign [lindex $stops $i-1] position_a xa ya
      lassign [lindex $stops $i] position_b xb yb
      set length [expr {$position_b - $position_a}]
      dict lappend adjacent "$layer $xa $ya" [list "$layer $xb $yb" $length]
      dict lappend adjacent "$layer $xb $yb" [list "$layer $xa $ya" $length]
    }
  }

  # pins joined to the wire
  set root ""
  set roles {}
  foreach pin [pin_shapes $net] {
    lassign $pin term layers x0 y0 x1 y1 drives
    set pin_node "pin $term"
    set found 0
    foreach layer $layers {
      if {![dict exists $on_layer $layer]} {
        continue
      }
      foreach point [dict get $on_layer $layer] {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict lappend adjacent $pin_node [list "$layer $x $y" 0]
          dict lappend adjacent "$layer $x $y" [list $pin_node 0]
          set found 1
        }
      }
    }
    if {$drives} {
      set root $pin_node
    } else {
      dict set roles $pin_node [expr {[lsearch -exact $scan_sinks $term] >= 0 ? "scan" : "load"}]
    }
    if {!$found && ($drives || [lsearch -exact $scan_sinks $term] >= 0)} {
      return [list [segment_length $segments] 0]
    }
  }
  if {$root eq ""} {
    return [list [segment_length $segments] 0]
  }

  # tree from the driver
  set parent [dict create $root {}]
  set order [list $root]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    if {![dict exists $adjacent $node]} {
      continue
    }
    foreach edge [dict get $adjacent $node] {
      lassign $edge next length
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $length]
        lappend order $next
      }
    }
  }
  set beyond {}
  foreach node $order {
    dict set beyond $node [expr {[dict exists $roles $node] ? [dict get $roles $node] : ""}]
  }
  set length 0
  for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
    set node [lindex $order $i]
    lassign [dict get $parent $node] up edge_length
    set here [dict get $beyond $node]
    if {$here eq "scan"} {
      incr length $edge_length
    }
    set there [dict get $beyond $up]
    if {$here eq "load" || $there eq "load"} {
      dict set beyond $up load
    } elseif {$here eq "scan" || $there eq "scan"} {
      dict set beyond $up scan
    }
  }
  foreach term $scan_sinks {
    if {![dict exists $parent "pin $term"]} {
      return [list [segment_length $segments] 0]
    }
  }
  return [list $length 1]
}

# routed and scan wirelength
set scan_sinks_of {}
foreach link $scan_pins {
  lassign $link net pin
  dict lappend scan_sinks_of [$net getName] $pin
}
set total 0
set routed_nets 0
set unrouted_nets 0
set scan_length 0
set mixed_nets 0
set unresolved_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    if {$terms > 1} {
      incr unrouted_nets
    }
    continue
  }
  incr routed_nets
  set length [segment_length [lindex [wire_shapes $net] 0]]
  incr total $length
  if {![dict exists $scan_sinks_of [$net getName]]} {
    continue
  }
  set sinks [lsort -unique [dict get $scan_sinks_of [$net getName]]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  if {$loads == [llength $sinks]} {
    incr scan_length $length
    continue
  }
  incr mixed_nets
  lassign [scan_share $net $sinks] share resolved
  if {!$resolved} {
    incr unresolved_nets
  }
  incr scan_length $share
}

# scan enable tree, for the note
set enable_length 0
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  set queue [list [$enable_port getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    incr enable_length [segment_length [lindex [wire_shapes $net] 0]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [kind [$iterm getInst]] in {buffer inverter}} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

proc microns {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}
puts $table [list wirelength [ord::dbu_to_microns $scan_length] [ord::dbu_to_microns $total]]
close $table

set wire_note "scan [microns $scan_length] um of [microns $total] um on $routed_nets routed nets ($unrouted_nets unrouted).\
 $mixed_nets scan nets also feed functional loads and count by their scan branches, $unresolved_nets of them whole.\
 The scan_en tree ([microns $enable_length] um) is not counted."
if {$routed_nets == 0 || $unrouted_nets > 0} {
  report wirelength none $wirelength_limit% 0 $wire_note
} else {
  set share [expr {100.0 * $scan_length / $total}]
  report wirelength [format %.2f%% $share] $wirelength_limit% [expr {$share <= $wirelength_limit}] $wire_note
}

if {$level eq "cahow_dmc"} {
  lassign $partition_wire partition_scan partition_total
  set combined_scan [expr {[ord::dbu_to_microns $scan_length] + $partition_copies * $partition_scan}]
  set combined_total [expr {[ord::dbu_to_microns $total] + $partition_copies * $partition_total}]
  if {$routed_nets == 0 || $unrouted_nets > 0 || $partition_total <= 0} {
    report wirelength_combined none $wirelength_limit% 0 "top unrouted or the partition's wire unknown"
  } else {
    set share [expr {100.0 * $combined_scan / $combined_total}]
    report wirelength_combined [format %.2f%% $share] $wirelength_limit% [expr {$share <= $wirelength_limit}] \
      [format "top and four partitions: scan %.1f um of %.1f um" $combined_scan $combined_total]
  }
}

if {$failures} {
  puts "scan chains $level: $failures failed"
  exit 1
}
puts "scan chains $level: passed[expr {$open_items ? ", $open_items open in signoff/pending" : ""}]"
