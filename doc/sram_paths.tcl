proc fail {why} {
  puts stderr "sram paths: $why"
  exit 1
}

# table from the records of every session: tclsh doc/sram_paths.tcl table RECORDS...
if {[lindex $argv 0] eq "table"} {
  set rows {}
  foreach path [lrange $argv 1 end] {
    if {[catch {open $path} source]} {
      fail "no records: $source"
    }
    set records [split [string trim [read $source]] "\n"]
    close $source
    if {[lindex $records end] ne "end"} {
      fail "$path does not end, so its session did not finish"
    }
    lappend rows {*}[lrange $records 0 end-1]
  }
  if {![llength $rows]} {
    fail "no records"
  }
  set widths {20 6 6 9 9 60}
  set header {macro mode corner check slack endpoint}
  set lines {}
  foreach row [linsert $rows 0 $header] {
    lassign $row macro mode corner check slack endpoint
    if {[string is double -strict $slack]} {
      set slack [format "%+.1f ps" $slack]
    }
    lappend lines [list $macro $mode $corner $check $slack $endpoint]
  }
  set widths [lmap width $widths index {0 1 2 3 4 5} {
    tcl::mathfunc::max $width {*}[lmap line $lines { string length [lindex $line $index] }]
  }]
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  puts $rule
  set first 1
  foreach line $lines {
    puts [string trimright [join [lmap width $widths cell $line { format %-*s $width $cell }] " "]]
    if {$first} {
      puts $rule
      set first 0
    }
  }
  puts $rule
  exit 0
}

# flat design of the flat timing check, stopped at its first check_setup
rename check_setup flat_check_setup
proc check_setup {args} {
  return -code error flat_design_loaded
}
set status [catch {source $::env(PROJECT_DIR)/checks/timing/flat.tcl} message]
if {$status != 1 || $message ne "flat_design_loaded"} {
  fail "the flat design did not load: $message"
}
rename check_setup {}
rename flat_check_setup check_setup

# the release's 10% on the delays and none on the checks, for the figures before the corner derates
if {$::env(DERATES) eq "typical"} {
  set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
  set_timing_derate -early 1.00 -cell_check $macros
  set_timing_derate -late 1.00 -cell_check $macros
} elseif {$::env(DERATES) ne "constraints"} {
  fail "unknown derates $::env(DERATES)"
}

# worst path into and out of each SRAM type, setup at SS and hold at FF
set records [open $::env(FIGURES) w]
set delay [dict get {setup max hold min} $side]
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  set cells [get_cells -hierarchical -filter "ref_name == $macro"]
  if {![llength $cells]} {
    fail "no $macro in the design"
  }
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  foreach {check selection} [list "$side in" [list -to $inputs] "$side out" [list -from $cells]] {
    set path [lindex [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no $check path of $macro"
    }
    set slack [get_property $path slack]
    puts $records [list $macro $mode $kit_corner $check $slack [get_full_name [get_property $path endpoint]]]
  }
}
# at SS the hold time takes the kit's scaling too, which the constraints leave at the view's value
if {$side eq "setup"} {
  set_timing_derate -early 1.50 -cell_check [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    set inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "direction == input"]
    set path [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no hold path into $macro"
    }
    puts $records [list $macro $mode $kit_corner "hold in, 75 ps" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts $records end
close $records
