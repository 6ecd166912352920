source $::env(PROJECT_DIR)/checks/timing/verdict.tcl
source $::env(PROJECT_DIR)/checks/power/config.tcl

set window $::env(WINDOW)
set sram_mw 2.5
foreach input {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF ACTIVITY SIGNOFF_CONFIG} {
  if {![file readable $::env($input)]} {
    missing power/$window - "no file $::env($input)"
    finish power/$window
  }
}

# activity of each RTL bit over the window
set table [open $::env(ACTIVITY)]
lassign [split [gets $table] "\t"] header start stop
if {$header ne "window_ps" || ![string is double -strict $start] || $stop <= $start} {
  missing power/$window - "$::env(ACTIVITY) has no window"
  finish power/$window
}
set window_ps [expr {$stop - $start}]
set activity {}
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name toggles high
  dict set activity $name [list $toggles $high]
}
close $table
puts [format "%s window: %.1f ns, %d bits" $window [expr {$window_ps / 1000.0}] [dict size $activity]]

# the corner that sign-off prices power at, [power] corner, by default the typical one
set corner TT
set section ""
foreach line [config_lines $::env(SIGNOFF_CONFIG)] {
  if {[regexp {^\s*\[([^\]]*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power" && [regexp {^\s*corner\s*=\s*"([^"]*)"} $line -> named]} {
    if {![dict exists {SS SS WC SS TT TT TC TT FF FF BC FF} $named]} {
      missing power/$window - "sign-off's power corner $named is no corner of the kit"
      finish power/$window
    }
    set corner [dict get {SS SS WC SS TT TT TC TT FF FF BC FF} $named]
  }
}
puts "$window: priced at the $corner corner"

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $libdir/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $libdir/$macro.lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cahow_dmc
read_spef $::env(TOP_SPEF)
foreach channel {u_ch0 u_ch1 u_ch2 u_ch3} {
  read_spef -path $channel $::env(PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/cahow_dmc/func.sdc
set_propagated_clock [all_clocks]

# the RTL name of a netlist object: the partition's hierarchy joined by dots, without the
# register kind that synthesis appends
proc rtl_name {object} {
  set name [string map {\\ {}} [get_full_name $object]]
  regsub {^(u_ch[0-3])/} $name {\1.} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc annotate {pin toggles high} {
  set_power_activity -pins $pin -density [expr {double($toggles) / $::window_ps}] -duty $high
}

# register outputs take the simulated activity of their RTL bit; spare flops have a tied clock
# and no RTL bit, and stay at no activity
set registers 0
set matched 0
set unmatched {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fake* $master] || [string match spare_* [get_name $cell]]} {
    continue
  }
  incr registers
  set name [rtl_name $cell]
  if {![dict exists $activity $name]} {
    lappend unmatched $name
    continue
  }
  lassign [dict get $activity $name] toggles high
  set q [get_pins -quiet [get_full_name $cell]/Q]
  set qn [get_pins -quiet [get_full_name $cell]/QN]
  if {[llength $q]} {
    annotate $q $toggles $high
  }
  if {[llength $qn]} {
    annotate $qn $toggles [expr {1.0 - $high}]
  }
  incr matched
}
set share [expr {$registers ? 100.0 * $matched / $registers : 0.0}]
puts [format "%s: %d of %d registers take their RTL activity (%.1f%%), first unmatched: %s" \
  $window $matched $registers $share [lrange $unmatched 0 4]]

# gated clocks, SRAM outputs and input ports likewise
set gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [rtl_name $cell].GCLK
  if {[dict exists $activity $name]} {
    annotate [get_pins [get_full_name $cell]/GCLK] {*}[dict get $activity $name]
    incr gates
  }
}
set active_srams 0
set srams 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  incr srams
  set enabled 0
  set duty 0.0
  foreach pin [get_pins -of_objects $cell] {
    set name [rtl_name $cell].[get_property $pin lib_pin_name]
    if {![dict exists $activity $name]} {
      continue
    }
    lassign [dict get $activity $name] toggles high
    if {[get_property $pin direction] eq "output"} {
      annotate $pin $toggles $high
    } elseif {[regexp {^(ce_in|ren_in|wen_in)$} [get_property $pin lib_pin_name]]} {
      set duty [expr {max($duty, $high)}]
      if {$high > 0} {
        set enabled 1
      }
    }
  }
  incr active_srams $enabled
  puts [format "  %-45s enabled in %5.1f%% of the window" [rtl_name $cell] [expr {100.0 * $duty}]]
}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] toggles high
    set_power_activity -input_ports $port -density [expr {double($toggles) / $window_ps}] -duty $high
  }
}
puts "$window: $gates clock gates annotated, $active_srams of $srams SRAMs accessed in the window"

# Each SRAM that the window accesses at all is counted at 2.5 mW in place of its Liberty's power,
# however seldom it is accessed, as sign-off counts every SRAM at that figure.
report_power
with_output_to_variable text {report_power}
if {![regexp -line {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> - - - macro_w] ||
    ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> - - - total_w]} {
  missing power/$window - "report_power gave no total"
  finish power/$window
}
set cells_mw [expr {1000.0 * ($total_w - $macro_w)}]
set total_mw [expr {$cells_mw + $sram_mw * $active_srams}]
puts [format "%s: cells %.3f mW, SRAMs %d x %.1f mW, total %.3f mW" $window $cells_mw $active_srams $sram_mw $total_mw]

figure power/$window/registers [format %.1f $share] 95.0 [expr {$share >= 95.0}]
figure power/$window [format %.3f $total_mw] - [expr {$share >= 95.0}]

finish power/$window
