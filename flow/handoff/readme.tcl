lassign $argv handoff work
source [file join [file dirname [info script]] port_slack.tcl]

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
# the checkout that the views come from; the README names the commits that are signed off
if {[catch {exec git rev-parse --short=7 HEAD} commit]} {
  set origin "a checkout whose commit git could not read"
} elseif {[catch {exec git status --porcelain --untracked-files=no} changes]} {
  set origin "commit $commit, whose working tree git could not read"
} elseif {$changes ne ""} {
  set origin "commit $commit with uncommitted changes"
} else {
  set origin "commit $commit"
}
puts "and 19 SRAM macros. These views were written by make handoff from the routed"
puts "build in build/pnr, at $origin. The repository's README names the commits"
puts "that are signed off; views of any other build are not."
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
puts "and hold arcs already hold the block's derates (5% on cells and wires, 0.70"
puts "early and 1.50 late on the SRAMs), which a plain set_timing_derate leaves"
puts "alone. Bounds that ignore clock latency (the"
puts "resets and the clock crossings) cannot be carried by a model, whose arcs hold the"
puts "latency: the checks below list the ports where such a bound sets the slack."
puts "The writer warns that it leaves out exceptions given with -to or -through. In"
puts "the views' constraints these are only the clock crossings, and the checks find"
puts "no port whose slack such a crossing sets."
puts ""
puts "Outputs that share a load"
puts "~~~~~~~~~~~~~~~~~~~~~~~~~"
puts ""
set listing $work/coupled_slow.txt
set coupled {}
if {[file readable $listing]} {
  set source [open $listing]
  foreach line [split [string trim [read $source]] "\n"] {
    if {[llength $line]} {
      dict set coupled [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $source
}
if {![file readable $listing]} {
  puts "The list of outputs whose delay depends on another output's load was not"
  puts "written, so this section is missing."
} elseif {![dict size $coupled]} {
  puts "No output's delay depends on the load at another output."
} else {
  set slacks {}
  foreach corner {slow typical fast} {
    foreach {kind file} [list model model_$corner.slack layout func_$corner.check.slack] {
      dict set slacks $corner $kind [expr {[file readable $work/$file] ? [read_port_slack $work/$file] : {}}]
    }
  }
  set rows {}
  set worst {setup 0.0 hold 0.0}
  dict for {name others} $coupled {
    set row [list $name]
    foreach index {1 5} side {setup hold} {
      foreach corner {slow typical fast} {
        set model [dict get $slacks $corner model]
        set layout [dict get $slacks $corner layout]
        if {![dict exists $model $name] || ![dict exists $layout $name]} {
          lappend row "not run"
          continue
        }
        set after [lindex [dict get $model $name] $index]
        set before [lindex [dict get $layout $name] $index]
        if {![string is double -strict $after] || ![string is double -strict $before]} {
          lappend row "$before/$after"
          continue
        }
        set difference [expr {$after - $before}]
        lappend row [format %.1f $difference]
        if {$difference < [dict get $worst $side]} {
          dict set worst $side $difference
        }
      }
    }
    lappend rows [concat $row [list $others]]
  }
  puts "A Liberty arc depends only on the load at its own pin. In the routed top the"
  puts "outputs below share a net with other outputs, or are driven from another"
  puts "output's net, so their delay also depends on the load at those other ports."
  puts "The model writer bounds that dependence. The late arc takes the other ports"
  puts "at their max_capacitance in the model and the early arc takes them unloaded,"
  puts "so each arc is safe for any loads within those limits. At the 10 fF that the"
  puts "constraints put on every output, the model is pessimistic by up to"
  puts [format "%.1f ps in setup and %.1f ps in hold over the three corners. The table gives" \
    [expr {-[dict get $worst setup]}] [expr {-[dict get $worst hold]}]]
  puts "the model's slack less the layout's with the func constraints of each corner,"
  puts "from work/model_CORNER.slack and work/func_CORNER.check.slack. The model check"
  puts "fails on these ports and is left failing, because no Liberty arc can follow"
  puts "the load at another pin. Where the SoC's timing fails at one of them, that"
  puts "port should be timed on the netlist and SPEF, which hold the shared nets. The"
  puts "pessimism goes only when every output has a driver of its own in the layout."
  puts ""
  puts [string trimright [format "%-18s %-23s  %s" "" "setup difference, ps" "hold difference, ps"]]
  puts [format "%-18s %7s %7s %7s  %7s %7s %7s  %s" port slow typical fast slow typical fast \
    "delay also set by the load of"]
  foreach row $rows {
    puts [format "%-18s %7s %7s %7s  %7s %7s %7s  %s" {*}[lrange $row 0 6] [join [lindex $row 7]]]
  }
}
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
