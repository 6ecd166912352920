set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster BUFx4_ASAP7_75t_R]

proc is_buffer {iterm} {
  string match BUF* [[[$iterm getInst] getMaster] getName]
}

# Synthesis keeps an output that equals another port as a second port on one net, so that
# driver's delay would hang on the loads of all the ports on it. Each such output gets a net of
# its own, named after it, and a buffer fed from the shared net. The port that names the shared
# net stays on it, or a netlist written from here would drive that name twice. The scan outputs
# are left to the stitching.
set split 0
foreach net [$block getNets] {
  set bterms [$net getBTerms]
  if {[llength $bterms] < 2 || [string match scan_* [[lindex $bterms 0] getName]]} {
    continue
  }
  foreach bterm $bterms {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || $name eq [$net getName]} {
      continue
    }
    set own [odb::dbNet_create $block $name]
    if {$own eq "NULL"} {
      set own [odb::dbNet_create $block port_split_net_$split]
    }
    $bterm disconnect
    $bterm connect $own
    set buffer [odb::dbInst_create $block $master port_split_$split]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own
    incr split
  }
}
puts "port buffers: $split outputs split from a shared net"

# The top's ports are not buffered by the flow, and repair buffers only the long ones, so a port
# that meets a partition pin or a gate directly gets a buffer of its own here. Clocks get theirs
# from the tree, and the scan ports from the stitching.
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in {clk pclk tck}
      || [string match scan_in* $name] || [string match scan_out* $name]} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
      continue
    }
  } elseif {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
    continue
  }

  set buffer [odb::dbInst_create $block $master port_buffer_$added]
  set pin [lindex [$bterm getBPins] 0]
  set core [$block getCoreArea]
  set box [$pin getBBox]
  $buffer setLocation [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block port_buffer_net_$added]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr added
}
puts "port buffers: $added ports given a buffer"

detailed_placement
