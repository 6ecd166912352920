source [file join [file dirname [info script]] common.tcl]

# Gate patch of the owner's fit fix (eco/dmc_channel_fit.patch) on the routed partition of release
# 1.1, from its spare groups alone: no cell is added, moved, resized or removed.
#
# The fix lowers the slack floor of every window-fit test from three to two while stage two can load
# only the owner's direct head:
#   owner_direct = intake_count < 7 & (window_start | ~owner_done)
# Synthesis shares one floor term for each of the seven slack registers, slack[8] & slack[7:0] >= 3,
# in which one OA211 takes (~slack[0] | ~slack[1]) from the registers' inverted outputs. With
# ~slack[0] replaced by ~slack[0] & ~owner_direct, the term becomes slack[7:0] >= 2 while
# owner_direct holds, and stays >= 3 otherwise.
#
# The patch takes the late ~owner_direct as near the floor term as one gate allows: the OA211 and
# the AND that follows it give lt = slack[7:2] == 0 & ~(slack[1] & slack[0]), the floor term is
# slack[8] & ~lt, and each floor gets lt & (~owner_direct | ~slack[1]) in place of lt, which is
# slack[7:2] == 0 & ~slack[1] while owner_direct holds, and lt otherwise.
#
# With c = intake_count, ~owner_direct = k | j, where k = c2 & c1 & c0 is a net of the count's
# increment, and j = c3 | (~window_start & owner_done) = NAND2(~c3, ~backfill_open), since
# ~backfill_open = (~owner_done & ~intake_over) | window_start is window_start | ~owner_done while
# c3 is low. A NAND2 and an OA21 (B left high) of spare group 27 give k | j to the two floors of
# the activate slacks, which have the least slack and lie nearest, and an AND2 of group 28 (B left
# high) buffers it for the five floors further north.

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $name/$pin"
  }
  return [$iterm getNet]
}

# a cell of the release 1.1 netlist that the patch relies on, with its master and input nets
proc expect {name master pins} {
  set actual [[[inst $name] getMaster] getName]
  if {![string match $master $actual]} {
    error "$name is $actual, the patch expects $master"
  }
  dict for {pin net} $pins {
    set actual [[pin_net $name $pin] getName]
    if {$actual ne $net} {
      error "$name/$pin is on $actual, the patch expects $net"
    }
  }
}

proc register_qn {name} {
  [pin_net $name QN] getName
}

set sequencer u_scheduler.u_slot_sequencer
set c0 [register_qn "$sequencer.intake_count\[0\]\$_SDFFE_PP0P_"]
set c1 [register_qn "$sequencer.intake_count\[1\]\$_SDFFE_PP0P_"]
set c2 [register_qn "$sequencer.intake_count\[2\]\$_SDFFE_PP0P_"]
set c3 [register_qn "$sequencer.intake_count\[3\]\$_SDFFE_PP0P_"]
set owner_done [register_qn "u_scheduler.u_backfill_select.owner_done\$_SDFFE_PP0P_"]
set window_start [register_qn "$sequencer.window_start\$_SDFF_PP0_"]

# k = c2 & c1 & c0: AND2(INV(~c2), NOR2(~c0, ~c1)) of the count's increment
expect _31207_ INVx1_* [dict create A $c2]
expect _45620_ NOR2x1_* [dict create A $c0 B $c1]
expect _45621_ AND2x2_* [dict create A [[pin_net _31207_ Y] getName] B [[pin_net _45620_ Y] getName]]

# ~backfill_open: AO21(~owner_done, OR3(~c3, c2, NAND2(~c0, ~c1)), INV(~window_start))
expect _31206_ NAND2x1_* [dict create A $c0 B $c1]
expect _31208_ OR3x1_* [dict create A $c3 B [[pin_net _31207_ Y] getName] C [[pin_net _31206_ Y] getName]]
expect rebuffer643 INVx2_* [dict create A $window_start]
expect _31210_ AO21x1_* [dict create A1 $owner_done A2 [[pin_net _31208_ Y] getName] \
                           B [[pin_net rebuffer643 Y] getName]]

set touched [dict create]

proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# (dis)connect an input of a cell. The spare gates and their tie nets are dont_touch, so that repair
# leaves them alone, and they stay so once they are used.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    touch $old
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  touch $net
}

proc output_net {spare name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  reconnect [[inst $spare] findITerm Y] $net
  return $net
}

proc distance {a b} {
  set box_a [[inst $a] getBBox]
  set box_b [[inst $b] getBBox]
  um [expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}]
}

global_route -start_incremental

set k [[pin_net _45621_ Y] getName]
set not_backfill_open [[pin_net _31210_ Y] getName]
set high [[pin_net spare_27_and A] getName]

# spare gate, output net, {pin net ...}, with net names of the function or of earlier spare outputs
set patch [list \
  spare_27_nand eco_owner_late [list A $c3 B $not_backfill_open] \
  spare_27_orand eco_owner_indirect [list A1 $k A2 eco_owner_late B $high] \
  spare_28_and eco_owner_indirect_far [list A eco_owner_indirect] \
]
foreach {spare net pins} $patch {
  set gate [inst $spare]
  output_net $spare $net
  dict for {pin source} $pins {
    reconnect [$gate findITerm $pin] [[ord::get_db_block] findNet $source]
  }
  puts "patch: $spare ([[$gate getMaster] getName]) [join $pins] -> $net"
}

# Each floor's OA211, found from the two low bits' inverted outputs, and the net lt that enters the
# floor's last gate from its side: the output of the AND that follows the OA211, or, where the last
# gate is an AOI21 that takes the OA211 and the AND of the high bits apart, the OA211's output.
set slacks {
  slack_activate_write spare_28_orand eco_owner_indirect
  slack_activate_read  spare_28_andor eco_owner_indirect
  slack_miss_write     spare_29_orand eco_owner_indirect_far
  slack_miss_read      spare_29_andor eco_owner_indirect_far
  slack_hit_read       spare_30_orand eco_owner_indirect_far
  slack_recovery       spare_30_andor eco_owner_indirect_far
  slack_hit_write      spare_32_orand eco_owner_indirect_far
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads, the patch expects one"
  }
  return [lindex $loads 0]
}

foreach {slack spare indirect} $slacks {
  set qn0 [register_qn "$sequencer.$slack\[0\]\$_SDFF_PP0_"]
  set qn1 [register_qn "$sequencer.$slack\[1\]\$_SDFF_PP0_"]
  set floor ""
  foreach iterm [[[ord::get_db_block] findNet $qn0] getITerms] {
    set candidate [$iterm getInst]
    if {[string match OA211x2_* [[$candidate getMaster] getName]]
        && [[$candidate findITerm A1] getNet] ne "NULL" && [[$candidate findITerm A2] getNet] ne "NULL"} {
      set nets [list [[[$candidate findITerm A1] getNet] getName] [[[$candidate findITerm A2] getNet] getName]]
      if {[lsort $nets] eq [lsort [list $qn0 $qn1]]} {
        set floor $candidate
      }
    }
  }
  if {$floor eq ""} {
    error "no floor OA211 for $slack"
  }
  set lt [[$floor findITerm Y] getNet]
  set last [single_load $lt]
  if {[string match AND*_ASAP7* [[[$last getInst] getMaster] getName]]} {
    set lt [[[$last getInst] findITerm Y] getNet]
    set last [single_load $lt]
  }
  if {![string match NOR2x1_* [[[$last getInst] getMaster] getName]]
      && ![string match AOI21x1_* [[[$last getInst] getMaster] getName]]} {
    error "the floor of $slack ends in [[[$last getInst] getMaster] getName]"
  }
  set gate [inst $spare]
  set gated [output_net $spare eco_floor_[string range $slack 6 end]]
  # lt & (~owner_direct | ~slack[1]): OA21 (A1 | A2) & B, or AO22 A1 & A2 | B1 & B2
  switch -glob [[$gate getMaster] getName] {
    OA21x2_* {
      set pins [list A1 $indirect A2 $qn1 B [$lt getName]]
    }
    AO22x1_* {
      set pins [list A1 [$lt getName] A2 $indirect B1 [$lt getName] B2 $qn1]
    }
    default {
      error "$spare is not a gate that the patch uses"
    }
  }
  dict for {pin source} $pins {
    reconnect [$gate findITerm $pin] [[ord::get_db_block] findNet $source]
  }
  reconnect $last $gated
  puts "patch: $spare ([[$gate getMaster] getName]) [join $pins] -> [$gated getName] into [[$last getInst] getName]/[[$last getMTerm] getName], [distance $spare [[$last getInst] getName]] um away"
}

set spares_used [expr {[llength $patch] / 3 + [llength $slacks] / 3}]
if {$spares_used != $::env(ECO_SPARE_GATES)} {
  error "spare gates: $spares_used used, $::env(ECO_SPARE_GATES) planned"
}

puts "spare gates used: $spares_used"
eco_reroute $touched
