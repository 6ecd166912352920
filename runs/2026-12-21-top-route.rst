Top from placement to GDS
=========================

The top was taken from global placement through the stitching of its 40 chains,
the clock tree, routing and the GDS, with the routed partition as a hardened
block in all four places. The chains were stitched before the tree: 8,275 top
flops in segments of 206 or 207, with 43 lockup latches (one at each partition
edge and three where a segment changes from clk to pclk).

First global route
------------------

At placement density 0.62 the clock tree met timing (+8.4 ps setup, +10 ps
hold), but global routing ended with 95 failing endpoints, setup at -100.6 ps
and TNS at -3.26 ns, and 251 tracks of overflow after repair (25 before). Every
failing endpoint was in the path delay group. The worst path ran from the
``test_mode`` port, timed against clk with its 620 ps input delay on top of the
clock's mean latency, to ``u_control.u_apb.apb_pslverr`` in the pclk domain,
under the crossing bound of 1.25 ns that ignores clock latency. The others were
``scan_en`` into the SE pins of the pclk registers under the same bound (-14 ps).
Neither path exists in a sign-off mode: ``test_mode`` is held by case analysis
in all four, and ``scan_en`` only moves in shift and capture, where pclk runs in
phase with clk at 100 MHz.

The overflow lay in the north spine (x 100 to 140 um, y 200 to 260 um). The
placement density map showed the north half of the spine at the target density
under the client links while the south half, around the SRAMs, stood nearly
empty.

Fixes: the flow's constraints hold ``test_mode`` at 0 and leave the setup paths
from ``scan_en`` into pclk to the shift and capture modes, and the placement
density went from 0.62 to 0.55, which spreads the north spine's logic south.

Routed runs
-----------

With those fixes global routing met setup (+1.4 ps after repair) with 77
tracks over the derated capacity and free tracks on every edge, and the routed
top had +34.1 ps of setup and +8.1 ps of hold with no router violation. The
tracker's record valid flops moved south with the logic (465 of 516 in the
south half), which closed their floorplan item.

The project's chain check then read the top's scan wirelength share at 8.53%
(48.9 of 573.1 mm), against 6%. Its segments had been ordered by x alone within
strips about 14 um tall, so the average link was 3.7 um against 1.9 um inside
the partition. Each segment is now walked in bands of about 2.3 um, east and
west in turn, with an even band count in the west quarters and an odd one in
the east, so that a segment starts towards the scan ports and ends beside its
partition. The share fell to 5.37%, and to 3.55% with the partitions counted.

The last run followed the partition's denser SRAM straps, which changed its
views.

=========================== ========= ===== ========= ======================== ===== ============ ===========
run                         setup WNS TNS   hold WNS  overflow (global route)  DRC   utilisation  scan wire
=========================== ========= ===== ========= ======================== ===== ============ ===========
density 0.62, global route  -100.6 ps -3.26 +10 ps    251 tracks               n/a   n/a          n/a
density 0.55, routed        +34.1 ps  0     +8.1 ps   77 tracks, all free      0     80.2%        8.53%
banded segments, routed     +50.7 ps  0     +8.3 ps   22 tracks, all free      0     80.2%        5.37%
=========================== ========= ===== ========= ======================== ===== ============ ===========

Setup is the flow's at the slow corner and hold at the fast corner, from
per-corner extraction. Utilisation counts cells, taps, SRAMs and partitions
over the core. The tree builder reported the top's clk registers 93.6 ps apart
by the timer, derates included; skew across the hierarchy is the project's
own check.
