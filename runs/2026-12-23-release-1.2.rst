Release 1.2 build
=================

Release 1.2 is a metal-only ECO at both levels on the layout of release 1.1,
for the review of release 1.1 (R1 to R6 in doc/design_review.rst). The RTL and
the flow scripts are those of release 1.1, so ``make`` rebuilds its databases
unchanged. Each ECO is a script on a copy of a routed level (eco/dmc_channel.tcl,
``make eco-dmc_channel``; eco/cahow_dmc.tcl, ``make eco-cahow_dmc``), the RTL fix
is a patch in eco/ that make applies to a copy of rtl/, and sign-off judges each
ECO layout with a configuration of its own (signoff/dmc_channel_eco.toml,
signoff/cahow_dmc_eco.toml) that includes the same limits file as the base one.
The top's ECO layout takes the partition's ECO layout and its views.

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
tree, and it passes with those figures. The pictures show the south-west corner before and after, with the cut nets in
green and the tie net in yellow (doc/images/cahow_dmc_southwest_1.1.png and
doc/images/cahow_dmc_southwest_1.2.png).

The top's own timing moves by less than a picosecond. The worst setup is +94.1
ps at both layouts. The worst hold at FF falls from +8.1 ps to +7.5 ps, on
``scan_in[37]`` into the first flop of its top segment, whose net lost the load
of its dead chain. Flat timing across the hierarchy, with the top's ECO on the
partition of release 1.1, gave +74 ps of setup in func and mbist (unchanged)
and +7 ps of hold (+9 ps on release 1.1); with the partition's ECO as well it
gives +44 ps in func and mbist, set by the partition's patch, and +8 ps of
hold in every mode (``make checks-eco``).

The owner's fit (R1)
--------------------

The unit bench
~~~~~~~~~~~~~~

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
of four windows. The fix, eco/dmc_channel_fit.patch, gives the trackers a slack
floor of two, in place of three, while stage two can load only the owner's
direct head, which issues a cycle sooner than a head chosen one cycle ahead:

::

  owner_direct = intake_count < 7 & (window_start | ~owner_done)

The other two departures, the row hit's column command and the best-effort
head written in mid-window, each one cycle after the specification's pipeline,
are new findings of the bench; the next revision must decide between the
specification and the RTL for them.

The gate patch
~~~~~~~~~~~~~~

The partition's ECO (``make eco-dmc_channel``) takes ten spare gates and no
other cell. Synthesis shares one floor term for each of the seven slack
registers, ``slack[8] & slack[7:0] >= 3``: an OA211 and an AND give
``lt = slack[7:2] == 0 & ~(slack[1] & slack[0])`` from the registers' inverted
outputs, and the floor's last gate (a NOR2, or an AOI21 where the OA211 and the
AND of the high bits enter it apart) gives ``slack[8] & ~lt``. The patch puts
``lt & (~owner_direct | ~slack[1])`` in place of ``lt``, which is
``slack[7:2] == 0 & ~slack[1]`` (a floor of two) while ``owner_direct`` holds
and ``lt`` otherwise. ``~owner_direct`` is ``k | j``, with ``k = c2 & c1 & c0``
a net of the intake count's increment and ``j = NAND2(~c3, ~backfill_open)``,
since ``~backfill_open`` equals ``window_start | ~owner_done`` while ``c3`` is
low. So the late term enters one gate before each floor's last gate, where the
first attempt, which gated ``~slack[0]`` at the OA211, missed setup by 17.6 ps
to 70.7 ps at SS. The floors of the two activate slacks, which keep the least
slack and lie next to the intake count, take ``k | j`` from group 27; an AND2
of group 28, its other input left high, buffers it for the five floors further
north. The distances are from the gate to the cell whose input it takes over
(the floor's last gate), or to the function cell that drives it.

============== ========= ======================================= ============== ======== ======== ========
spare gate     cell      function, output net                    distance       setup SS hold SS  hold FF
============== ========= ======================================= ============== ======== ======== ========
spare_27_nand  NAND2x1   j, ``eco_owner_late``                   11.0 um        +43.8    +412.9   +195.9
spare_27_orand OA21x2    k | j (B high), ``eco_owner_indirect``  9.2 um         +43.8    +412.9   +195.9
spare_28_and   AND2x2    buffer, ``eco_owner_indirect_far``      19.1 um        +43.8    +416.7   +197.4
spare_28_orand OA21x2    floor of ``slack_activate_write``       8.1 um         +77.9    +392.9   +188.2
spare_28_andor AO22x1    floor of ``slack_activate_read``        4.1 um         +73.8    +353.3   +167.5
spare_29_orand OA21x2    floor of ``slack_miss_write``           8.7 um         +47.8    +325.5   +158.8
spare_29_andor AO22x1    floor of ``slack_miss_read``            1.4 um         +64.5    +365.0   +175.4
spare_30_orand OA21x2    floor of ``slack_hit_read``             6.4 um         +43.8    +337.7   +159.0
spare_30_andor AO22x1    floor of ``slack_recovery``             7.0 um         +108.2   +359.1   +170.1
spare_32_orand OA21x2    floor of ``slack_hit_write``            25.2 um        +125.5   +391.2   +182.8
============== ========= ======================================= ============== ======== ======== ========

The slacks, in ps, are the worst through each gate's output on the routed ECO
database with its extracted wires, from ``make eco-paths-dmc_channel`` (the
flow's timer); setup at FF is +623.9 ps or more through every gate. By the same
timer the partition's worst setup at SS falls from +77.2 ps to +43.8 ps, on
the path from the intake count through the group 28 buffer and the
``slack_hit_read`` floor, and its worst hold at FF stays at +9.5 ps. Group 32
serves ``slack_hit_write``, whose floor keeps the most slack, because groups
28 to 30 have one OA21 and one AO22 each. The patch rewires 34 nets; the
router also moved two neighbouring nets, so 36 nets are rerouted, all on M1 to
M6, and 11 masks of the partition change (M1 to M6 and V1 to V5). The picture
(doc/images/dmc_channel_fit_1.2.png, ``make eco-picture-dmc_channel``) shows the
east side of the partition with the patch's nets in green.

::

  patch: spare_27_nand (NAND2x1_ASAP7_75t_R) A _03079_ B _05704_ -> eco_owner_late
  patch: spare_27_orand (OA21x2_ASAP7_75t_R) A1 _20058_ A2 eco_owner_late B spare_27_high -> eco_owner_indirect
  patch: spare_28_and (AND2x2_ASAP7_75t_R) A eco_owner_indirect -> eco_owner_indirect_far
  patch: spare_28_orand (OA21x2_ASAP7_75t_R) A1 eco_owner_indirect A2 _02136_ B _06317_ -> eco_floor_activate_write into _32112_/B, 8.127 um away
  ...
  patch: spare_32_orand (OA21x2_ASAP7_75t_R) A1 eco_owner_indirect_far A2 _01957_ B _06340_ -> eco_floor_hit_write into _32135_/B, 25.191 um away
  spare gates used: 10
  nets rerouted: 34
  [INFO DRT-0199]   Number of violations = 0.

Proofs: ``make eq-eco-dmc_channel`` proves the routed ECO netlist EQUIVALENT to
the patched RTL (with the stages of the patched RTL's synthesis as hints, about
20 s), and ``make eq-eco-selftest`` finds the routed netlist of release 1.1
NOT-EQUIVALENT to it. With the fix in the netlist, the unit bench's result on
the patched RTL holds for the layout. Sign-off's equiv compares the final
netlist with the resynthesised patched RTL, and rtl with the patched RTL
(signoff/dmc_channel_eco.toml).

Sign-off
--------

Before the release commit, each ECO configuration's figures were recorded by a
whole ``--record`` run on the development build (commit 23f85c3 for both):
``dmc_channel_eco`` SIGNOFF PASS, 29 checks, in 22 minutes, and
``cahow_dmc_eco`` SIGNOFF PASS, 30 checks, in 71 minutes, whose figures equal
those recorded for the top's ECO of the partition of release 1.1 (setup +94.1
ps, hold +7.5 ps, 157.25 mW). ``make checks-eco`` and ``make handoff`` passed on
that build: flat timing +44 ps of setup in func and mbist and +8 ps of hold, the
LEF byte for byte that of release 1.1, and the Liberty models within 4.9 ps at
SS, 5.1 ps at TT and 4.2 ps at FF of the routed block's port timing.

``make signoff SIGNOFF_FLAGS=--release`` then ran from a clean checkout of
commit 909edea with an empty ``build/`` and 8 layout threads, from 07:44. It
rebuilt release 1.1 at both levels, applied both ECOs and gave:

* both synthesized netlists EQUIVALENT to the RTL;
* ``make fit-bench``: on each copy of the RTL the failing cases are exactly its
  listed misses (59 frozen, 27 with the fix);
* ``make eco-dmc_channel``: 10 spare gates, 34 nets rewired, no router
  violation, worst setup at SS +43.8 ps through the patch and worst hold at FF
  +9.5 ps by the flow's timer; ``make eq-eco-dmc_channel`` EQUIVALENT and
  ``make eq-eco-selftest`` NOT-EQUIVALENT;
* the top's floorplan check passing, with the tracker's item open (457 of 516);
* ``make eco-cahow_dmc``: 40 chains cut, 42 nets rerouted, no router
  violation; ``make west-entry-eco``: 0 of 176 west ports detoured;
* ``dmc_channel``: SIGNOFF PASS, 29 checks; ``dmc_channel_eco``: SIGNOFF PASS,
  30 checks (record among them), at 08:38.

Both ECO layouts' DEFs are byte for byte those of the development build. The
run then stopped on a report line of the recipe, ``tail -1`` of the two
partition logs, which takes one file only, so the own checks and the top's
runs did not start. Commit c78d8d5 corrects the line and lets every report line
fail without stopping the target.

``make signoff SIGNOFF_FLAGS=--release`` of commit c78d8d5, the release
commit, from a clean checkout with an empty ``build/`` and 8 layout threads,
ran from 08:44 to 11:51 (187 minutes) and gave every step exit status 0:

* both synthesized netlists EQUIVALENT; ``make fit-bench`` with exactly the
  listed misses (59 frozen, 27 with the fix);
* ``make eco-dmc_channel``: 10 spare gates, 34 nets rewired, no router
  violation, +43.8 ps through the patch by the flow's timer;
  ``make eq-eco-dmc_channel`` EQUIVALENT, ``make eq-eco-selftest``
  NOT-EQUIVALENT;
* the top's floorplan check passing with the tracker's item open (457 of 516);
  ``make eco-cahow_dmc``: 40 chains cut, 42 nets rerouted, no router
  violation; ``make west-entry-eco``: 0 of 176 west ports detoured;
* ``dmc_channel``: SIGNOFF PASS, 29 checks (setup +92.8 ps, hold +8.4 ps);
* ``dmc_channel_eco``: SIGNOFF PASS, 30 checks (setup +71.9 ps, hold +8.5 ps,
  frozen 16 of 16, 36 nets rerouted, record 18 of 18);
* ``make checks-eco`` on both ECO layouts: exit status 0 (flat setup +44 ps in
  func and mbist, +894 ps in shift and capture, hold +8 ps, 40 of 40 chains
  shifted, MBIST through the TAP passing with each planted fault flagged alone);
* ``cahow_dmc``: SIGNOFF PASS, 30 checks (setup +94.1 ps, hold +8.1 ps);
* ``cahow_dmc_eco``: SIGNOFF PASS, 31 checks (setup +94.1 ps, hold +7.5 ps,
  157.25 mW, frozen, goals, levels and record 19 of 19 among them).

Both ECO layouts' DEFs and the partition's three ECO views are byte for byte
those of the development build, so the handoff, view comparison and pictures
made there hold for the release.

Excerpts of the release run: runs/excerpts/steps_1.2_release.txt,
dmc_channel_signoff_1.2_release.txt, dmc_channel_eco_signoff_1.2_release.txt,
cahow_dmc_signoff_1.2_release.txt, cahow_dmc_eco_signoff_1.2_release.txt and
checks_1.2_release.txt.

.ci/run from a clean clone of commit 909edea with an empty HOME passed in 17
minutes (07:44 to 08:01, beside the first release run); commit c78d8d5 changes
only the sign-off target's recipe, which CI does not run.

Earlier builds of release 1.2
-----------------------------

The first release 1.2 (commit a924325) carried the top's ECO alone, with R1
listed open: its gate patch, of the window's first cycle only, had not been
proved. Its SIGNOFF PASS came from two runs on one clean build (``make
signoff`` of commit 870333e for ``dmc_channel`` and ``cahow_dmc``, then the ECO
configuration alone once its recorded power figure, taken by a record run with
no partition run in the build, had been renewed from 34.84 mW to 157.25 mW). A
clean ``make signoff`` of commit a924325 in one run was started and stopped
after the partition's SIGNOFF PASS (29 checks), once the complete gate patch
of the partition had been built and proved, so that release 1.2 carries both
ECOs.

What failed or went unchecked
-----------------------------

* The first forms of the partition's patch, which gated ``~slack[0]`` at each
  floor's OA211, missed setup at SS by 70.7 ps (one NAND2 driving all seven
  floors) and by 17.6 ps (``k`` and ``j`` sent apart); a second OA21 in group
  25 for the northern floors gave +33.4 ps. The committed form, at the floors'
  last gates, keeps +43.8 ps by the flow's timer and +71.9 ps by sign-off.
* Mutant 23 of the patched RTL survives in the partition's run: a bank's
  row-hit fit held true, which no port-level run refutes, since the bench
  reaches no row-hit read that fails the fit in that bank. The top's run on the
  patched RTL has mutant 8 surviving (one bit of a bank's activate-to-activate
  count held low). No better test is written in this release.
* The four-state reset check of ``make checks-eco`` reads rtl/ for its RTL runs
  (its routed runs read the ECO netlists); the fix touches no reset logic.
  The power check's bench reads the patched RTL.
* The unit bench runs on the RTL only; the layout carries its result through
  the equivalence proof of the ECO netlist, not through a gate-level run.
* The tracker's floorplan item (R5) fails at 457 of 516 on the placed top and
  stands in signoff/pending. 59 flops of ``g_ram[0]`` lie 12 to 23 um west of
  the spine in the middle channel, beside the control fence; the paths through
  all 512 valid flops keep at least +155.4 ps of setup at SS.
