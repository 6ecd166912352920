Release 1.1 build
=================

Release 1.1 carries the fixes of the review of release 1.0 (G1 to G4 in
doc/design_review.rst): SRAM derates from the kit's corner scaling, the west
pin plan over three channels, spare cell groups at both levels and the
equivalence proofs of both levels in ``make signoff``. It keeps the targets and
locked limits of release 1.0. Its sign-off power is priced at the MBIST load,
which the power comparison of ``make checks`` finds the heavier (112.3 mW
against 111.4 mW for the commanding workload, each SRAM at 2.5 mW). From
release 1.0 to 1.1 the workload's cells fell by 1.0 mW and the two loads
swapped. The cause of the fall was not traced.

Release builds (commits 3262927 and d8615d7, tag v1.1 on d8615d7)
------------------------------------------------------------------

Two commits followed the first build (below). The power comparison of
``make checks`` had found MBIST the heavier load (112.3 against 111.4 mW), so
commit 6baee26 makes sign-off price it at both levels: ``[power]`` names
``test=mbist`` in the ``mbist`` mode, over the window of its first clean run,
which the bench prints as ``mbist_from_ns`` and ``mbist_to_ns`` (8980 to
12229 ns). ``make signoff SIGNOFF_FLAGS=--record`` on that commit (empty
``build/``, 8 layout threads) then passed every step: both proofs EQUIVALENT,
SIGNOFF PASS at both levels (28 and 29 checks, the record check writing the
figures), and ``make checks``. Commit 3262927 holds the figures that it wrote
to runs/signoff.csv.

``make signoff SIGNOFF_FLAGS=--release`` then ran from a clean checkout of
commit 3262927 with an empty ``build/`` and 8 layout threads, in 1 h 31 min
(19:57 to 21:28), of which the top's sign-off run was 68 min:

* both equivalence proofs EQUIVALENT;
* ``dmc_channel``: SIGNOFF PASS, 29 checks;
* ``cahow_dmc``: SIGNOFF PASS, 30 checks;
* ``make checks``: exit status 0, every check passing;
* nothing pending at either level.

Excerpts: runs/excerpts/dmc_channel_signoff_1.1_release.txt,
runs/excerpts/cahow_dmc_signoff_1.1_release.txt and
runs/excerpts/checks_1.1_release.txt, taken from the repeated run on commit
d8615d7 (below), whose figures are the same. The routed DEF of each level
equals that of the record build, and the routed pictures and flow figures equal
those of the first build of commit 6b3b8f4; the pictures are those committed
from the first build
(doc/images/dmc_channel_routed_1.1.png and doc/images/cahow_dmc_routed_1.1.png;
the release build's pictures are byte for byte the same).

``make handoff`` on that build took 7 minutes and passed every check: the
LEF's 2,210 signal pins match the routed layout, the 12 SDC files read cleanly,
and the Liberty models give the routed block's port timing within 4.9 ps at SS,
5.1 ps at TT and 4.2 ps at FF, against a tolerance of 10 ps. Its README.txt,
though, said that the design is not signed off, a fixed sentence of
``flow/handoff/readme.tcl``. Commit d8615d7 changes only that generator, which
now names the commit that the views come from and defers to the repository's
README, and the release run was repeated on it:

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
d8615d7 with an empty ``build/`` and 8 layout threads took 1 h 26 min (21:41 to
23:07), of which the top's sign-off run was 64 min. It gave the same results:
both proofs EQUIVALENT, SIGNOFF PASS at both levels (29 and 30 checks), every
check of ``make checks`` passing, nothing pending, and the same figures; the
routed DEF of each level equals that of the build of commit 3262927. v1.1 tags
commit d8615d7. ``make handoff`` on that build took 8 minutes and passed every
check with the figures above, and its README.txt names commit d8615d7
(runs/excerpts/handoff_1.1_release.txt).

``make signoff`` proves both levels' synthesized netlists equal to the RTL
ahead of the layout (runs/2026-12-22-equivalence.rst). In the release 1.1
build both proofs gave EQUIVALENT, each in under a minute, and the final gate
of ``make signoff`` fails on a missing or failing verdict.

Release 1.0 (clean build of commit 06ee62d, runs/2026-12-22-release.rst)
against release 1.1 (this build), for every target figure:

=================================== ======================== ========================
figure                              release 1.0              release 1.1
=================================== ======================== ========================
sign-off checks passed              29 and 30                29 and 30
setup at SS, partition              +53.7 ps                 +92.8 ps
setup at SS, top                    +45.1 ps                 +94.1 ps
hold at FF, partition               +8.2 ps                  +8.4 ps
hold at FF, top                     +9.0 ps                  +8.1 ps
flat setup, func and mbist          +4.9 ps                  +74 ps
flat setup, shift and capture       +906 ps                  +894 ps
flat hold, every mode               +10 ps                   +9 ps
core skew, SS and FF                36 and 29 ps             45 and 27 ps
partition utilisation               53.79%                   53.67% (function; spares
                                                             add 0.44 points)
channels                            12.0 um                  11.95 um (middle channel,
                                                             from the routed DEF)
SLVT share: partition, top, all     2.52%, 7.95%, 4.06%      1.96%, 8.11%, 3.71%
chains, balance                     40, 0.36%                40, 0.36%
lockup latches                      43                       45
scan wires: top, partition          5.71%, 2.71%             5.20%, 2.84%
shift, netlist MBIST, reset X       pass                     pass
static IR drop, partition           0.377%                   0.377%
static IR drop, top                 1.20% VDD, 1.275% VSS    1.22% VDD, 1.29% VSS
sign-off power, top                 155.3 mW (workload)      157.3 mW (MBIST)
sign-off power, partition           30.2 mW (workload)       30.6 mW (MBIST)
comparison: workload, MBIST         112.4, 112.3 mW          111.4, 112.3 mW
worst slew at SS, top               0.230 ns of 0.32 ns      0.104 ns of 0.32 ns
cell area, partition                4,632.9 um2              4,666.4 um2 (46.2 spare)
cell area, top                      7,168.4 um2              7,216.6 um2 (71.4 spare)
synthesized cells, partition, top   29,126, 28,609           29,010, 28,543
mutants, partition                  28 of 30, 16 of 20       28 of 30, 17 of 20
mutants, top                        28 of 30, 16 of 20       30 of 30, 18 of 20
lines and branches, partition       100%, 99.0%              100%, 99.0%
lines and branches, top             99.0%, 98.2%             99.0%, 98.2%
idle latency, throughput            6 cycles, 1000           6 cycles, 1000
outline, top and partition          66,164 and 10,887 um2    66,164 and 10,887 um2
ECO stage: nets mended              11                       0
=================================== ======================== ========================

Worst paths of the release 1.1 build, from sign-off's slack check (all in
func): setup in the partition +92.8 ps at SS, from
``u_heads.g_head[3].desc[0][7]`` to
``u_scheduler.u_reclaim_stage.eligible_best_effort[9]``; hold in the partition
+8.4 ps at FF, from the port ``dfi_phyupd_req`` to
``u_scheduler.u_dfi_control.phyupd_req``; setup at the top +94.1 ps at SS,
from ``u_ingress.in_data[460]`` to ``u_ingress.link_address_event[5]``; hold at
the top +8.1 ps at FF, from the port ``rdbus_in_data[326]`` to
``u_read_stage0.out_data[326]``. The flat worst path in func and mbist runs
from ``trst_n`` to the TAP's instruction register (+74 ps); release 1.0's ran
from a completion register of ``u_ch3`` to ``scan_out[32]`` over a detoured
wire (+4.9 ps).

What the run does not cover: drc reads a sample of windows (36 of 130 in the
partition, 135 of 672 at the top), the SRAM models are typical only, so paths
and power through them are estimates, and the mutant survivors named in the
excerpts (partition 1, 15, 102, 103 and 110; top 101 and 104) have no killing
test.

West scan inputs
----------------

On the release 1.1 layout 18 of the 176 west ports' wires leave their box by
16 to 29 um (``make west-entry WEST_ENTRY_STAGE=6_final``). They are scan
inputs of ``u_ch0``, ``u_ch2`` and ``u_ch3``. The cause was traced on the
routed database. Each of them still drives a chain of buffers from the flow's
timing repair ahead of scan stitching, toward the partition's scan input that
the port fed before stitching took that input from the chain's top segment.
The chain's last buffer drives nothing (45 such buffers at the top, none in
the partition), and the wire to it is the detour. The logic is unaffected, but
the dead buffers cost area, wire and load on the scan inputs. Stitching should
remove them, which is a layout change for the next revision. The ECO stage
mends no west net, and the middle entry's congestion markers at global route
are 6 (223 at release 1.0).

First build (commit 6b3b8f4)
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
6b3b8f4 with an empty ``build/`` and 8 layout threads, in 97 minutes. It
proved both levels' synthesized netlists equal to the RTL, built both levels
to GDS, ran the sign-off command with its release bars on each and ran
``make checks``. Excerpts are in runs/excerpts/dmc_channel_signoff_1.1.txt and
runs/excerpts/cahow_dmc_signoff_1.1.txt; the routed pictures are
doc/images/dmc_channel_routed_1.1.png and doc/images/cahow_dmc_routed_1.1.png.
A first run of the same layout with ``--release --record`` stopped at the
sign-off command's configuration check, which refuses the two together; its
layout DEF and netlists equal this build's.

Neither level is signed off. The partition fails the record check alone: its
setup slack lies 39 ps from the recorded figure, beyond 2% of the period. The
top fails the record check (setup slack, excepted endpoints) and, with it,
the levels check, since the partition's report says FAIL. Every other check
passes at both levels.

============================== ================== ================== ================== ==================
figure                         partition 1.0      partition 1.1      top 1.0            top 1.1
============================== ================== ================== ================== ==================
checks passed                  29                 28, record fails   30                 28, levels and
                                                                                        record fail
setup, worst mode at SS        +53.7 ps           +92.8 ps           +45.1 ps           +94.1 ps
hold, worst mode at FF         +8.2 ps            +8.4 ps            +9.0 ps            +8.1 ps
power, ``test=workload``       30.2 mW            30.2 mW            155.3 mW           154.9 mW
cell area                      4,632.9 um2        4,666.4 um2        7,168.4 um2        7,216.6 um2
wire length                    253,197 um         250,250 um         568,980 um         579,130 um
synthesized cells              29,126             29,010             28,609             28,543
excepted endpoints             0                  0                  984                1,000
============================== ================== ================== ================== ==================

The cell areas of release 1.1 include the spare cells (46.2 um2 in the
partition, 71.4 um2 at the top). ``make checks`` on the same layouts:

================================ ====================== ======================
figure                           release 1.0            release 1.1
================================ ====================== ======================
flat setup, func and mbist, SS   +4.9 ps (to            +74 ps (``trst_n`` to
                                 ``scan_out[32]``, a    the TAP's instruction
                                 detoured wire)         register)
flat setup, shift and capture    +906 ps                +894 ps
flat hold, every mode, FF        +10 ps                 +9 ps
core skew, SS and FF             36 ps, 29 ps           45 ps, 27 ps
partition utilisation            53.79%                 53.67% (function; the
                                                        spares add 0.44 points)
SLVT share: partition, top, all  2.52%, 7.95%, 4.06%    1.96%, 8.11%, 3.71%
scan wires of the top            5.71%                  5.20%
lockup latches                   43                     45
workload and mbist, 2.5 mW SRAMs 112.4 and 112.3 mW     111.4 and 112.3 mW
power comparison                 passes                 fails: mbist is heavier
ECO stage: nets mended           11                     0
================================ ====================== ======================

The 40 chains shift and the 19 planted-fault MBIST runs each fail their own
flag on both builds, and the four-state reset check passes (26 keys).

After the run, ``signoff run signoff/dmc_channel.toml --only slack --record``
on this build renewed the partition's slack rows of runs/signoff.csv. The top's
rows (slack and exceptions) were not renewed, and the release run was not
repeated.
