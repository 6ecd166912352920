source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(HANDOFF_SCRIPTS)/port_slack.tcl

set parasitics $::env(RESULTS_DIR)/6_final.spef
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics

set mode $::env(MODE)
set corner $::env(CORNERS)
set work $::env(HANDOFF_WORK)
write_sdc -digits 3 $work/${mode}_$corner.raw.sdc
write_port_slack $work/${mode}_$corner.slack

# Each budget counts from the clock arrival at a reference register, which is added in here, so that
# the file stands alone at the clock ports. Inputs take the late arrival for -max and the early one
# for -min, as the timer does. Outputs take the early arrival for -max and the late one for -min,
# which gives up the common clock path that the timer credits against the launching register, so
# that the file is never looser than sign-off's timing.
set source [open $work/${mode}_$corner.raw.sdc]
set lines [split [read $source] "\n"]
close $source
set resolved {}
set references {}
foreach line $lines {
  if {[string match "# *" $line] || [string match "current_design *" $line]} {
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
          $line -> command direction delay options name rest]} {
    lappend resolved $line
    continue
  }
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set references $name [list $early $late]
  set side [expr {[string match "*-max*" "$options $rest"] ? "max" : "min"}]
  if {$direction eq "input"} {
    set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
  } else {
    set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
  }
  lappend resolved [format "%s %.3f %s %s" $command $delay $options $rest]
}

set target [open $::env(HANDOFF_DIR)/sdc/cahow_dmc_${mode}_$corner.sdc w]
puts $target "# cahow_dmc in $mode mode at the $corner corner, in ps, written from the routed layout by"
puts $target "# flow/handoff/sdc.tcl from constraints/cahow_dmc/$mode.sdc, with the port budgets resolved"
puts $target "# against the clock ports from these reference registers:"
dict for {name times} $references {
  puts $target [format "# clock arrival at %s: early %.3f, late %.3f" $name {*}$times]
}
puts $target [join $resolved "\n"]
close $target
