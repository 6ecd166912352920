set output [lindex $argv 0]
set top_netlist [lindex $argv 1]
set channel_netlist [lindex $argv 2]
if {$output eq "" || $channel_netlist eq ""} {
  puts stderr "usage: bist.tcl OUTPUT TOP_NETLIST CHANNEL_NETLIST"
  exit 1
}

proc module_text {module} {
  set channel [open rtl/$module.sv]
  set text [read $channel]
  close $channel
  return $text
}

proc need {found what} {
  if {!$found} {
    puts stderr "bist: $what not found"
    exit 1
  }
}

# clocks of the access sequence
set tck_period_ns 40
set clk_mhz 800
set wait_spec 100

# instruction register and codes
set tap [module_text dmc_tap]
need [regexp {logic \[(\d+):0\] instruction_shift;} $tap -> ir_top] "instruction register in dmc_tap"
set ir_length [expr {$ir_top + 1}]
need [regexp {INSTRUCTION_CAPTURE = \d+'b([01]+);} $tap -> ir_capture] "captured instruction"
set codes {}
foreach {-> name code} [regexp -all -inline {localparam logic \[\d+:0\] INSTRUCTION_(\w+) = \d+'b([01]+);} $tap] {
  if {$name ne "CAPTURE"} {
    dict set codes $name $code
  }
}
need [regexp {IDCODE_VALUE = 32'h([0-9A-Fa-f_]+);} $tap -> idcode] "IDCODE value"
set idcode [expr {"0x[string map {_ {}} $idcode]"}]

# data register of each instruction, from its shift expression
set lengths {}
foreach {-> name shifted} [regexp -all -inline {INSTRUCTION_(\w+): begin\s+data_capture = [^;]+;\s+data_shifted = \{([^;]+)\};} $tap] {
  if {[regexp {data_shift\[(\d+):1\]} $shifted -> top]} {
    dict set lengths $name [expr {$top + 1}]
  } else {
    dict set lengths $name 1
  }
}
foreach name [dict keys $codes] {
  need [dict exists $lengths $name] "data register of $name"
}

# status word: done, pass, then the fail flags
need [regexp {mbist_status = \w+ \? \{mbist_fail, mbist_pass, 1'b1\}} $tap] "status layout {fail, pass, done}"
need [regexp {input\s+logic \[(\d+):0\] mbist_fail} $tap -> fail_top] "fail flag width"
set flags [expr {$fail_top + 1}]
if {[dict get $lengths MBIST_STATUS] != $flags + 2} {
  puts stderr "bist: MBIST_STATUS has [dict get $lengths MBIST_STATUS] bits for $flags flags"
  exit 1
}

# The fail vector reaches the TAP whole through dmc_control, so flag i is the top's mbist_fail[i].
set control [module_text dmc_control]
need [regexp {\.mbist_fail\s*\(mbist_fail\)} $control] "mbist_fail into the controller"
need [regexp {\.fail\s*\(mbist_fail_flags\)} $control] "fail flags out of the controller"
need [regexp {\.mbist_fail\s*\(mbist_fail_flags\)} $control] "fail flags into the TAP"

# SRAM behind each flag, by the mbist_fail connections down the hierarchy
proc port_width {text} {
  if {[regexp {output\s+logic\s+\[(\d+):0\]\s+mbist_fail\y} $text -> top]} {
    return [expr {$top + 1}]
  }
  return 1
}

# returns {bit path ...} for bits 0 to width-1 of module's mbist_fail
proc flag_paths {module} {
  set text [module_text $module]
  if {[regexp {\n\s*(fake\w+)\s+(\w+)\s*\(} $text -> macro instance]} {
    return [list 0 $instance]
  }
  set found {}
  set loops {}
  set header {}
  foreach line [split $text "\n"] {
    if {[regexp {for \(genvar (\w+) = 0; \w+ < \w+; \w+\+\+\) begin : (\w+)} $line -> loop_var label]} {
      dict set loops $loop_var $label
      continue
    }
    if {[regexp {^\s*(dmc_\w+)\s+(\w+)\s*\($} $line -> child instance]} {
      set header [list $child $instance]
      continue
    }
    if {![regexp {\.mbist_fail\s*\(\s*mbist_fail(\[[^\]]+\])?\s*\)} $line -> index] || $header eq ""} {
      continue
    }
    lassign $header child instance
    set inner [flag_paths $child]
    set width [expr {[llength $inner] / 2}]
    if {$index eq ""} {
      set low 0
      set prefix $instance
      set copies 1
    } elseif {[regexp {^\[(\d+)(:(\d+))?\]$} $index -> high - low_bit]} {
      set low [expr {$low_bit eq "" ? $high : $low_bit}]
      set prefix $instance
      set copies 1
      if {$high - $low + 1 != $width} {
        error "bist: $module gives $instance [expr {$high - $low + 1}] flags for $width"
      }
    } elseif {[regexp {^\[(\w+)\]$} $index -> loop_var] && [dict exists $loops $loop_var]} {
      set low 0
      set copies [port_width $text]
      set prefix "[dict get $loops $loop_var]\[%d\].$instance"
    } else {
      error "bist: $module connects mbist_fail$index of $instance"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      foreach {bit path} $inner {
        set name [format $prefix $copy]
        # a partition instance is its own scope in the netlists, so it ends with a slash
        set joint [expr {$child eq "dmc_channel" ? "/" : "."}]
        lappend found [expr {$low + $copy * $width + $bit}] "$name$joint$path"
      }
    }
    set header {}
  }
  return $found
}

set top [module_text cahow_dmc]
set fail_map {}
set header {}
foreach line [split $top "\n"] {
  if {[regexp {^\s*(dmc_\w+)\s+(\w+)\s*\($} $line -> child instance]} {
    set header [list $child $instance]
  } elseif {$header ne "" && [regexp {\.mbist_fail\s*\(\s*mbist_fail\[(\d+)(:(\d+))?\]\s*\)} $line -> high - low]} {
    lassign $header child instance
    set low [expr {$low eq "" ? $high : $low}]
    set joint [expr {$child eq "dmc_channel" ? "/" : "."}]
    foreach {bit path} [flag_paths $child] {
      dict set fail_map [expr {$low + $bit}] "$instance$joint$path"
    }
  }
}
if {[dict size $fail_map] != $flags} {
  puts stderr "bist: [dict size $fail_map] SRAMs found behind $flags fail flags"
  exit 1
}

# every SRAM must stand under its name in the routed netlists
proc netlist_text {file} {
  if {[catch {open $file} channel]} {
    puts stderr "bist: cannot read $file"
    exit 1
  }
  set text [read $channel]
  close $channel
  return $text
}
set top_text [netlist_text $top_netlist]
set channel_text [netlist_text $channel_netlist]
dict for {bit path} $fail_map {
  if {[regexp {^(\w+)/(.*)$} $path -> partition inner]} {
    set present [expr {[string first "dmc_channel $partition " $top_text] >= 0 && [string first "\\$inner " $channel_text] >= 0}]
  } else {
    set present [expr {[string first "\\$path " $top_text] >= 0}]
  }
  if {!$present} {
    puts stderr "bist: SRAM $path of flag $bit is not in the routed netlists"
    exit 1
  }
}

# March C- length, from the controller's elements and address counter
set controller [module_text dmc_mbist_ctrl]
set operations 0
foreach {-> element} [regexp -all -inline {\n\s+ELEMENT_(\w+),?(?=\n)} $controller] {
  incr operations [regexp -all {[RW][01]} $element]
}
need [regexp {logic \[(\d+):0\] count;} $controller -> count_top] "address counter"
need [regexp {DRAIN_CYCLES = \d+'d(\d+);} $controller -> drain] "drain cycles"
set addresses [expr {1 << ($count_top + 1)}]
set march_clk [expr {$addresses * $operations}]

# the start crosses two synchroniser stages and an edge detector, and done two stages back to tck
set run_clk [expr {$march_clk + $drain + 3}]
set clk_per_tck [expr {$tck_period_ns * $clk_mhz / 1000}]
set wait_needed [expr {($run_clk + $clk_per_tck - 1) / $clk_per_tck + 3}]
if {$wait_spec < $wait_needed} {
  puts stderr "bist: the run needs $wait_needed tck cycles in Run-Test/Idle, more than $wait_spec"
  exit 1
}

# vectors: tms, tdi, expected tdo (X where not compared), label
set vectors {}
proc vector {tms tdi tdo label} {
  lappend ::vectors [list $tms $tdi $tdo $label]
}

# from Run-Test/Idle through Shift to Run-Test/Idle, bit 0 first
proc scan {register name in out} {
  vector 1 0 X "select dr"
  if {$register eq "ir"} {
    vector 1 0 X "select ir"
  }
  vector 0 0 X "capture $register"
  vector 0 0 X "shift $register"
  set length [llength $in]
  for {set i 0} {$i < $length} {incr i} {
    vector [expr {$i == $length - 1}] [lindex $in $i] [lindex $out $i] "$name\[$i\]"
  }
  vector 1 0 X "update $register"
  vector 0 0 X idle
}

proc bits {value length} {
  set result {}
  for {set i 0} {$i < $length} {incr i} {
    lappend result [expr {($value >> $i) & 1}]
  }
  return $result
}

proc code_bits {code} {
  lmap bit [lreverse [split $code ""]] {set bit}
}

set capture_bits [code_bits $ir_capture]
for {set i 0} {$i < 5} {incr i} {
  vector 1 0 X reset
}
vector 0 0 X idle

set idcode_length [dict get $lengths IDCODE]
scan dr idcode [bits 0 $idcode_length] [bits $idcode $idcode_length]

scan ir instruction [code_bits [dict get $codes MBIST_CONTROL]] $capture_bits
set start_mark [llength $vectors]
scan dr start [list 1] [list 0]
for {set i 0} {$i < $wait_spec} {incr i} {
  vector 0 0 X idle
}

scan ir instruction [code_bits [dict get $codes MBIST_STATUS]] $capture_bits
set status_length [dict get $lengths MBIST_STATUS]
set status_clean [expr {0b11}]
scan dr status [bits 0 $status_length] [bits $status_clean $status_length]

# hand-off file
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "bist cahow_dmc march_c_minus"
puts $channel "generator flow/handoff/bist.tcl"
puts $channel "tck_period_ns $tck_period_ns"
puts $channel "clk_mhz $clk_mhz"
puts $channel "run_clk $run_clk"
puts $channel "wait_tck $wait_spec $wait_needed"
puts $channel "ir_length $ir_length $ir_capture"
foreach name [lsort [dict keys $codes]] {
  puts $channel "instruction $name [dict get $codes $name] [dict get $lengths $name]"
}
puts $channel "instruction BYPASS [string repeat 1 $ir_length] 1"
puts $channel "idcode [format 0x%08X $idcode]"
puts $channel "status 0 1 done"
puts $channel "status 1 1 pass"
for {set i 0} {$i < $flags} {incr i} {
  puts $channel "status [expr {$i + 2}] 0 [dict get $fail_map $i]"
}
puts $channel "status_clean [format 0x%06X $status_clean]"
puts $channel "cycles [llength $vectors]"
set cycle 0
foreach entry $vectors {
  lassign $entry tms tdi tdo label
  puts $channel "vector $cycle $tms $tdi $tdo [string map {" " _} $label]"
  incr cycle
}
close $channel
puts "bist: $output, [llength $vectors] tck cycles ([format %.2f [expr {[llength $vectors] * $tck_period_ns / 1000.0}]] us),\
 $flags SRAMs, run $run_clk clk cycles, wait $wait_spec tck of $wait_needed needed"
