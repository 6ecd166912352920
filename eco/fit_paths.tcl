source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The worst setup and hold slack at each corner through each gate of the partition's fit patch, on
# the extracted wires of its routed database: the spare gates are those whose output nets the ECO
# named eco_*.
set report [open $::env(REPORTS_DIR)/eco_paths.txt w]
puts $report [format "%-16s %-22s %-26s %9s %9s %9s %9s" gate cell output setup_ss hold_ss setup_ff hold_ff]
set gates 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  set output [$inst findITerm Y]
  if {![string match spare_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
      || ![string match eco_* [[$output getNet] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set figures {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
      if {[llength $path] != 1} {
        error "no $delay path at $corner through [$inst getName]/Y"
      }
      lappend figures [format %.1f [get_property $path slack]]
    }
  }
  puts $report [format "%-16s %-22s %-26s %9s %9s %9s %9s" [$inst getName] [[$inst getMaster] getName] \
    [[$output getNet] getName] {*}$figures]
  incr gates
}
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -corner $corner]
    puts $report "worst $delay slack at $corner: [format %.1f [get_property $path slack]] ps"
  }
}
close $report
if {$gates != $::env(ECO_SPARE_GATES)} {
  error "patch gates timed: $gates, $::env(ECO_SPARE_GATES) planned"
}
puts "patch gates timed: $gates"
