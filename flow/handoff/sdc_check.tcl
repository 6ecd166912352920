source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(HANDOFF_SCRIPTS)/port_slack.tcl

set mode $::env(MODE)
set corner $::env(CORNERS)
set work $::env(HANDOFF_WORK)
set file $::env(CHECK_SDC_FILE)
set verdict $::env(CHECK_VERDICT)
file delete $verdict

# the file must stand alone, and every line must find its objects
set source [open $file]
set text [read $source]
close $source
set faults {}
foreach word {reference_pin /opt/signoff at_mean_arrival} {
  if {[string first $word $text] >= 0} {
    lappend faults "the file still holds $word"
  }
}
set spread 0.0
foreach {all early late} [regexp -all -inline {# clock arrival at \S+: early (\S+), late (\S+)} $text] {
  set spread [expr {max($spread, $late - $early)}]
}

set parasitics $::env(RESULTS_DIR)/6_final.spef
read_spef $parasitics
with_output_to_variable messages {read_sdc $file}
read_spef $parasitics
foreach line [split [string trim $messages] "\n"] {
  if {$line ne ""} {
    lappend faults "read_sdc: $line"
  }
}
write_port_slack $work/${mode}_$corner.check.slack

# Port slack against the mode's own constraints on the same layout: inputs within 1 ps, outputs no
# looser and tighter by at most the reference registers' spread between early and late arrival.
set original [read_port_slack $work/${mode}_$corner.slack]
set checked [read_port_slack $work/${mode}_$corner.check.slack]
set worst_input 0.0
set worst_output 0.0
foreach name [lsort -unique [concat [dict keys $original] [dict keys $checked]]] {
  if {![dict exists $original $name] || ![dict exists $checked $name]} {
    lappend faults "$name is a port on one side only"
    continue
  }
  set direction [lindex [dict get $original $name] 0]
  foreach index {1 5} side {setup hold} {
    set before [lindex [dict get $original $name] $index]
    set after [lindex [dict get $checked $name] $index]
    if {$before eq "INF" || $after eq "INF"} {
      if {$before ne $after} {
        lappend faults "$name $side: slack $before with the mode's constraints, $after with this file"
      }
      continue
    }
    set difference [expr {$after - $before}]
    if {$direction eq "input"} {
      set worst_input [expr {max($worst_input, abs($difference))}]
      if {abs($difference) > 1.0} {
        lappend faults [format "%s %s: %.1f ps from the mode's slack" $name $side $difference]
      }
    } else {
      set worst_output [expr {min($worst_output, $difference)}]
      if {$difference > 1.0 || $difference < -$spread - 1.0} {
        lappend faults [format "%s %s: %.1f ps from the mode's slack, outside 0 to -%.1f" \
          $name $side $difference $spread]
      }
    }
  }
}

set lines [list [format "sdc %s %s: %d ports, inputs within %.1f ps, outputs down to %.1f ps (spread %.1f)" \
  $mode $corner [dict size $original] $worst_input $worst_output $spread]]
lappend lines {*}[lrange $faults 0 19]
if {[llength $faults] > 20} {
  lappend lines "and [expr {[llength $faults] - 20}] more"
}
write_verdict $verdict [expr {![llength $faults]}] $lines
