lassign $argv top out

set_thread_count 8

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# flops are mapped to the kinds that scan insertion swaps, since DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# sources
read_rtl -top $top -unit_per_file $::env(SYNTH_RTL)
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/$top/func.sdc

# The partition is built at the highest effort, whose smaller netlist keeps its layout within the
# 54% utilisation that its outline is set for.
if {$top eq "dmc_channel"} {
  synthesize -effort max -stages $out/stages
} else {
  synthesize -stages $out/stages
}

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv

# instance counts
set masters [lmap cell [get_cells *] {get_property $cell ref_name}]
set macros [llength [lsearch -all -not -glob $masters *_ASAP7_75t_*]]
set cells [expr {[llength $masters] - $macros}]
set slvt [llength [lsearch -all -glob $masters *_ASAP7_75t_SL]]
set counts [open $out/counts.txt w]
puts $counts "instances [llength $masters]"
puts $counts "macros $macros"
puts $counts "standard_cells $cells"
puts $counts "registers [llength [lsearch -all -regexp $masters {^(DFF|SDF|DHL|DLL)}]]"
puts $counts "buffers_inverters [llength [lsearch -all -regexp $masters {^(BUF|INV)}]]"
puts $counts "slvt $slvt"
puts $counts "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
close $counts

write_netlist -flat $out/synth.v
