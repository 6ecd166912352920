source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(HANDOFF_SCRIPTS)/port_slack.tcl

set verdict $::env(CHECK_VERDICT)
file delete $verdict
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc rectangle {layer box micron} {
  format "%s %.3f %.3f %.3f %.3f" $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $micron}
  }]
}

# pins of the routed layout
set routed {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [rectangle [[$box getTechLayer] getName] $box $micron]
    }
  }
  dict set routed [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

# supply nets, which the layout holds as mesh wires rather than as pins
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![dict exists $routed [$net getName]]} {
    dict set routed [$net getName] [list INOUT [$net getSigType] {}]
  }
}

# pins of the abstract
set source [open $::env(CHECK_LEF_FILE)]
set abstract {}
set size {}
set pin ""
foreach line [split [read $source] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin [lindex $words 1]
      dict set abstract $pin {direction {} use {} shapes {}}
      set layer ""
    }
    DIRECTION {
      if {$pin ne ""} {
        dict set abstract $pin direction [lindex $words 1]
      }
    }
    USE {
      if {$pin ne ""} {
        dict set abstract $pin use [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        dict with abstract $pin {
          lappend shapes [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lrange $words 1 4]]
        }
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      }
    }
    OBS {
      set pin ""
    }
  }
}
close $source

set faults {}
set die [$block getDieArea]
set outline [list [format %.3f [expr {double([$die dx]) / $micron}]] [format %.3f [expr {double([$die dy]) / $micron}]]]
if {[lmap value $size {format %.3f $value}] ne $outline} {
  lappend faults "size $size, die $outline"
}
set signals 0
set supplies {}
foreach name [lsort -unique [concat [dict keys $routed] [dict keys $abstract]]] {
  if {![dict exists $routed $name]} {
    lappend faults "$name is in the abstract only"
    continue
  }
  if {![dict exists $abstract $name]} {
    lappend faults "$name is in the layout only"
    continue
  }
  lassign [dict get $routed $name] direction type shapes
  set pin [dict get $abstract $name]
  if {[dict get $pin direction] ne $direction} {
    lappend faults "$name: direction [dict get $pin direction] in the abstract, $direction in the layout"
  }
  if {$type in {POWER GROUND}} {
    if {[dict get $pin use] ne $type || ![llength [dict get $pin shapes]]} {
      lappend faults "$name: use [dict get $pin use] with [llength [dict get $pin shapes]] shapes in the abstract, $type in the layout"
    }
    lappend supplies "$name on [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape 0}]]"
    continue
  }
  incr signals
  if {[dict get $pin use] ne "SIGNAL" && [dict get $pin use] ne "CLOCK"} {
    lappend faults "$name: use [dict get $pin use] in the abstract"
  }
  if {[lsort [dict get $pin shapes]] ne $shapes} {
    lappend faults "$name: shapes [lsort [dict get $pin shapes]] in the abstract, $shapes in the layout"
  }
}

set lines [list "lef: $signals signal pins compared by name, direction, layer and rectangle; size $size; supplies: [join $supplies {, }]"]
lappend lines {*}[lrange $faults 0 19]
if {[llength $faults] > 20} {
  lappend lines "and [expr {[llength $faults] - 20}] more"
}
write_verdict $verdict [expr {![llength $faults]}] $lines
