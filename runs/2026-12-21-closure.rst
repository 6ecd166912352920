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
