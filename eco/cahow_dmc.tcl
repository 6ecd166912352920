source [file join [file dirname [info script]] common.tcl]

proc function_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] eq "CORE"
        && ![string match spare_* [$inst getName]] && ![string match TIE* [$master getName]]}
}

# Buffers whose outputs reach no port and no live cell. Timing repair in global placement buffered
# each scan input toward its partition pin, and stitching then fed that pin from the chain's top
# segment, so each such chain ends in a buffer that drives nothing.
set dead [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $dead $name] || ![function_cell $inst]} {
      continue
    }
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set live 1
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![dict exists $dead [[$load getInst] getName]]} {
          set live 1
        }
      }
    }
    if {$outputs && !$live} {
      dict set dead $name 1
      set changed 1
    }
  }
}

# The unread APB inputs keep their port buffers, since those inputs are listed as unread by design.
set cuts {}
foreach name [dict keys $dead] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    if {$driver eq "" && [llength [$net getBTerms]]} {
      set driver [[lindex [$net getBTerms] 0] getName]
    }
    if {[dict exists $dead $driver]} {
      continue
    }
    if {[string match port_buffer_* $name]} {
      puts "kept: $name on the unread input [$net getName]"
      continue
    }
    lappend cuts $iterm
  }
}
puts "dead cells: [dict size $dead], chains cut: [llength $cuts]"
set listing [open $::env(REPORTS_DIR)/eco_spare_buffers.txt w]
foreach name [lsort -dictionary [dict keys $dead]] {
  set inst [$block findInst $name]
  puts $listing "$name [[$inst getMaster] getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]"
}
close $listing
if {[llength $cuts] != $::env(ECO_DEAD_CHAINS)} {
  error "dead chains: [llength $cuts] found, $::env(ECO_DEAD_CHAINS) planned"
}

# tie cells: each spare group's low tie and the function's own low ties
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_R" && [[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ties [list [$iterm getNet] [[$inst getBBox] xCenter] [[$inst getBBox] yCenter] [$inst getName]]
    }
  }
}

# cut each chain from its live net and tie its first input to the nearest low tie
set touched [dict create]
global_route -start_incremental
foreach iterm $cuts {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  set best ""
  set best_distance ""
  foreach tie $ties {
    lassign $tie tie_net tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  lassign $best tie_net tie_x tie_y tie_name
  # the spare groups' tie nets are dont_touch, so that repair leaves them alone
  set held [$tie_net isDoNotTouch]
  $tie_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $tie_net
  $tie_net setDoNotTouch $held
  puts "cut: [$inst getName] ([[$inst getMaster] getName] at [um $x] [um $y]) from [$net getName], tied to $tie_name over [um $best_distance] um"
  dict set touched [$net getName] 1
  dict set touched [$tie_net getName] 1
}

eco_reroute $touched
