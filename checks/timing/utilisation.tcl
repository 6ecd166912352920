source $::env(PROJECT_DIR)/checks/timing/verdict.tcl

set level dmc_channel
set limit 54.0
set def $::env(PARTITION_DEF)
if {![file readable $def]} {
  missing util/$level $limit "no file $def"
  finish util/$level
}

set lefdir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefdir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lefdir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lefdir/fakeregfile_64x64.lef
read_def $def

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  missing util/$level $limit "$def holds no $level"
  finish util/$level
}

# cells, taps and macros count, fillers and decaps do not, and the spare groups are counted apart
set used 0.0
set counted 0
set spacers 0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
    continue
  }
  set used [expr {$used + $area}]
  incr counted
}

# rows stop at the halo of the queue SRAMs, so the core is the box around the rows and the macros
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set core_area [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
if {$counted == 0 || $core_area <= 0} {
  missing util/$level $limit "no placed cells or no core in $def"
  finish util/$level
}

set utilisation [expr {100.0 * $used / $core_area}]
puts [format "%s: %d cells, taps and macros in %.1f um2 of a %.1f um2 core, %d fillers left out" \
  $level $counted $used $core_area $spacers]
puts [format "%s: %d spare cells in %.1f um2, %.2f%% of the core, %.2f%% with the cells above" \
  $level $spares $spare_area [expr {100.0 * $spare_area / $core_area}] [expr {100.0 * ($used + $spare_area) / $core_area}]]
set side [expr {$utilisation <= $limit ? "below" : "above"}]
puts [format "%s: utilisation %.2f%%, %.2f points %s the %.1f%% that the outline is set for" \
  $level $utilisation [expr {abs($limit - $utilisation)}] $side $limit]
figure util/$level [format %.2f $utilisation] $limit [expr {$utilisation <= $limit}]

finish util/$level
