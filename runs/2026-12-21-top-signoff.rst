Top sign-off
============

First whole run
---------------

The first whole ``signoff run`` of ``cahow_dmc`` ran on the top with banded scan
segments (commit d15783d) and was stopped in drc, after 57 of its 135 windows
had reported, because every miss it had found by then needed a new layout. It
had passed lock, size, placement, design, grid, bench, coverage, gatesim,
macros, parasitics, corners, routing, power, lvs and mutants (28 of 30 and 16
of 20). The excerpt is runs/excerpts/cahow_dmc_signoff_whole_1.txt. It failed:

- structure: five unread APB inputs, the byte offset ``apb_paddr[1:0]``,
  ``apb_penable`` and ``apb_pwdata[31:30]``. The APB slave takes a transfer on
  ``psel``, and no register field lies in bits 31 and 30. They are now listed
  with those reasons.
- crossings: 157 crossings had no entry. The configuration now lists the reset
  synchronisers, the test-mode bypass of the resets, the TAP's asynchronous
  reset, the handshake flags, the held APB request and response fields, the
  MBIST status read by the TAP and the pclk lockup latches that feed a partition.
- equiv and rtl: the 40 partition scan inputs differ from the RTL, where they
  come from the top's scan ports. Both checks now hold those pins at 0, as they
  hold ``scan_en``, since a partition reads them only in shift.
- electrical: ``dfi0_phyupd_req`` met the partition with no buffer between. The
  top's ports are not buffered by the flow, and repair had buffered the others.
  A pre-CTS step now buffers each port that meets a gate or a partition pin
  directly (705 ports).
- slack: hold in shift and capture at -0.220 ns on 42 endpoints, from the pclk
  registers of the APB slave into the clk registers of the register file. The
  tester drives the two clocks in phase in those modes, and the pclk tree is
  about 160 ps shorter than clk's, which is balanced to the partitions'
  insertion delay. The flow's constraints had no hold check between them and
  now keep it.
- ir: the feed points lay on no wire of their rail, because pdngen lays each
  pair of straps ground first. ``flow/bumps.py`` now follows the straps.

Drc had reported markers of the deck's own classes in the windows it had
finished, and no verdict.

Rebuilt top
-----------

With the wider partition, port buffers and the hold checks between clk and
pclk, the top routed with +84.4 ps of setup, +9.8 ps of hold and no router
violation. A run of ``--only structure,crossings,electrical,slack,rtl,equiv,ir``
on it passed structure and electrical, and slack failed only on removal at
``u_core_reset_sync.meta`` in shift and capture at FF, by 0.2 ps, since the
flow's constraints had no hold or removal check on the reset ports. They now
keep one for ``rst_n`` and ``presetn``, as the shift and capture modes time
them, and the next top routed with +42.0 ps of setup, +8.6 ps of hold and
+33.6 ps of removal at the fast corner.

Second whole run
----------------

The second whole run (``signoff run --record``, layout of commit 6521db4 with the
reset removal checks of a7c04cc) passed lock, size, structure, placement,
design, grid, coverage, bench, equiv, crossings (16 items), macros, parasitics,
electrical, routing, slack (90 items, all four modes at SS, TT and FF), corners,
power, rtl, lvs and drc (135 of 672 windows, with 86,888 markers in 16 rules
that stock blocks break too). The excerpt is
runs/excerpts/cahow_dmc_signoff_whole_2.txt. It failed three checks:

- gatesim and mutants: test=reclaim failed on the netlists and on the RTL as the
  mutant check reads it, with a late owner read in slot 176. The cause was a new
  check of the testbench that was being written while the run started: it
  opened two rows for the owner about ten slots before the window that used
  them, and a refresh run between closed them, so both accesses were row misses.
  The check now opens both rows inside the same window. The RTL, synthesized
  and routed netlists gave the same cycles, and no design fault was found.
- ir: 4.73% on VDD and 5.17% on VSS against 1.7%, worst at the tracker SRAMs
  (33.1 mV). Standard cells in the south spine dropped 28.6 mV as well, so the
  mesh from the bumps was the cause, not the SRAMs alone. The sign-off command
  takes 0.4 ohm a square for M7 to M9, so a 1.6 um strap has 0.25 ohm/um, and
  one strap a rail every 50 um on M8 and M9 with 0.544 um straps 10.8 um apart
  on M7 could not carry the top's current. M8 and M9 allow 2 um at most and M7
  0.544 um, so the straps were made denser: M8 and M9 every 10 um (which keeps
  each bump over a strap of its own rail), M7 every 3.6 um, and M5 every
  1.08 um over the SRAMs as in the partition.

On the top rebuilt with that mesh (commit 4c7d14e), ``signoff run --only ir``
passed at 1.56% on VDD (10.9 mV at the tracker SRAM) and 1.55% on VSS (10.8 mV
at ``u_ch2``). The top routed with +41.0 ps of setup and +7.8 ps of hold, and
the project's checks passed on it.

On the current testbench (commit decf1eb), ``signoff run --only gatesim,mutants``
on the top passed gatesim with all 24 runs and mutants with 28 of 30 over all
modules and 16 of 20 in control logic.
