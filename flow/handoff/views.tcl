source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# port budgets from the built tree, measured on the extracted wires; the wires are read again after
# the constraints, whose port loads would otherwise be timed wrongly
set parasitics $::env(RESULTS_DIR)/6_final.spef
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib

# A Liberty arc depends only on its own pin's load. Where an output shares a net with other outputs or
# is driven from another output's net, the writer bounds it with those outputs at their max_capacitance
# in the late arc and unloaded in the early arc, so such outputs are listed for the check and the README.
set lines {}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set nets {}
  foreach pin [get_fanin -to $port -flat] {
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }
  set others {}
  foreach net [lsort -unique $nets] {
    foreach other [get_ports -quiet -of_objects [get_nets $net]] {
      if {[get_property $other direction] eq "output" && [get_full_name $other] ne $name} {
        lappend others [get_full_name $other]
      }
    }
  }
  if {[llength $others]} {
    lappend lines [join [list $name {*}[lsort -unique $others]]]
  }
}
set target [open $::env(HANDOFF_WORK)/coupled_$corner.txt w]
puts $target [join [lsort $lines] "\n"]
close $target
