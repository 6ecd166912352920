Closure of the review findings
==============================

The findings of the second reading of the design (doc/design_review.rst, F1 to
F6) changed the top's supply mesh, the shift constraints at both levels, the
TAP's ports, the partition's fit test and the top's commit check and
completion queues. Each layout below was built from committed files at 8
threads. Sign-off figures come from ``signoff run --only`` runs unless a whole
run is named.

Shift constraints
-----------------

With ``scan_en`` timed as a tester input in shift mode, the partition's routed
layout of the first full pass passed slack in all 72 items (``--only
slack,electrical,constrained``), with +9.3 ps of hold in shift at FF, the same
worst path as before (``req_data[44]`` into the intake register).

Top with the new mesh and ``tdo_en``
------------------------------------

The first top with the bump array, the denser mesh and ``tdo_en`` (commit
6b55503, partition of the first full pass) routed with +33.2 ps of setup and no
router violation. Sign-off passed slack (90 items, +54.3 ps of setup, +8.8 ps of
hold), electrical and structure, and stopped ir on a VDD feed point that lay on
no wire (see runs/2026-12-21-bump-array.rst).

RTL of the F4 fixes
-------------------

Both levels were rebuilt from commit 300fc15. The partition, whose fit test
now counts the decision's cycles once, routed at 53.8% with +35.7 ps of setup
and +8.0 ps of hold in the flow, against +78 ps of setup before. Its sign-off
slack passed in all 72 items with +53.7 ps of setup and +8.2 ps of hold, and
electrical, clocks and ir (0.377% and below) passed too. The top routed with
+38.9 ps of setup.

The hand-off check of the top's Liberty model then failed on five
``cliN_link_ready`` outputs, up to 492 ps pessimistic at SS. Synthesis had left
each group of four link-ready outputs as ports of one net, so one driver's
delay hung on four port loads, which no Liberty arc can express. The pre-CTS
port step now gives each such output a net and a buffer of its own. Its first
version kept the wrong port on the shared net, and the netlist written from the
layout drove ``cli0_link_ready`` and ``cli5_link_ready`` twice, which sign-off's
structure check failed (top of commit fb371bb). On that top sign-off passed
equiv, crossings (18 items), lvs, ir (1.04% on VDD and 0.77% on VSS, against
1.7%) and drc (135 of 672 windows, no violation outside the deck's stock
classes).

First clean build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
893dd89 routed both levels. The partition's whole run passed 26 checks and
failed mutants, catching 25 of 30 (83.3% against 85%). The new fit test, SEC-DED
refill decode, reclaim ordering and refresh blocking left five survivors that
no test reached. The top routed with -16.2 ps of setup in the flow, on the path
from ``scan_in[20]`` on the west edge to the first flop of its top segment in
the tracker, and sign-off's slack check failed it by 3.1 ps in func and mbist
at SS (hold +9.9 ps). Sign-off times the scan input against the core clock in
every mode, and the repair after the clock tree had left the path at its limit
before routing added 20 ps. Setup repair at the top now aims 30 ps past the
constraints.

Slew on the spine's west wires
------------------------------

Setup repair with a 30 ps margin alone took the top's flow slack to -29.4 ps,
on the path from ``u_ch1``'s ``scan_out[9]`` across the die to ``scan_out[19]``
on the west edge, with a 47 fF wire after its port buffer. Slew and load margins
of 30% and 20% in the repair after global routing brought the flow to +0.7 ps
(commit 81f8bbf). On that top sign-off passed slack (90 items, +41.1 ps
of setup, +9.0 ps of hold) and failed electrical on 8 pins over the 0.32 ns slew
limit at SS (6 at TT, 4 at FF), worst ``rebuffer7012/A`` at 0.468 ns and
``scan_out_buffer_18/A`` at 0.457 ns.

All eight lie on two-pin nets from the spine to the west-edge ports through
the 12 um middle channel. The global route takes them straight through the
channel, but the detailed router finds no horizontal track where the channel
meets the spine (x 83 to 97 um, y 133 to 155 um). It runs them up M7 over
``u_ch1`` to y = 265 um, or down to the south strip, and back, about 290 um of
wire in all (net15126, whose pins are 65 um apart, is one). The flow's last
repair runs before its final incremental global route, so it never saw these
wires, and a 24x driver alone still left 376 ps.

The top's layout now ends with a scripted ECO stage (``flow/eco.tcl``, run by
make between detailed routing with fill and the final step). It extracts the
routed wires, takes every net with a pin over 80% of the slew limit, puts a
BUFx8 at the routed point farthest from the net's pins outside the blocks
(the far end of the detour), legalises only the new cells, destroys the wires
of the nets on them and routes them again incrementally. A first version that
ran repair_design on those nets put its buffers at the channel mouth and pushed
25 neighbouring nets into detours, leaving 8 pins over and -20.9 ps of setup in
the flow.

======================= ===================== =====================
sign-off figure         before the ECO stage  with the ECO stage
======================= ===================== =====================
slew misses SS, TT, FF  8, 6, 4               0, 0, 0
worst slew at SS        0.468 ns              0.230 ns
setup, func SS          +41.1 ps              +45.1 ps
hold, worst (FF)        +9.0 ps               +9.0 ps
router                  n/a                   0 rules, shorts, opens
cells added             n/a                   11 BUFx8
======================= ===================== =====================

The "with" column comes from ``signoff run --only electrical,slack,routing`` on
a top rebuilt with the ECO stage from the same placement, and the "before"
column from ``--only slack,electrical`` on the same top without it. The
detours stay, split by one buffer each; their cause is the channel mouth's
horizontal capacity, which belongs to the floorplan and the pin plan.

Second clean build
------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 41ed627
(before the ECO stage) took 1 h 45 min on this machine, with other work beside
it. Excerpts: runs/excerpts/dmc_channel_signoff_clean.txt and
runs/excerpts/cahow_dmc_signoff_clean.txt.

- ``dmc_channel``: SIGNOFF PASS, 27 checks. Setup +53.7 ps, hold +8.2 ps,
  power 30.2 mW, IR 0.377%, mutants 28 of 30 and 16 of 20, coverage 100% of
  lines and 99.0% of branches.
- ``cahow_dmc``: SIGNOFF FAIL, 27 checks passed and electrical failed on the 8
  slew pins above. Setup +41.1 ps, hold +9.0 ps, power 155.3 mW, IR 1.20% on
  VDD and 1.27% on VSS, drc clean on 135 of 672 windows, mutants 28 of 30 and
  16 of 20, coverage 99.0% and 98.2%.
- ``make checks``: passes (chains 0.36% apart with 43 lockup latches, scan
  wires 5.71%, 40 chains shift, 26 netlist MBIST and reset keys, flat timing
  +1 ps of setup and +10 ps of hold, skew 36 ps, utilisation 53.79%, SLVT
  4.06%, workload 112.4 mW against MBIST 112.3 mW).

The ECO stage was written after this run and was run only on a top rebuilt
from the same placement (the table above). A whole run on a build that
includes it has not been made.

Hand-off views
--------------

``make handoff`` on the clean build of commit 41ed627 built every view in 6
minutes and passed its checks: the LEF's 2,210 signal pins match the routed
database, the 12 SDC files (four modes at three corners) read cleanly on the
layout, and the Liberty models give the routed block's port timing within
3.7 ps at SS, 3.4 ps at TT and 3.3 ps at FF, against a tolerance of 10 ps. On
the earlier top, before the shared link-ready nets were split, the same check
had failed on five ``cliN_link_ready`` outputs by up to 492 ps.
