set block [ord::get_db_block]
set db [ord::get_db]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set partition [$db findMaster dmc_channel]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]
set spine_x0 [expr {$::env(PARTITION_EDGE_CHANNEL) + $width}]
set spine_x1 [expr {$die_width - $::env(PARTITION_EDGE_CHANNEL) - $width}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# south edge: each channel's DFI under its column of partitions, the bus input under the spine
set_io_pin_constraint -pin_names [port_names {dfi0_* dfi1_*}] \
  -region bottom:[expr {$::env(PARTITION_EDGE_CHANNEL) + 2}]-[expr {$spine_x0 - 2}]
set_io_pin_constraint -pin_names [port_names {dfi2_* dfi3_*}] \
  -region bottom:[expr {$spine_x1 + 2}]-[expr {$die_width - $::env(PARTITION_EDGE_CHANNEL) - 2}]
set_io_pin_constraint -pin_names [port_names rdbus_in*] -region bottom:$spine_x0-$spine_x1

# north edge, all over the spine so that the links' wires run down it and not over the
# partitions: clients 0 to 3, the bus output, clients 4 to 7
set third [expr {($spine_x1 - $spine_x0) / 3}]
set overhang 6
set_io_pin_constraint -pin_names [port_names {cli0_* cli1_* cli2_* cli3_*}] \
  -region top:[expr {$spine_x0 - $overhang}]-[expr {$spine_x0 + $third}]
set_io_pin_constraint -pin_names [port_names rdbus_out*] \
  -region top:[expr {$spine_x0 + $third}]-[expr {$spine_x1 - $third}]
set_io_pin_constraint -pin_names [port_names {cli4_* cli5_* cli6_* cli7_*}] \
  -region top:[expr {$spine_x1 - $third}]-[expr {$spine_x1 + $overhang}]

# West edge. Its entries are the channels that reach it: south and north between the west
# partitions and the core's edges, and middle between the two. The partitions are placed by now.
set west_bottoms {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getMaster] eq $partition && [ord::dbu_to_microns [$box xCenter]] < $die_width / 2} {
    if {![$inst isPlaced]} {
      error "pins: [$inst getName] is not placed"
    }
    lappend west_bottoms [ord::dbu_to_microns [$box yMin]]
  }
}
lassign [lsort -real $west_bottoms] lower upper
set core [$block getCoreArea]
set entries [dict create \
  south [list [ord::dbu_to_microns [$core yMin]] $lower] \
  middle [list [expr {$lower + $height}] $upper] \
  north [list [expr {$upper + $height}] [ord::dbu_to_microns [$core yMax]]]]

# The scan ports of each partition's chains take the outer entry on its side, which carries almost
# no other wire. The partition's chain pins sit halfway up its spine edge, as near to that entry as
# to the middle one. From the partition's side outward come the west partition's outputs and
# inputs, then the east one's inputs and outputs, so the wires do not cross where they turn into
# the spine. The RTL joins every scan input to its partition.
set die_centre [expr {$die_height / 2}]
set chains {}
foreach name [port_names scan_in*] {
  regexp {\[(\d+)\]} $name -> chain
  set owner ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set owner [$iterm getInst]
    }
  }
  if {$owner eq ""} {
    error "pins: $name reaches no partition"
  }
  dict lappend chains $owner $chain
}
set slices 4
dict for {owner members} $chains {
  set box [$owner getBBox]
  set entry [expr {[ord::dbu_to_microns [$box yCenter]] < $die_centre ? "south" : "north"}]
  set near [expr {[ord::dbu_to_microns [$box xCenter]] < $die_width / 2}]
  lassign [dict get $entries $entry] y0 y1
  set slice [expr {($y1 - $y0) / $slices}]
  foreach direction {out in} rank [expr {$near ? "0 1" : "3 2"}] {
    if {$entry eq "south"} {
      set top [expr {$y1 - $rank * $slice}]
      set bottom [expr {$top - $slice}]
    } else {
      set bottom [expr {$y0 + $rank * $slice}]
      set top [expr {$bottom + $slice}]
    }
    set_io_pin_constraint -pin_names [lmap chain $members { string cat scan_$direction {[} $chain {]} }] \
      -region left:$bottom-$top
  }
}

# clock and reset, APB, TAP, alarms, scan enable and test mode, beside the control fence at the
# middle channel
set west {}
foreach port [port_names *] {
  if {![regexp {^(dfi|rdbus|cli|scan_in|scan_out)} $port]} {
    lappend west $port
  }
}
set_io_pin_constraint -pin_names $west -region left:[join [dict get $entries middle] -]
