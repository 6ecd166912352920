Release build
=============

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
06ee62d with an empty ``build/`` and 8 layout threads. It built both levels to
GDS, the top with its ECO stage, ran the sign-off command with its release bars
on each level and ran ``make checks``. It took 1 h 35 min, of which the top's
sign-off run was 70 min. Excerpts are in
runs/excerpts/dmc_channel_signoff_release.txt and
runs/excerpts/cahow_dmc_signoff_release.txt.

Both levels give SIGNOFF PASS, with nothing on the pending lists. The lock
check compared the project with the locked limits at both levels.

============================== ================== ==================
sign-off figure                ``dmc_channel``    ``cahow_dmc``
============================== ================== ==================
checks passed                  29                 30
setup, worst mode at SS        +53.7 ps           +45.1 ps
hold, worst mode at FF         +8.2 ps            +9.0 ps
worst slew at SS               within the limit   0.230 ns of 0.32 ns
static IR drop                 0.377%             1.20% VDD, 1.275% VSS
power, ``test=workload``       30.2 mW            155.3 mW
cell area                      4,632.9 um2        7,168.4 um2
mutants caught                 28 of 30, 16 of 20 28 of 30, 16 of 20
lines and branches covered     100%, 99.0%        99.0%, 98.2%
drc windows                    36 of 130          135 of 672
============================== ================== ==================

The top's figures differ from those of the clean build of commit 41ed627 only
where the ECO stage acts. Its 11 buffers took the 8 slew misses to none, setup
from +41.1 to +45.1 ps and the cell area by 1.9 um2, and left hold, power and IR
as they were. The partition's layout and figures equal those of that build.
runs/signoff.csv holds the figures recorded at commit 41ed627, and the record
check found every figure of this run within 2% of them.

``make checks`` passed on the same layouts. The 40 chains hold 554 to 556
cells (0.36% apart) with 43 lockup latches, scan wires are 5.71% of the top's
wirelength, all 40 chains shift on the routed netlists, and the 19 planted-fault
MBIST runs each fail exactly their own flag. Flat timing across the hierarchy
gives +4.9 ps of setup in func and mbist at SS, on the path from a completion
register of ``u_ch3`` across the die to ``scan_out[32]`` on the west edge, and
+10 ps of hold at FF in every mode. Core skew is 36 ps at SS and 29 ps at FF.

``make handoff`` on this build took 7 minutes and passed its checks. The LEF's
2,210 signal pins match the routed database, the 12 SDC files read cleanly,
and the Liberty models give the routed block's port timing within 3.7 ps at SS,
3.4 ps at TT and 3.3 ps at FF, against a tolerance of 10 ps.

What the run does not cover: drc reads a sample of windows (above), the SRAM
models are typical only, so paths and power through them are estimates, and
the partition mutant survivors 4 and 15 and the top's survivors 2 and 4 have
no killing test.

Release contents
----------------

Release 1.0 is commit 06ee62d (tag v1.0). It closes every limit of the
specification at both levels, the review findings F1 to F6
(doc/design_review.rst) and the hand-off views with the integration notes.
Release 1.1 keeps its targets and locked limits and changes the items of the
review of release 1.0 (runs/2026-12-22-release-1.1.rst). The commits that
followed 06ee62d up to commit f15105b leave the RTL, constraints and flow as
they are, so their layout is the release build's
(runs/2026-12-22-after-release.rst).

RTL freeze was declared at commit d2dc1f0, with a die outline of 239.544 x
276.21 um (66,164 um2), four partitions of 90.612 x 120.15 um routed at 54% and
a spine 54 um wide. The RTL changed after it only for the findings of the
second reading of the design, each with its failing test: F3 (``tdo_en``,
commit 185f1e2) and F4 (the fit test, window rule, commit check and completion
queues, commit 0b689d4).

Rebuild from the tag
--------------------

``make all PNR_THREADS=8`` from a clean checkout of v1.0 with an empty
``build/`` built both levels to GDS in 12 minutes on the tools installed at
release 1.1. The flow's routed reports gave release 1.0's figures: partition
setup +35.7 ps and hold +8.0 ps, top +4.8 ps and +9.6 ps, as in the run table
of runs/README.rst. The sign-off command was not run again on that build.
