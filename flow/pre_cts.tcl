source $::env(SCAN_STITCH_TCL)

# The SRAMs' clock pins are taken off the clock net here and given leaves of the register tree
# after it is built, because the tree builder would give them a tree of their own that runs
# ahead of the flops and costs hold buffers at every SRAM input. The partitions keep theirs, so
# that the tree allows for their insertion delay.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [string match fake* [$master getName]]} {
        lappend ::macro_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}

# the tree is routed on M4 to M6, so its wires are priced as M5 (19 ohm/um), not at the platform's 51
set_wire_rc -clock -layer M5
