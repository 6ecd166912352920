source $::env(HANDOFF_SCRIPTS)/port_slack.tcl

set corner $::env(CORNER)
set model $::env(MODEL_LIB_FILE)
set verdict $::env(CHECK_VERDICT)
set tolerance 10.0
file delete $verdict

# the corner's buffers, for the drivers that the constraints name
foreach library [lsort [glob $::env(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_*VT_$::env(KIT_CORNER)_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $model

# a wrapper with the model's pins as its ports, buses whole
set source [open $model]
set text [read $source]
close $source
set ports {}
foreach {all name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend ports $base [list $direction $index]
  } else {
    dict lappend ports $name [list $direction {}]
  }
}
set declarations {}
set connections {}
dict for {name bits} $ports {
  set indices [lsearch -all -inline -not [lmap bit $bits {lindex $bit 1}] {}]
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [lindex $bits 0 0] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $::env(HANDOFF_WORK)/model_$corner.v
set target [open $wrapper w]
puts $target "module model_wrapper ([join [dict keys $ports] {, }]);"
puts $target [join $declarations "\n"]
puts $target "  cahow_dmc u_model (\n[join $connections ",\n"]\n  );"
puts $target "endmodule"
close $target
read_verilog $wrapper
link_design model_wrapper

# The SRAM derates of the constraints find no library here, and that is all they may report.
# The model's delay arcs are nominal and take the constraints' derates like any cell, while its
# setup and hold arcs already hold the layout's derates, which a plain set_timing_derate leaves alone.
with_output_to_variable messages {read_sdc $::env(CHECK_SDC_FILE)}
set faults {}
foreach line [split [string trim $messages] "\n"] {
  if {$line ne "" && ![regexp {library '(fakeram|fakeregfile)\S*' not found} $line]} {
    lappend faults "read_sdc: $line"
  }
}
write_port_slack $::env(HANDOFF_WORK)/model_$corner.slack

# outputs whose delay also depends on other outputs' loads, listed by the model's session
set coupled {}
set listing $::env(HANDOFF_WORK)/coupled_$corner.txt
if {[file readable $listing]} {
  set source [open $listing]
  foreach line [split [string trim [read $source]] "\n"] {
    if {[llength $line]} {
      dict set coupled [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $source
} else {
  lappend faults "no list of coupled outputs: $listing"
}

# A port is held to the tolerance where its slack is that of a path between registers of one clock.
# Where a bound that ignores clock latency sets it (the resets, and crossings into an output's
# clock), the model, whose arcs hold the clock latency, cannot follow, and the port is listed.
set routed [read_port_slack $::env(REFERENCE_SLACK)]
set timed [read_port_slack $::env(HANDOFF_WORK)/model_$corner.slack]
set groups {}
set bound {}
set only_model {}
set worst 0.0
foreach name [dict keys $routed] {
  if {![dict exists $timed $name]} {
    lappend faults "$name has no pin in the model"
    continue
  }
  set group [port_group $name]
  foreach index {1 5} side {setup hold} {
    lassign [lrange [dict get $routed $name] $index [expr {$index + 3}]] before path_slack launch capture
    set after [lindex [dict get $timed $name] $index]
    if {$before eq "INF" && $after eq "INF"} {
      continue
    }
    if {$after eq "INF"} {
      lappend faults "$name $side: slack $before on the layout, untimed in the model"
      continue
    }
    if {$before eq "INF"} {
      dict set only_model $name 1
      continue
    }
    set difference [expr {$after - $before}]
    if {$launch eq "-" || $launch ne $capture || $path_slack eq "INF" || abs($path_slack - $before) > 0.01} {
      lappend bound [format "%s %s: layout %.1f ps, model %.1f ps, difference %.1f ps" \
        $name $side $before $after $difference]
      continue
    }
    set key "$group $side"
    if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 0])} {
      dict set groups $key [list $difference $name]
    }
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {abs($difference) > $tolerance} {
      set fault [format "%s %s: layout %.1f ps, model %.1f ps, difference %.1f ps" $name $side $before $after $difference]
      if {[dict exists $coupled $name]} {
        append fault ", delay also set by the load of [join [dict get $coupled $name] {, }]"
      }
      lappend faults $fault
    }
  }
}

set lines [list [format "model %s: %d ports, worst difference %.1f ps against a tolerance of %.1f ps" \
  $corner [dict size $routed] $worst $tolerance]]
lappend lines "worst difference (model less layout, ps) by group:"
foreach key [lsort [dict keys $groups]] {
  lappend lines [format "  %-28s %7.1f  %s" $key {*}[dict get $groups $key]]
}
lappend lines "bound by an exception, not held to the tolerance:"
foreach line $bound {
  lappend lines "  $line"
}
lappend lines "timed only in the model, where the layout holds them by case analysis: [lsort [dict keys $only_model]]"
lappend lines {*}[lrange $faults 0 19]
if {[llength $faults] > 20} {
  lappend lines "and [expr {[llength $faults] - 20}] more"
}
write_verdict $verdict [expr {![llength $faults]}] $lines
