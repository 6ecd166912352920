West pin plan
=============

The top's 176 west pins (clock and resets, APB, TAP, scan and alarms) were all
placed on the middle channel, y 132.15 to 144.06 um. On the release build, 11
scan wires to those pins came out of detailed routing over the slew limit and
were split by the ECO stage, and the flat timing's worst func and mbist path
(+4.9 ps) ended on ``scan_out[32]``, one of them. Three channels reach the west
edge, and the pin plan now uses all three.

Entries
-------

``flow/west_entry.tcl`` (``make west-entry``, or ``make west-entry
WEST_ENTRY_STAGE=6_final`` on the routed layout) finds the three entries from
the placed west partitions. It counts the horizontal tracks on M2, M4 and M6 that
run the whole way from the west edge to the spine clear of the partitions and of
every supply shape (rails, straps and their vias). It then counts the wires of
the route that cross each gcell line of a channel and reports the fullest line.
Each west port is followed through the buffers and inverters that repair put on
it to the logic at its far end. Its wire counts as detoured when its route leaves
the box around the port and those logic pins by more than a channel's width
(12 um). A tree of shortest wires never leaves that box.

The three entries offer the same free tracks, and the difference lies in what
else crosses them near the spine. The release's global route gives these counts
at the fullest gcell line of each entry, which lies at the spine's edge (x 90.6
to 92.3 um).

======== ============== ============ ============ ============ ===== ============= ==========
entry    y (um)         M2 all/free  M4 all/free  M6 all/free  free  other wires   west wires
======== ============== ============ ============ ============ ===== ============= ==========
south    0 to 12        310/272      249/177      186/162      611   30            1
middle   132.15 to      309/271      248/177      185/161      609   321           173
         144.10
north    264.25 to      309/271      248/177      185/161      609   285           13
         276.21
======== ============== ============ ============ ============ ===== ============= ==========

The router takes a quarter off every layer, which leaves about 457 tracks an
entry, and M2 also serves the pin access of the cells in the channel. The middle
entry carried 494 wires at its fullest line, and the router left 223 congestion
markers over it.

Plan
----

=================================== ===== ========= ===========================================
interface                           wires entry     far end
=================================== ===== ========= ===========================================
clock and resets                    6     middle    tree roots, reset synchronisers in the
                                                    control fence
APB                                 81    middle    control fence at the die's centre
TAP                                 4     middle    control fence
alarms                              3     middle    control fence
``scan_en``, ``test_mode``          2     middle    every part of the die
scan chains of ``u_ch0``, ``u_ch2`` 40    south     chain pins halfway up the south partitions'
                                                    spine edges, top segments in the south spine
scan chains of ``u_ch1``, ``u_ch3`` 40    north     the same in the north
=================================== ===== ========= ===========================================

A partition's chain pins sit halfway up its spine-facing edge, so they are as
near to the outer channel on that partition's side as to the middle one. The
scan ports therefore move out of the middle channel at no cost in length. Each
outer entry is cut into four spans. From the partition's side outward they hold
the west partition's outputs and inputs, then the east one's inputs and
outputs, so that the wires that leave the channel first run on its partition
side and cross none of the others.
``flow/cahow_dmc/pins.tcl`` reads the entries from the placed partitions and
each chain's partition from the scan input's net, so it now runs just before
pin placement (``PRE_IO_PLACEMENT_TCL``) rather than at the floorplan.

Run
---

The top was rebuilt from the floorplan to GDS at commit 827ed15 with the new
``pins.tcl``, ``config.mk`` and ``flow.mk``, on the release build's partition
and synthesized netlist (``make route-cahow_dmc``). The release figures come
from that build's results, measured by the same script. Timing at global route
is the flow's constraints on global-route parasitics, and routed timing is the
ECO stage's report on extracted wires.

================================================ ===================== =====================
figure                                           release (06ee62d)     new plan
================================================ ===================== =====================
middle entry, wires at the fullest line (GR)     494 (173 west), 81%   399 (100 west), 66%
south entry (GR)                                 31 (1 west), 5%       69 (38 west), 11%
north entry (GR)                                 298 (13 west), 49%    326 (48 west), 54%
router's congestion markers over the middle      223, 424 tracks over  5, 7 tracks over
entry (GR)
whole die, tracks over the derated capacity      493 after the first   85 after the first
                                                 route, 659 at the end route, 137 at the end
                                                 of the stage, all     of the stage, all
                                                 free                  free
tightest area (GR)                               117%, middle mouth    108%, north spine
                                                 at x 92 um            (111.7, 250.8) um
detoured west ports, global route                4                     1
detoured west ports, routed                      14                    0
detailed route                                   345 s, 0 violations   26 s, 0 violations
nets split by the ECO stage                      11                    0
setup at global route (clk, slow)                +29.8 ps              +33.0 ps
hold at global route (clk, fast)                 +9.9 ps               +10.1 ps
setup routed (clk, slow)                         +4.8 ps               +54.7 ps
hold routed (clk, fast)                          +9.6 ps               +8.8 ps
flat setup, func and mbist                       +4.9 ps               +36 ps
flat setup, shift and capture                    +906 ps               +938 ps
flat hold, every mode                            +10 ps                +8 ps
scan wires, share of the top's wirelength        5.71%                 5.37%
================================================ ===================== =====================

The detoured wires of the release were all scan wires, routed through the middle
entry and sent 13 to 121 um out of their box by detailed routing. They include
all 11 wires that the ECO stage split. The one left
at global route, ``scan_in[31]``, leaves its box by 25 um in the north entry and
is straight once routed. The flat worst func path is now inside ``u_ch3``
(heads to the reclaim stage, +35.7 ps), and the worst flat hold (+7.6 ps) is
``rdbus_in_data[430]`` into the first bus stage on the south edge, which the
pins do not touch. Routed hold on clk fell by 0.8 ps, and the reset removal
checks at the fast corner from +40.7 to +12.2 ps.

The top's floorplan check fails one item on both layouts: 343 of 516 tracker
valid flops lie in the south half of the spine on this placement and 327 on the
release's, against 90%. The sign-off command, the shift simulation, the MBIST
and four-state netlist checks, the clock figures and the hand-off views were
not run on this layout.
