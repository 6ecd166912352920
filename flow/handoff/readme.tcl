lassign $argv handoff work

proc first_line {file} {
  if {![file readable $file]} {
    return "not run"
  }
  set source [open $file]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  return [list [lindex $lines 0] [lindex $lines 1] [lrange $lines 2 end]]
}

proc size {file} {
  format "%.1f MB" [expr {[file size $file] / 1e6}]
}

set files {
  gds/cahow_dmc.gds {layout of the block, partitions merged}
  lef/cahow_dmc.lef {abstract: pins, obstructions, supply pins}
  lib/cahow_dmc_slow.lib {timing model, SS 0.63 V 100 C}
  lib/cahow_dmc_typical.lib {timing model, TT}
  lib/cahow_dmc_fast.lib {timing model, FF}
  netlist/cahow_dmc.v {routed netlist of the top}
  netlist/cahow_dmc_supply.v {the same with VDD and VSS}
  netlist/dmc_channel.v {routed netlist of the partition}
  netlist/dmc_channel_supply.v {the same with VDD and VSS}
  spef/cahow_dmc.spef {parasitics of the top}
  spef/dmc_channel.spef {parasitics of the partition}
}

puts "cahow_dmc hand-off views"
puts "========================"
puts ""
puts "cahow_dmc is the four-channel LPDDR5 time-division scheduler, one hard block of"
puts "239.544 x 276.21 um in ASAP7 with four copies of the channel partition dmc_channel"
puts "and 19 SRAM macros. These views were written by make handoff from the routed"
puts "build in build/pnr. The design is not signed off, as the repository's README says."
puts ""
puts "Files"
puts "-----"
puts ""
puts [format "%-40s %-44s %s" file contents size]
foreach {name contents} $files {
  set path $handoff/$name
  puts [format "%-40s %-44s %s" $name $contents [expr {[file exists $path] ? [size $path] : "missing"}]]
}
foreach path [lsort [glob -nocomplain $handoff/sdc/*.sdc]] {
  regexp {cahow_dmc_(\w+)_(\w+)\.sdc} [file tail $path] -> mode corner
  puts [format "%-40s %-44s %s" sdc/[file tail $path] "constraints, $mode mode, $corner corner" [size $path]]
}
foreach folder {chains bist} {
  foreach path [lsort [glob -nocomplain -type f $handoff/$folder/*]] {
    puts [format "%-40s %-44s %s" $folder/[file tail $path] "see $folder/" [size $path]]
  }
}
puts ""
puts "Layout"
puts "------"
puts ""
puts "The GDS is the top's final GDS, into which the flow merged the routed partition."
puts "The kit has no layout for its SRAM macros, so their cells are empty and stand"
puts "only as placed outlines. The integrator must merge the memories' own layout."
puts "Read from the file:"
puts ""
set source [open $work/gds_cells.txt]
foreach line [split [string trim [read $source]] "\n"] {
  puts "  $line"
}
close $source
puts ""
puts "Parasitics"
puts "----------"
puts ""
puts "The installed ASAP7 kit has one set of extraction rules with a single RC model,"
puts "so there are no RC corners. Each level has one SPEF, extracted by the flow from"
puts "its routed layout, and the same file serves the slow, typical and fast corners."
puts "The partition's SPEF is read once for each of u_ch0 to u_ch3 (read_spef -path)."
puts ""
puts "Constraints"
puts "-----------"
puts ""
puts "Each mode has one file a corner. The block's own constraints count the port"
puts "budgets from the clock arrival at a register near the mean of the clock tree, and"
puts "that arrival differs between corners. Here it is added into each delay, so that"
puts "the budgets count from the clock ports and the files need nothing from the"
puts "layout. Inputs come out exactly as in the block's timing. Outputs give up the"
puts "common clock path that the block's timing credits between the launching"
puts "register and the reference register, so an output's slack can only come out"
puts "smaller, by at most that register's spread between early and late arrival."
puts "Each file names its reference registers and their arrivals. The mbist files"
puts "hold their case analysis on SRAM collar pins inside the block, which applies"
puts "only where the netlist is read."
puts ""
puts "Timing models"
puts "-------------"
puts ""
puts "Each model was written in a session of its own corner from the routed top with"
puts "its parasitics and the partitions' Liberty views, with every mode's arcs (no case"
puts "analysis). The delay arcs are nominal and take the reader's derates. The setup"
puts "and hold arcs already hold the block's derates (5%, 10% on the SRAMs), which a"
puts "plain set_timing_derate leaves alone. Bounds that ignore clock latency (the"
puts "resets and the clock crossings) cannot be carried by a model, whose arcs hold the"
puts "latency: the checks below list the ports where such a bound sets the slack."
puts ""
puts "Checks"
puts "------"
puts ""
puts "Each model is timed in OpenSTA with the func constraints of its corner and"
puts "compared, port by port, with the same constraints on the routed layout. A port"
puts "whose worst path runs from and to one clock must agree within 10 ps, the hold"
puts "uncertainty, which is also the margin that hold repair keeps past the"
puts "constraints. The worst difference by port group is in work/model_CORNER.verdict."
puts "Each constraint file is read on the routed layout and must raise"
puts "no message, and give each port the slack described above."
puts ""
lassign [first_line $work/lef.verdict] verdict summary
puts "LEF pins against the routed layout: $verdict"
puts "  $summary"
foreach corner {slow typical fast} {
  lassign [first_line $work/model_$corner.verdict] verdict summary rest
  puts "Liberty model, $corner: $verdict"
  puts "  $summary"
  foreach line $rest {
    if {![string match "worst difference*" $line] && ![regexp {^  \S+ (setup|hold) +-?[0-9]} $line]} {
      puts "  $line"
    }
  }
}
foreach path [lsort [glob -nocomplain $work/sdc_*.verdict]] {
  lassign [first_line $path] verdict summary
  puts "[string map {sdc_ {} .verdict {}} [file tail $path]] constraints: $verdict"
  puts "  $summary"
}
