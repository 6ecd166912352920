Release 1.2 build
=================

Release 1.2 is a metal-only ECO on the layout of release 1.1, for the review of
release 1.1 (R1 to R6 in doc/design_review.rst). The RTL and the flow scripts
are those of release 1.1, so ``make`` rebuilds its databases unchanged. The ECO
is a script on a copy of the routed top (eco/cahow_dmc.tcl, ``make
eco-cahow_dmc``), and sign-off judges its layout with a configuration of its
own, signoff/cahow_dmc_eco.toml, which includes the same limits file. The
partition is not changed: its views, GDS and sign-off run are those of release
1.1.

Dead scan-input chains (R2)
---------------------------

Timing repair in the top's global placement buffered each west scan input
toward its partition's scan input. Scan stitching then fed that partition pin
from the top segment of its chain, so each repair chain was left driving
nothing. The script finds every cell whose outputs reach no port and no live
cell, cuts each dead chain where it leaves a live net and ties the chain's
first input to the nearest low tie. No cell is added, moved, resized or
removed, and the 111 buffers of the 40 chains stay in place as spare buffers,
listed by the ECO in ``reports/.../eco_spare_buffers.txt``. The five buffers
on the APB inputs that are unread by design are kept as they are. The records
of release 1.1 counted 45 dead buffers: those are the 40 chain ends and these
five port buffers.

::

  dead cells: 116, chains cut: 40
  cut: rebuffer5015 (BUFx2_ASAP7_75t_R at 47.493 10.395) from scan_in[1], tied to u_ch0_6603 over 92.340 um
  cut: rebuffer248 (BUFx2_ASAP7_75t_R at 72.819 269.325) from scan_in[39], tied to spare_1_tie_low over 12.258 um
  nets rerouted: 42
  [INFO DRT-0199]   Number of violations = 0.
  detoured west ports: 0 of 176

The south chains have no spare group within reach (the nearest is 70 um away),
so they share the function's own low tie ``u_ch0_6603`` in the spine, 63 to
116 um from them. The north chains take spare group 1's tie, 10 to 58 um away.
The figures come from eco/scan_inputs.tcl on the routed top of release 1.1 and
on the ECO layout, and from ``make west-entry-eco``.

=============================================== ============ ============
figure                                          release 1.1  release 1.2
=============================================== ============ ============
west ports whose wire leaves its box            18 of 176    0 of 176
sinks of the 40 cut nets                        80           40
routed wire of the 40 cut nets                  1,945.8 um   379.0 um
routed wire of the two tie nets                 8.5 um       209.2 um
routed wire of the top (sign-off)               579,131 um   577,765 um
cells added, moved, resized, removed            n/a          0
nets rerouted                                   n/a          42
=============================================== ============ ============

The removed branches ran on M1 to M7 and their vias, so the ECO changes 13
masks at the top (M1 to M7 and V1 to V6); the router kept the new wires to
those layers. The frozen check holds V0, V7, M8, V8, M9, V9 and the pad layer,
with ports, pins, pin order, outline, placement, base layers and the clock
tree, and it passes with those figures. The partition's masks are unchanged.
The pictures show the south-west corner before and after, with the cut nets in
green and the tie net in yellow (doc/images/cahow_dmc_southwest_1.1.png and
doc/images/cahow_dmc_southwest_1.2.png).

Timing moves by less than a picosecond. The worst setup is +94.1 ps at both
layouts. The worst hold at FF falls from +8.1 ps to +7.5 ps, on
``scan_in[37]`` into the first flop of its top segment, whose net lost the load
of its dead chain. Flat timing across the hierarchy gives +74 ps of setup in
func and mbist (unchanged) and +7 ps of hold in every mode (+9 ps on release
1.1).

The owner's fit (R1)
--------------------

A unit bench of ``dmc_scheduler`` (tb/dmc_scheduler_fit_tb.sv, added by
eco/dmc_channel_fit_bench.patch) drives the queue heads, the slot strobe and the
timing registers at the unit's ports and judges the DFI commands from the
specification's selection rules. It sets window lengths at the fit boundary,
below the commit check's minimum, which no port-level run can reach. ``make
fit-bench`` runs it on two copies of the RTL, and each copy passes only where
its failing cases are exactly its listed misses in tests/cases/fit/.

===================================================== ============= =============
cases (124 in all)                                    frozen RTL    with the fix
===================================================== ============= =============
owner's closed-bank or row-miss head, issue cycle 0   32 fail       pass
to 6, ``W`` equal to issue cycle plus need
row-hit column command, one cycle after the pipeline  23 fail       23 fail
best-effort head written mid-window, one cycle late   4 fail        4 fail
===================================================== ============= =============

::

  fit case 1 set A owner closed bank read head before the strobe, need 52, W 52: expect first command
    at window cycle 0: FAIL, expected ACT-1 bank 2 row 0x01236 at 0, ACT-2 at 1, RD16 bank 2 column 10 at 16, observed none
  probe case 1 set A owner closed bank read, earliest issue 0, W 53: observed ACT-1 bank 2 row 0x01236 at 0, ...
  fit bench on the frozen RTL: failing cases are the 59 listed misses
  fit bench on the patched RTL: failing cases are the 27 listed misses

The first row holds 8 cases with the head present at the strobe and 24 with its
earliest issue at cycles 1 to 6, and the second includes the reset-timing run
of four windows. The fix, eco/dmc_channel_fit.patch,
gives the trackers a slack floor of two, in place of three, while stage two can
load only the owner's direct head, which issues a cycle sooner than a head
chosen one cycle ahead. With it the partition's own bench passes (``signoff run
--only design,bench``: 14 and 15 items).

The fix is not in the release 1.2 layout. A gate-level patch of a narrower
version, which lowers the floor in the window's first cycle alone, was worked
out on the routed partition: 7 spare gates from groups 28, 29 and 30, 2.5 to
12.3 um from the floor gates they join, with an estimated +94.4 ps of setup
through them at SS before routing. Its equivalence proof against the patched
RTL had not finished after 360 s; a second run with a budget of 2,400 s ended
INCONCLUSIVE after 12 minutes, the checker finding no relation between the
registers of the routed netlist and those of the reference (it asks for the
reset to be named). So the patch stands unproved, and it fixes 8 of the 32
cases only. The complete fix was not attempted at gate level. The
case needs a window shorter than the largest need plus 8 cycles, which the
commit check refuses, so no committed schedule shows it. The other two
departures, the row hit's column command and the best-effort head written in
mid-window, each one cycle after the specification's pipeline, are new findings
of the bench; the next revision must decide between the specification and the
RTL for them.

Sign-off
--------

The figures of signoff/cahow_dmc_eco.toml were first recorded by a whole
``--record`` run on the ECO layout of commit 86549b8. Every check passed but
levels: a partition run in the same build had been stopped early, so no run
had judged the partition's GDS when the top's run looked for it.

The figures of that run were wrong in one place: with no partition run in the
build, the power check counted the top's own cells alone (34.84 mW against
157.25 mW with each partition at the 30.6 mW of its own run).

``make signoff SIGNOFF_FLAGS=--release`` then ran from a clean checkout of
commit 870333e with an empty ``build/`` and 8 layout threads, from 01:51. It
rebuilt release 1.1 at both levels and gave:

* both equivalence proofs EQUIVALENT;
* ``make fit-bench``: on each copy of the RTL the failing cases are exactly
  its listed misses (59 frozen, 27 with the fix);
* the top's floorplan check passing, with the tracker's item open (457 of
  516);
* ``dmc_channel``: SIGNOFF PASS, 29 checks;
* ``make eco-cahow_dmc``: 40 chains cut, 42 nets rerouted, no router
  violation; ``make west-entry-eco``: 0 of 176 west ports detoured;
* ``make checks-eco`` on the ECO layout: exit status 0, every check passing;
* ``cahow_dmc``: SIGNOFF PASS, 30 checks (03:38).

Its run of the ECO configuration was stopped 13 minutes in, once the wrong
power figure in runs/signoff.csv was found, since the record check would have
failed on it. ``signoff run signoff/cahow_dmc_eco.toml --only power --record``
on that build renewed the figure (157.25 mW, commit a924325), and ``signoff run
signoff/cahow_dmc_eco.toml --release`` on the same build, with the checkout
moved to commit a924325, gave SIGNOFF PASS, 31 checks (frozen and goals among them), in 63 minutes. Commits 870333e and a924325 differ in
documents, run records and the ECO's picture target alone, so the layouts are
those of the clean build. The ECO layout's DEF and routed picture are byte for
byte those of the development build. Excerpts:
runs/excerpts/steps_1.2_release.txt, dmc_channel_signoff_1.2_release.txt,
cahow_dmc_signoff_1.2_release.txt, cahow_dmc_eco_signoff_1.2_release.txt and
checks_1.2_release.txt.

``make handoff`` on the ECO layout (development build of commit 86549b8) built
every view and passed every check: the LEF equals that of the release 1.1
layout byte for byte, the 12 SDC files read cleanly, and the Liberty models
give the routed block's port timing within 4.9 ps at SS, 5.1 ps at TT and
4.2 ps at FF.

.ci/run from a clean clone of commit 0b4c6e9 with an empty HOME passed in 12
minutes (05:04 to 05:16); it now also proves the placed partition and runs the
unit bench on both copies of the RTL.

What failed or went unchecked
-----------------------------

* The record run's levels check and its power figure, as above, after a
  partition run in the same build was stopped early. That partition run had
  been started by a dry run of ``make signoff`` (``make -n`` runs recipe lines
  that call ``$(MAKE)``) and overlapped the record run.
* No single ``make signoff`` run gave every configuration's PASS: the ECO
  configuration's PASS comes from a second run on the same clean build.
* The gate-level attempt for R1 was worked out in sessions of the router's
  shell whose scripts are not committed, so its figures are not rebuilt by
  ``make``.
* R1 is open on the layout, with the reasons above.
* The tracker's floorplan item (R5) fails at 457 of 516 on the placed top and
  stands in signoff/pending. 59 flops of ``g_ram[0]`` lie 12 to 23 um west of
  the spine in the middle channel, beside the control fence; the paths through
  all 512 valid flops keep at least +155.4 ps of setup at SS.
