source $::env(PROJECT_DIR)/checks/timing/verdict.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set side [dict get {slow setup fast hold} $corner]
set kit_corner [dict get {slow SS fast FF} $corner]

foreach input {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
  if {![file readable $::env($input)]} {
    missing flat/$mode/$side 0 "no file $::env($input)"
    finish flat/$mode/$corner
  }
}

# libraries of one corner
# The kit's clock gate makes its clock arcs conditional on ENA and SE, so in OpenSTA case analysis
# that holds either at 1 stops the clock at the gate and leaves its registers untimed. The arcs are
# read from run-time copies without the condition.
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set copies $::env(LIB_COPY_DIR)
file mkdir $copies
foreach lib [lsort [glob $libdir/asap7sc7p5t_*VT_${kit_corner}_nldm_2*.lib*]] {
  if {![string match *_SEQ_* $lib]} {
    read_liberty $lib
    continue
  }
  set source [open $lib]
  if {[string match *.gz $lib]} {
    zlib push gunzip $source
  }
  set text [read $source]
  close $source
  set gates [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$gates == 0} {
    missing flat/$mode/$side 0 "no clock gate condition found in $lib"
    finish flat/$mode/$corner
  }
  set copy $copies/[file rootname [file tail [string map {.gz {}} $lib]]].lib
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_liberty $copy
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $libdir/$macro.lib
}

# netlists and parasitics, one copy of the partition for each instance
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cahow_dmc
read_spef $::env(TOP_SPEF)
foreach channel {u_ch0 u_ch1 u_ch2 u_ch3} {
  read_spef -path $channel $::env(PARTITION_SPEF)
}

# constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/cahow_dmc/$mode.sdc
set_propagated_clock [all_clocks]

# The top's constraints do not reach inside the partitions, so the partition's own settings on its
# queue SRAMs are repeated here: the corner derates of a typical-only view, and the BIST select.
set_timing_derate -early 0.70 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.50 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.50 -cell_check [get_lib_cells */fakeregfile_64x64]
if {$mode eq "mbist"} {
  foreach channel {u_ch0 u_ch1 u_ch2 u_ch3} {
    set_case_analysis 0 [get_pins $channel/*u_collar.bus\[0\]*/QN]
  }
}

# constraints of a test case, on top of the mode's
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}

check_setup -no_clock -loops -generated_clocks

# endpoints that no constraint reaches, such as registers behind a clock gate whose arc is off;
# inputs that drive nothing are listed too, and are left out
with_output_to_variable setup_report {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
set unused {}
foreach line [lrange [split $setup_report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input" &&
      ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    lappend unused $name
  } else {
    lappend unconstrained $name
  }
}
puts "inputs that drive nothing: $unused"
puts "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"
figure flat/$mode/unconstrained [llength $unconstrained] 0 [expr {![llength $unconstrained]}]

# drivers whose loads have no parasitics; outputs that drive nothing, such as unused adder
# carries, are left out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
puts "loaded drivers without parasitics: [llength $bare] [lrange $bare 0 4]"
figure flat/$mode/parasitics [llength $bare] 0 [expr {![llength $bare]}]

# worst and total slack of the corner's side, in ns
set min_max [dict get {setup -max hold -min} $side]
set worst [expr {[worst_slack $min_max] / 1000.0}]
set total [expr {[total_negative_slack $min_max] / 1000.0}]
puts [format "flat %s %s: worst %s slack %.3f ns, total negative slack %.3f ns" $mode $corner $side $worst $total]
report_checks -path_delay [string range $min_max 1 end] -fields {slew cap fanout} -digits 1
figure flat/$mode/$side [format %.3f $worst] 0.000 [expr {$worst >= 0}]

# core skew: the spread of the clk edge over every core register of the top and the four
# partitions, each taken midway between its early and late arrival so that the derates cancel
if {$mode eq "func"} {
  set arrivals {}
  set unreached {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $cell] || [string match ICG* $cell]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend unreached [get_full_name $pin]
      continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  if {[llength $unreached]} {
    missing skew/clk/$corner 0.100 "[llength $unreached] core registers without a clk arrival, first [lindex $unreached 0]"
  } elseif {[llength $arrivals] < 2} {
    missing skew/clk/$corner 0.100 "no clk arrivals at core registers"
  } else {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] first first_pin
    lassign [lindex $arrivals end] last last_pin
    set spread [expr {($last - $first) / 1000.0}]
    puts [format "clk at %d core registers, earliest %.3f ns at %s, latest %.3f ns at %s" \
      [llength $arrivals] [expr {$first / 1000.0}] $first_pin [expr {$last / 1000.0}] $last_pin]
    foreach channel {u_ch0 u_ch1 u_ch2 u_ch3 top} {
      set times {}
      foreach entry $arrivals {
        set name [lindex $entry 1]
        if {[string match $channel/* $name] || ($channel eq "top" && ![string match u_ch?/* $name])} {
          lappend times [lindex $entry 0]
        }
      }
      if {[llength $times]} {
        puts [format "  %-6s %6d registers, clk from %.3f to %.3f ns" $channel [llength $times] \
          [expr {[tcl::mathfunc::min {*}$times] / 1000.0}] [expr {[tcl::mathfunc::max {*}$times] / 1000.0}]]
      }
    }
    figure skew/clk/$corner [format %.3f $spread] 0.100 [expr {$spread <= 0.100}]
  }
}

finish flat/$mode/$corner
