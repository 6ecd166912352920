================================
cahow-dmc integration notes
================================

``cahow_dmc`` is delivered as one hard block of 239.544 x 276.21 um in ASAP7,
with the four channel partitions and its 19 SRAM macros inside. It takes eight
NoC client links on its north edge, four LPDDR5 PHYs and the memory data path
on its south edge, and APB, the test controller and the safety island on its
west edge. The ports and registers are specified in the interface
specification and the design in the specification. These notes give what the
SoC needs to place, supply, clock, constrain and test the block.

Release 1.3 is a new layout of both levels, placed and routed from the
corrected RTL of this release, and it replaces the ECO layouts of release 1.2.
Figures below come from the build of commit a8e7523 unless a table or
paragraph names another run. Changes in release 1.3 gives what the SoC must
know of the corrections. Every figure that rests on the typical-only SRAM
models is an estimate (see Estimates).

Outline and orientation
=======================

The block is a rectangle with its origin at the lower left corner and is
delivered in orientation R0, with the client links on the north edge. The core
is inset 1.08 um on every side. The four partitions sit in the corners and the
top's own logic and SRAMs in a spine 54 um wide between them.

========= =============== =========== ================= ===================
instance  master          orientation lower left (um)   channel and corner
========= =============== =========== ================= ===================
``u_ch0`` ``dmc_channel`` R0          2.16, 12          0, south-west
``u_ch1`` ``dmc_channel`` R0          2.16, 144.096     1, north-west
``u_ch2`` ``dmc_channel`` MY          146.772, 12       2, south-east
``u_ch3`` ``dmc_channel`` MY          146.772, 144.096  3, north-east
========= =============== =========== ================= ===================

Each partition is 90.612 x 120.15 um. The block routes signals on M1 to M7 and
carries its supply mesh on M8 and M9. The abstract obstructs M1 to M9 over the
whole outline, so the SoC routes nothing across the block and reaches its pins
only from outside the edge.

Pins
====

The block has 2,218 signal pins, all on the north, south and west edges. The
pin placer keeps each group inside its span below and chooses the position of
every bit, so the order of bits within a group follows no index. The LEF and
the DEF give each pin's position. Pins on the north and south edges use M5 and
M7, and pins on the west edge M4 and M6. Neighbouring
pins on one layer are at least one routing track apart (0.048 um on M4 and M5,
0.064 um on M6 and M7).

===== ================================================= ======= ==================== ===================== =====================
edge  ports                                             signals layers               span along the edge   pins placed
===== ================================================= ======= ==================== ===================== =====================
north ``cli0_*`` to ``cli3_*`` (4 x 112)                448     M5, M7               x 86.772 to 110.772   x 86.796 to 110.748
north ``rdbus_out_valid``, ``rdbus_out_data``           513     M5, M7               x 110.772 to 128.772  x 110.796 to 128.748
north ``cli4_*`` to ``cli7_*`` (4 x 112)                448     M5, M7               x 128.772 to 152.772  x 128.784 to 152.748
south ``dfi0_*``, ``dfi1_*`` (2 x 30)                   60      ``dfi0`` M5,         x 4.16 to 90.772      x 15.612 to 90.704
                                                                ``dfi1`` M7
south ``rdbus_in_valid``, ``rdbus_in_data``             513     M5, M7               x 92.772 to 146.772   x 93.136 to 145.808
south ``dfi2_*``, ``dfi3_*`` (2 x 30)                   60      ``dfi2`` M5,         x 148.772 to 235.384  x 148.86 to 223.952
                                                                ``dfi3`` M7
west  ``scan_out[20]`` to ``[29]`` (``u_ch2``)          10      M4, M6               y 1.08 to 3.81        y 3.564 to 3.804
west  ``scan_in[20]`` to ``[29]`` (``u_ch2``)           10      M4, M6               y 3.81 to 6.54        y 6.288 to 6.54
west  ``scan_in[0]`` to ``[9]`` (``u_ch0``)             10      M4, M6               y 6.54 to 9.27        y 8.988 to 9.232
west  ``scan_out[0]`` to ``[9]`` (``u_ch0``)            10      M4, M6               y 9.27 to 12.0        y 11.728 to 11.984
west  ``clk``, ``rst_n``, APB (83 with ``pclk`` and     96      M4, M6               y 132.15 to 144.096   y 132.156 to 144.08
      ``presetn``), TAP (6), alarms (3), ``scan_en``,
      ``test_mode``
west  ``scan_out[10]`` to ``[19]`` (``u_ch1``)          10      M4, M6               y 264.246 to 266.97   y 264.252 to 264.492
west  ``scan_in[10]`` to ``[19]`` (``u_ch1``)           10      M4, M6               y 266.97 to 269.69    y 266.988 to 267.228
west  ``scan_in[30]`` to ``[39]`` (``u_ch3``)           10      M4, M6               y 269.69 to 272.41    y 269.712 to 269.964
west  ``scan_out[30]`` to ``[39]`` (``u_ch3``)          10      M4, M6               y 272.41 to 275.13    y 272.412 to 272.656
===== ================================================= ======= ==================== ===================== =====================

The north groups lie over the spine, so the client links and the bus output
leave the block between x 86.772 and 152.772. The DFI pins of each channel
pair sit under its column of partitions, with the north partition's on M7,
because its wires pass over the south partition. On the west edge, the clocks,
resets, APB, TAP, alarms, ``scan_en`` and ``test_mode`` lie on the middle
channel, beside the control logic at the centre of the spine. The scan ports of
each partition's chains lie on the outer channel on that partition's side, south
of the south partitions and north of the north ones. The spans are set by
``flow/cahow_dmc/pins.tcl`` from the partition outline and, on the west edge,
from the placed partitions. The pin count, the layers and the range of pin
centres in each group (all in um) were read from the routed DEF of the build
of commit a8e7523.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, with no level shifter or power
switch. The SoC feeds it from bumps on the block's own array, one array of 50 um
pitch centred on the outline, with ``VDD`` and ``VSS`` alternating along every
row and column. Bump i, j (i = 0 to 4 from the west, j = 0 to 5 from the south)
stands at x = 19.772 + 50 i, y = 13.105 + 50 j, and is ``VSS`` where i + j is
even. Each rail has 15 bumps, and each pad is 16 um across.

======= ========== ========== =========== =========== ===========
y (um)  x = 19.772 x = 69.772 x = 119.772 x = 169.772 x = 219.772
======= ========== ========== =========== =========== ===========
263.105 VDD        VSS        VDD         VSS         VDD
213.105 VSS        VDD        VSS         VDD         VSS
163.105 VDD        VSS        VDD         VSS         VDD
113.105 VSS        VDD        VSS         VDD         VSS
63.105  VDD        VSS        VDD         VSS         VDD
13.105  VSS        VDD        VSS         VDD         VSS
======= ========== ========== =========== =========== ===========

The bumps land on the block's top straps, which are 1.8 um wide with one strap
of each rail every 6 um. The centre lines of the straps lie a quarter of that
pitch (1.5 um) either side of the first column and the first row of bumps, so
the bump at x = 19.772, y = 13.105 has ``VSS`` straps at x = 18.272 and
y = 11.605 and ``VDD`` straps at x = 21.272 and y = 14.605. A 16 um pad
therefore covers two or three M9 straps of each rail wherever it sits, and the
SoC's bump connects only to the straps of its own rail. The abstract gives
``VDD`` and ``VSS`` as pins with these straps as their shapes.

===== ========== ======== ==================== ==================== ========================= =========================
layer direction  width    ``VSS`` centres (um) ``VDD`` centres (um) ``VSS`` extent (um)       ``VDD`` extent (um)
===== ========== ======== ==================== ==================== ========================= =========================
M9    vertical   1.8 um   x = 6.272 + 6 k      x = 9.272 + 6 k      y 4.705 to 270.505        y 7.705 to 273.505
M8    horizontal 1.8 um   y = 5.605 + 6 k      y = 8.605 + 6 k      x 2.008 to 236.552        x 1.216 to 238.352
M7    vertical   0.544 um x = 2.28 + 3.6 k     x = 4.08 + 3.6 k     y 1.449 to 271.737        y 1.833 to 273.505
===== ========== ======== ==================== ==================== ========================= =========================

The mesh is laid by ``flow/cahow_dmc/pdn.tcl``, and the centres and extents
were read from the DEF (k = 0 to 38 on M9, 0 to 44 on M8 and 0 to 65 on M7).
Each M9 strap ends at the outer edges of the outermost M8 straps of its rail,
and each M8 strap at those of the outermost M7 straps. An extra ``VDD`` strap
on M7 at x = 1.488 runs along the west edge in two pieces (y 7.233 to 137.121
and 142.233 to 266.721). The M7 straps cross the partitions and feed them at
their M6 supply pins.

Supply current
--------------

The static IR drop inside the block is budgeted at 2.4% of the supply at the
sign-off load, shared between the partitions and the top as derived in the
specification (Routing layers and power), and the SoC's own budget ends at the
bumps. The currents below are power / 0.7 V, at the typical corner, from the
release run of commit a8e7523: the two loads of the power comparison from
``make checks``, the rest from the sign-off command
(``runs/excerpts/cahow_dmc_signoff_1.3_release.txt``).

===================================================== ========= ======== ==================================
load                                                  power     current  run
===================================================== ========= ======== ==================================
four channels commanding every cycle                  113.4 mW  162.0 mA power comparison
all 19 SRAMs in MBIST                                 112.3 mW  160.4 mA power comparison
the whole block, sign-off power of ``test=workload``  157.45 mW 224.9 mA sign-off
one partition, within the above                       30.49 mW  43.6 mA  sign-off
the top's own cells and three SRAMs, within the above 35.49 mW  50.7 mA  sign-off, less the four partitions
===================================================== ========= ======== ==================================

Sign-off must price the heavier of the two loads (the specification, Routing
layers and power). On this layout that is the commanding workload, by 1.1 mW,
so the sign-off configuration prices the sustained traffic of
``test=workload`` over the window in which the bench counts accepts. Sign-off
counts each SRAM at its Liberty power in the priced run plus 2.5 mW, where the
comparison counts exactly 2.5 mW for each of the 19 SRAMs, so the sign-off
figure lies above the comparison's.

The sign-off command measured a static drop of 0.377% in the partition and of
1.21% on ``VDD`` and 1.29% on ``VSS`` in the top, against 0.7% and 1.7%.

Clocks
======

======== ======== ======================== ======== ================================
clock    func     shift and capture        mbist    registers
======== ======== ======================== ======== ================================
``clk``  800 MHz  100 MHz, in phase with   800 MHz  scheduler, partitions, bus,
                  ``pclk``                          alarms, MBIST controller
``pclk`` 100 MHz  100 MHz                  100 MHz  APB interface
``tck``  25 MHz   25 MHz                   25 MHz   TAP
======== ======== ======================== ======== ================================

The three clocks are asynchronous to each other in func and mbist. ``clk`` is
the DRAM CK of all four channels (DFI frequency ratio 1:1). The block has no
divided or generated clock, and every port other than the resets and
``scan_en`` and ``test_mode`` belongs to one of the three clocks (interface
specification, Top ports). Each clock enters on the west edge and drives a
built tree, so the SoC treats the clock port as one sink with the insertion
delay below.

======== ================================= ========= ================= ========= =================
clock    registers                         SS mean   SS range          FF mean   FF range
======== ================================= ========= ================= ========= =================
``clk``  all 22,704, top and partitions    407.9 ps  388.0 to 437.0 ps 226.3 ps  212.6 to 251.0 ps
``clk``  7,880 of the top                  416.6 ps  403.0 to 437.0 ps 229.9 ps  219.9 to 251.0 ps
``pclk`` all 86                            132.5 ps  131.1 to 133.2 ps 71.0 ps   69.8 to 71.9 ps
``tck``  all 50 on the rising edge         147.3 ps  146.8 to 149.0 ps 84.2 ps   83.8 to 85.1 ps
======== ================================= ========= ================= ========= =================

=================== =============== ========= ================= =================
ports               clock           registers SS range          FF range
=================== =============== ========= ================= =================
``cliN_*``          ``clk``         889       403.0 to 418.2 ps 220.0 to 234.2 ps
``dfiC_*``          ``clk``         132       392.9 to 411.7 ps 215.4 to 229.3 ps
``rdbus_in_*``      ``clk``         513       416.6 to 428.7 ps 227.2 to 239.6 ps
``rdbus_out_*``     ``clk``         513       409.9 to 416.5 ps 223.3 to 228.6 ps
``alarm_*``         ``clk``         3         409.9 to 419.1 ps 223.2 to 234.7 ps
``scan_in``         ``clk``         40        405.5 to 433.7 ps 222.4 to 248.2 ps
``scan_out``        ``clk``         40        390.9 to 416.5 ps 214.2 to 233.3 ps
``apb_*``           ``pclk``        80        131.1 to 133.2 ps 69.8 to 71.9 ps
``tms``, ``tdi``    ``tck``         9         147.1 to 147.9 ps 83.9 to 84.5 ps
``tdo``, ``tdo_en`` ``tck`` falling 2         163.2 to 163.3 ps 88.0 to 88.1 ps
=================== =============== ========= ================= =================

The insertion delay is the clock arrival at the register clock pins, from the
clock port, taken midway between its early and late value under the derates of
the constraints. Registers are the flops, without the SRAMs and clock gates.
The second table gives it at the registers next to each group of ports, the
first registers reached from a port through its buffers and logic, inside the
partitions as well (the timing fan-out of an input and the fan-in of an
output). ``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck``,
so their figure counts from that edge. The figures come from
``make clock-figures`` (``doc/clock_figures.tcl``) on the build of commit
a8e7523. It runs one OpenSTA session per corner on the routed netlists, flat
with the routed partition netlist in all four places, the extracted parasitics
of both levels and the func constraints, loaded as the flat timing check of
``make checks`` loads them.

The core skew across the hierarchy is the spread of ``clk`` over all its
registers, the range of the first row. It is 49.0 ps at SS and 38.3 ps at FF,
against the specification's limit of 100 ps. The flat timing check of
``make checks`` measures the same spread on the same build and reports it in
ns, as 0.049 at SS and 0.038 at FF.

Resets
======

``rst_n``, ``presetn`` and ``trst_n`` are active low and may be asserted
asynchronously. Each is released inside the block through a two-stage
synchroniser on its own clock, so the SoC needs no synchroniser of its own. The
logic behind the core and APB synchronisers has synchronous resets, so a reset
must be held for at least four cycles of its clock while that clock runs. The
TAP registers take their synchroniser's output as an asynchronous reset, so
``trst_n`` resets them at once. They have no other reset, so ``trst_n`` must be
low at power-up. The TAP ignores ``tms`` for two or three rising edges of
``tck`` after ``trst_n`` rises, so the SoC must hold ``tms`` at 1 for at least
three rising edges after the release (interface specification, TAP and
MBIST).

=================== ============================================================
reset               effect when asserted alone
=================== ============================================================
core (``rst_n``)    Every ``cliN_link_ready`` falls, queued and outstanding
                    requests are dropped without completions, the DFI outputs
                    go idle and APB accesses to core registers end with
                    ``apb_pslverr``. The configuration and alarms return to
                    their reset values and the schedule stops. The slot table
                    keeps its contents but must be committed again. After the
                    release each channel restores its banks and refresh before
                    ``cliN_link_ready`` rises, and then returns every credit.
APB (``presetn``)   Only the APB interface restarts. The core runs on with its
                    committed configuration, and the alarms are unaffected. An
                    access in progress may be lost and is repeated by software.
TAP (``trst_n``)    The TAP goes to Test-Logic-Reset and a running MBIST is
                    aborted.
=================== ============================================================

The block never drives ``dfiC_reset_n`` low. At power-on the PHY resets and
initialises the DRAM, and the block waits for ``dfiC_init_complete``. The
specification gives the recovery after a core reset step by step (Recovery
after a core reset).

Crossings
=========

The SoC sees no crossing at the boundary, because each port is timed to its
own clock and the block synchronises everything that passes between its
domains. The three alarm outputs are levels in the ``clk`` domain, which the
safety island synchronises. Inside the block the clocks meet only where the
sign-off configuration lists a crossing:

* The core reset is released through two-stage synchronisers in the core and
  APB domains, and the APB reset through one in the APB domain. The core
  reset's synchroniser asserts at once into the top's reset stages and each
  partition's ``rst_n`` pin.
* ``trst_n`` resets the TAP registers at once and is released on ``tck``
  through a two-stage synchroniser.
* In shift and capture the resets bypass their synchronisers, and the tester
  holds them steady.
* One-bit flags cross through two-stage synchronisers: the APB request and its
  acknowledge, and the MBIST start, abort and done.
* An APB request's write flag, address and write data are loaded while no
  request is pending and held until it is acknowledged, and the core takes them
  on its synchronised request. The read data and error of the response are held
  while the acknowledge is up, and the APB side takes them on its synchronised
  acknowledge.
* The MBIST pass and fail flags stay fixed from the end of a run until the next
  start, and the TAP reads them only once done has crossed.
* Lockup latches on ``pclk`` feed partition scan inputs, which only take data
  in shift, where ``clk`` and ``pclk`` run in phase.

Port budgets
============

Each budget is the delay outside the block, with every input driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. The minimum external
delay is 0 on every timed port, so each input must stay stable until the
clock edge has reached the block's registers. The mode constraints count each
budget from the mean clock arrival at the block's registers. The SDC files of
the hand-off add that arrival back at every corner, so that they time the
ports from the clock ports directly.

=================================== ========= =================== =================== ================
ports                               clock     func and mbist      shift               capture
=================================== ========= =================== =================== ================
``cliN_*``                          ``clk``   620 ps of 1.25 ns   620 ps of 10 ns     620 ps of 10 ns
``dfiC_*``                          ``clk``   500 ps of 1.25 ns   620 ps of 10 ns     620 ps of 10 ns
``rdbus_*``                         ``clk``   560 ps of 1.25 ns   620 ps of 10 ns     620 ps of 10 ns
``alarm_*``                         ``clk``   620 ps of 1.25 ns   620 ps of 10 ns     620 ps of 10 ns
``scan_in``, ``scan_out``           ``clk``   620 ps of 1.25 ns   4 ns of 10 ns       4 ns of 10 ns
``scan_en``                         ``clk``   held at 0           4 ns of 10 ns       held at 0
``test_mode``                                 held at 0           held at 1           held at 1
``apb_*``                           ``pclk``  4 ns of 10 ns       4 ns of 10 ns       4 ns of 10 ns
``tms``, ``tdi``, ``tdo``,          ``tck``   16 ns of 40 ns      16 ns of 40 ns      16 ns of 40 ns
``tdo_en``
``rst_n``                           ``clk``   1.25 ns bound       620 ps of 10 ns     620 ps of 10 ns
``presetn``                         ``pclk``  1.25 ns bound       620 ps of 10 ns     620 ps of 10 ns
``trst_n``                                    1.25 ns bound       1.25 ns bound       1.25 ns bound
=================================== ========= =================== =================== ================

A bound is a maximum delay from the port to the first register, with the
clock latency ignored and no hold check, because the reset is asserted
asynchronously. In shift and capture ``rst_n`` and ``presetn`` bypass their
synchronisers, so they are timed like data on ``clk`` and ``pclk``. The setup
uncertainty is 40 ps and the hold uncertainty 10 ps on every clock.

The read-return bus crosses the block from south to north through two
register stages, so ``rdbus_out`` follows ``rdbus_in`` by two cycles.

Test
====

================ =========== ============= ==================================================
mode             ``scan_en`` ``test_mode`` use
================ =========== ============= ==================================================
``func``         0           0             normal operation
``shift``        1           1             scan shift at 100 MHz
``capture``      0           1             scan capture at 100 MHz
``mbist``        0           0             March C- on all 19 SRAMs at 800 MHz, through the TAP
================ =========== ============= ==================================================

In shift and capture the tester drives ``clk`` and ``pclk`` in phase at
100 MHz, and the reset synchronisers pass their ports. ``scan_en`` is timed as
a tester input in shift, so its change into capture is checked too.
``test_mode`` is static and must be set before the clocks start.

Scan chains
-----------

The block has 40 chains from ``scan_in[k]`` to ``scan_out[k]``. Chain 10 p + k
runs through a segment in the top and then through chain k of partition
``u_ch``\ p. Every scan flop shifts through its inverting output. Lockup
latches (``DLLx1`` to ``DLLx3`` of any threshold voltage, as sized in the
layout) sit wherever a chain crosses a partition edge or changes clock. The
TAP is not on the chains. The chain trace of ``make checks``
(``checks/scan/chains.tcl``), run on the routed databases of the build of
commit a8e7523, traced 40 chains of 569 to 570 cells (0.18% apart), each with
199 cells in the top and a partition segment of 370 or 371, and 42 lockup
latches in all: one where each chain enters its partition and two where a
top segment changes between ``clk`` and ``pclk``. The shift simulation of
``make checks`` passed through all 40 chains on the routed netlists of that
build. The top's scan stitching cuts each scan input from the net that placement
buffered towards the partition's pin and removes the buffers left on it, so
each ``scan_in`` port drives one load, the input buffer of its chain.

The chain definitions are built by ``make handoff`` from the routed databases
into ``build/handoff/chains/dmc_channel.chains`` and
``build/handoff/chains/cahow_dmc.chains``, the partition's first, since the
top's file takes its segments from it. Each is a text file of one record per
line:

========================================================== =================================================
record                                                     meaning
========================================================== =================================================
``chains LEVEL COUNT``                                     level and number of chains
``generator``, ``source``                                  the script and the routed database it read
``signal scan_en SHIFT CAPTURE``                           value of ``scan_en`` in shift and in capture
``signal test_mode 1 1``                                   value of ``test_mode`` in both
``clocks clk pclk``                                        the clocks of the chain cells, pulsed in phase
                                                           during shift
``chain K IN OUT LENGTH LATCHES INVERSION``                chain K, its ports, its cells, its lockup latches
                                                           and whether it inverts from input to output
``segment K OWNER CLOCK FIRST LAST``                       cells FIRST to LAST of chain K lie in OWNER
                                                           (the level or ``u_ch``\ p) on CLOCK
``cell K POSITION NAME CLOCK INVERSION``                   scan cell at POSITION (1 at ``scan_in``), its
                                                           instance, clock (``~`` for the falling edge) and
                                                           inversion from ``scan_in``
``lockup K POSITION NAME CLOCK INVERSION``                 lockup latch after cell POSITION
========================================================== =================================================

Partition cells are named ``u_ch``\ p/NAME, as in the routed netlists. The
generator fails when a chain does not end at a ``scan_out``, a cell is reached
twice, or ``scan_en`` reaches the chain flops with both polarities.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 without a boundary register. Its instructions,
IDCODE and the status word are given in the interface specification (TAP and
MBIST). ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``.
``tdo_en`` is 1 only in Shift-IR and Shift-DR, and the SoC's TAP chain or pad
drives ``tdo`` off the die only while it is 1. After ``trst_n`` rises the TAP
stays in Test-Logic-Reset for two or three rising edges of ``tck`` (see
Resets).

The BIST access sequence is built by ``make handoff`` into
``build/handoff/bist/cahow_dmc_mbist.seq``. It needs ``clk`` at 800 MHz, the
core out of reset and the schedule stopped. In 195 ``tck`` cycles (7.8 us) it
resets the TAP by ``tms``, which it holds at 1 for the first five cycles, so it
can start at the release of ``trst_n``. It then reads and compares IDCODE,
loads MBIST_CONTROL and shifts in the start bit, waits 100 cycles in
Run-Test/Idle, then loads MBIST_STATUS and reads the 21-bit status, bit 0
first. A clean run reads
``0x000003`` (done and pass). A run overwrites every SRAM, so the SoC applies
a core reset and writes and commits the slot table before the schedule starts
again.

======================================== =========================================================
record                                   meaning
======================================== =========================================================
``bist cahow_dmc march_c_minus``         block and algorithm
``tck_period_ns``, ``clk_mhz``           the clocks the sequence assumes (40 ns, 800 MHz)
``run_clk``                              ``clk`` cycles from the start to done (2,571)
``wait_tck WAIT NEEDED``                 ``tck`` cycles spent in Run-Test/Idle and the least that
                                         the run needs (100 and 84)
``ir_length LENGTH CAPTURE``             instruction register length and captured value
``instruction NAME CODE LENGTH``         each instruction with its data register length
``idcode``                               the IDCODE value
``status BIT EXPECTED NAME``             each status bit, its value after a clean run, and for a
                                         fail flag the SRAM instance behind it
``status_clean``                         the status word of a clean run
``cycles N``                             number of vectors
``vector CYCLE TMS TDI TDO LABEL``       one per ``tck`` cycle: ``tms`` and ``tdi`` are applied at
                                         the falling edge before the cycle's rising edge, where
                                         ``tdo`` is compared unless it is X
======================================== =========================================================

The status bits map to the SRAMs as follows: bits 2 to 17 are the queue SRAMs,
bit 2 + 4 c + k being ``u_ch``\ c/``g_queue[k].u_queue_ram.u_ram``, bit 18 the
slot table and bits 19 and 20 the two tracker SRAMs. The generator reads the
instruction codes and register lengths from the RTL and fails when any SRAM
behind a flag is missing from the routed netlists. The netlist MBIST check of
``make checks`` replays this file on the routed netlists. On the build of
commit a8e7523 the clean run passed and each of the 19 fail flags failed,
alone, with a fault planted in its SRAM.

Views
=====

``make handoff`` writes every view into ``build/handoff/`` from the routed
layout of each level as it stands in ``build/pnr/``. It never rebuilds a
level, so both must be current before it runs.

======================================== ====================================================================
file under ``build/handoff/``            contents
======================================== ====================================================================
``gds/cahow_dmc.gds``                    layout of the block with the routed partitions merged in
``lef/cahow_dmc.lef``                    abstract: signal pins, ``VDD`` and ``VSS`` pins on the mesh,
                                         obstructions on M1 to M9
``lib/cahow_dmc_slow.lib``,              timing models at SS (0.63 V, 100 C), TT and FF, for every mode
``lib/cahow_dmc_typical.lib``,           (scan and test ports keep their arcs)
``lib/cahow_dmc_fast.lib``
``netlist/cahow_dmc.v``,                 routed netlists of the top and the partition, with scan stitched
``netlist/dmc_channel.v``
``netlist/cahow_dmc_supply.v``,          the same with ``VDD`` and ``VSS`` connections
``netlist/dmc_channel_supply.v``
``spef/cahow_dmc.spef``,                 parasitics of each level, one file for every corner because the kit
``spef/dmc_channel.spef``                has one set of extraction rules
``sdc/cahow_dmc_MODE_CORNER.sdc``        constraints for ``func``, ``shift``, ``capture`` and ``mbist`` at
                                         slow, typical and fast, with the port budgets resolved at the clock
                                         ports
``chains/*.chains``                      scan chain definitions (see Scan chains)
``bist/cahow_dmc_mbist.seq``             BIST access sequence (see TAP and MBIST)
``README.txt``                           the list of files and the results of the checks below
======================================== ====================================================================

The target checks its own views. The abstract's pins must match the routed
layout by name, direction, layer and rectangle. Each SDC file must read
without a message, give the same slack on every input port as the mode's own
constraints (within 1 ps) and give no looser slack on any output. Each timing
model, timed with the func constraints of its corner, must give every port the
slack of the routed layout within 10 ps.

Changes in release 1.3
======================

Release 1.3 is placed and routed anew at both levels, so every view differs
from release 1.2: the GDS in all layers, the abstract by the eight new pins and
the positions of the pins within their groups, and the timing models,
netlists, parasitics and constraints of the hand-off. The outline, the partition placement, the supply
mesh and bumps, the clocks and the port budgets are unchanged. The changes that the SoC sees at the ports are specified in the
interface specification:

============================== ===============================================================
change                         what the SoC sees
============================== ===============================================================
``cliN_req_error``             A new ``clk`` output on each client link. An uncorrectable
                               request takes no ingress entry, returns no credit and gets no
                               completion. For a request sampled at edge n,
                               ``cliN_req_error`` is high for one cycle after edge n + 1, and
                               the client takes the request as dropped
                               (``DROPPED_UNCORRECTABLE_REQUEST``) and puts back the credit
                               that it spent on that channel. No completion carries status 4.
DFI command words              ``PRE``, ``PREab`` and ``REFab`` carry the opcodes of the
                               LPDDR5 command truth table for BL16 in bank-group mode
                               (``dfiC_address`` 0x0078 with the bank in bits [10:7], 0x2078
                               and 0x2038).
low-power entry                The block closes any open row with ``PREab``, and
                               ``dfiC_wck_en`` falls at the edge at which
                               ``dfiC_lp_ctrl_req`` rises.
``STATUS.running``             Rises in the cycle after ``run`` is set with a committed table,
                               before the first window. When ``run`` is cleared the current
                               window runs to its end, and when ``run`` is set again before
                               that end, ``running`` stays 1 and slot 0 follows.
``STATUS.commit_busy``         Lasts at most 3,968 cycles at the reset timing and at most 3,080
                               when the staged timing is refused, whatever its ``t_rfc``
                               (interface specification, STATUS), and the first read that
                               shows it at 0 after a commit also shows the result.
refused APB access             Every access that ends with ``apb_pslverr`` = 1 returns read
                               data 0, also during a core reset.
TAP reset                      ``trst_n`` resets the TAP at once and is released on ``tck``
                               through a two-stage synchroniser, so ``tms`` must be held at 1
                               for at least three rising edges of ``tck`` after the release.
least ``window_length``        The commit check counts at least two cycles from ``PRE`` to
                               ``ACT-1`` and from ``ACT-2`` to the column command. At the
                               least timing that it accepts, it refuses a ``window_length``
                               below 15 cycles.
``row_hit``                    0 when the column command is the first to its row since the
                               row's ``ACT``, whichever access issued that ``ACT``, and 1
                               otherwise.
corrected requests             A request whose link error was corrected is granted like any
                               other, up to the tracker credits of its client, with no limit
                               per channel.
tracker credits                A client with requests on more channels than it has tracker
                               credits is granted on as many channels as its credits cover,
                               and those channels take its requests in a turn that moves one
                               channel every cycle.
============================== ===============================================================

The other corrections of the release change only the scheduling inside the
block, as the specification gives it, and need nothing of the SoC.

Estimates
=========

The SRAM macros have Liberty views at the typical corner only, so their arcs
take the kit's own scaling between corners (1.50 late, 0.70 early, and 1.50 on
their setup check), in place of the 5% of the other cells. The
specification derives the values (SRAM timing). These figures are estimates:

* the setup and hold slack of every path that starts or ends at an SRAM, in
  every mode and at every corner, and so the worst slack of a level wherever
  such a path sets it,
* the SRAM power, and with it the block's power, the supply currents above and
  the IR drop.

The ports of the ``clk`` domain are registered at the boundary, so the port
arcs of the timing models do not pass through an SRAM.
