Release 1.3 build
=================

Release 1.3 mends fourteen faults that were found by driving the block at its
ports against the requirements, the interface specification, the
specification and the LPDDR5 command truth table, and the trst_n crossing
waiver, which passed more than its reason covered. The mends change cells, so
release 1.3 is a new layout of both levels and not an ECO. The partition's fit
fix (eco/dmc_channel_fit.patch) and the better tests of the ECO
configurations (eco/dmc_bench.patch) are now part of rtl/ and tb/. The ECO
scripts, patches and configurations of release 1.2 stay in eco/, outside make
and CI, and run at commit 38e3ad9.

Faults and tests
----------------

Each mend has a test in the top-level testbench. The column "with the mend
taken out" gives the first failing line of that test when the RTL part of the
mend's commits is reverted on the release 1.3 tree (items 5, 9 and 11 needed
the commits after them reverted too, as named). Every one of the 12 runs
passes on the release 1.3 RTL. On the RTL of release 1.2 every run fails,
because the DRAM model now decodes by the LPDDR5 truth table and item 1 shows
in every recovery.

==== ============================================ ===================== ==========================================================
item fault                                        test (run)            with the mend taken out
==== ============================================ ===================== ==========================================================
1    PRE, PREab and REFab not LPDDR5 commands      every run (DRAM       ``channel 0: PRE to closed bank 0 at cycle 349``
                                                   model)
2    owner's request passed over while a backfill  selection             ``client 1's write hit sampled at window cycle 13 of slot
     target is held                                (reclaim,selection)   8 was served at cycle 197 from that window start``
3    best-effort stamps more than half the range   selection             ``client 3 tag 0xe2 ... sent at cycle 49243 never
     apart never served                                                  completed``
4    uncorrectable channel bits lose a request     link_errors           ``client 6: no req_error at cycle 17479 for the
     and a credit                                  (ecc,link_errors)     uncorrectable request tag 0x20 on channel 2``
5    four corrected requests per channel at most   link_errors           ``client 5's corrected read ... was not served by cycle
                                                                         20547, its bound ... is cycle 20531`` (6 reverted too)
6    one grant in four cycles below eight tracker  grant_rate            ``client 5's read ... with 7 tracker credits reached DFI
     credits                                       (tracker,grant_rate)  after 9 cycles (goal 8)``
7    low power entered with rows open              run_control,          ``dfi_lp_ctrl_req rose at cycle 27132 with bank 0 open``
                                                   refresh
8    no forced refresh inside a long refresh run   timing_limits         ``more than 8 refreshes postponed at cycle 38891``
                                                   (refresh,...)
9    first REFab of a run waits for t_rc           timing_limits         ``controller update at cycle 18204, 22 cycles into the
                                                                         refresh run`` (7 and 8 reverted too)
10   t_rc of 127 wraps                             timing_limits         ``ACT bank 4 tRC gap 72 cycles at cycle 56586, minimum
                                                                         127``
11   column one cycle past its fit at the least    selection             ``least timing, window 14, one cycle short: commit
     timing                                                              accepted``, then owners served in others' slots
12   run cleared and set again cuts the window     run_control           ``STATUS read 0x00000014 ... running 0 before the window
                                                   (core_reset,...)      ends``
13   no commit result for a cycle after busy       commit_status         ``commit 28 of 48: first STATUS read with commit_busy 0
                                                   (latency,...)         ... gave 0x00000010``
14   refused APB read returns old data             APB master, every     ``read of 0x000 refused with pslverr returned
                                                   run                   0x000004d2, expected 0``
TAP  TAP registers released by trst_n directly     mbist                 ``tms 0 at the first two edges after the TAP reset was
                                                                         followed``
==== ============================================ ===================== ==========================================================

Item 4 changes the link protocol: an uncorrectable request takes no ingress
entry, returns no credit and gets no completion, and the new output
``cliN_req_error`` is high in the cycle after edge n + 1 for such a request
sampled at edge n, so that the client puts back the credit of the channel it
sent to. Item 11 counts the two-cycle floors of the pipeline inside one access,
P = max(t_rp, 2) and D = max(t_rcd, 2), in the need and the commit check, so
the least window at the least timing is 15 and not 13. The refresh run's first
``REFab`` is at S + 3 + P. Issue 25 releases every TAP register through the
trst_n synchroniser on tck, and the crossing configuration lists the TAP's
registers and the MBIST done synchroniser by name in place of a waiver of
every crossing from trst_n.

The six new tests run inside six existing runs (a run names several tests,
each from its own power-on), since the sign-off command's design check takes
at most 12 runs. The first sign-off run of the partition found 18.

The 15 bad inputs of tests/cases/tb/ were run again on the new tree. Each
fails its run; three were planted again on the changed RTL with the same
change to the same signal.

Mutant survivors
----------------

A sign-off bench run of the top on the new tree left six survivors at the top
(5, 15, 27, 98, 103, 104) and the partition's run five (15, 22, 102, 104,
110), all above the bars. Top 104 (``drop_turn`` of client 0 stuck at 0) had
been caught in release 1.2 by the drop-turn check in test=credits, but
uncorrectable requests no longer give drop completions, and in the
simulator that sign-off uses the run sent only two drops ahead of a waiting
head. test=credits now holds every client port to one phase of the completion
turn and ends with client 0's reads on channels 0 and 2 and drops on channel
1. Top 27 (the TAP reset synchroniser's second stage not reset) showed only
with unknown start values, and test=mbist now resets the TAP in Shift-DR,
where ``tdo_en`` must fall with trst_n. Top 5 and 103 and partition 22 have
tests (tRC 127 pairs on banks 4 and 5 of every channel, and the age order of
three best-effort heads in test=selection), and top 15 and 98 have written
arguments. Each new test has its fault planted in tests/cases/tb/, where the
answers are listed.

Layout
------

The first build of the mended RTL (commit f20e2a0) routed with setup +32.5 ps
in the partition and +3.7 ps at the top by the flow's own timing, but the
partition's utilisation check gave 54.51% against the 54% that its outline is
set for. The mends had added 96 um2 to the partition's synthesized netlist
(4,844 to 4,940 um2 by the estimate). Of the layout's cell area 120.6 um2 are
hold buffers, 670 of the 1,473 chains ending on scan inputs. Four single
changes were tried on the partition, each a whole layout:

=================================== ============ =============
change                              utilisation  setup (flow)
=================================== ============ =============
none (commit f20e2a0)               54.51%       +32.5 ps
hold repair 6 ps past, not 10       54.29%       +47.4 ps
synthesis at effort high            54.33%       +41.2 ps
synthesis goal area                 54.52%       +39.6 ps
effort max and hold repair 6 ps     53.98%       +28.6 ps
=================================== ============ =============

The first four rows ran at four layout threads, the last at eight, as the
release does. Commits 424be72 and db446e1 take the last row. Flat timing
reads the partition's hold 4 to 6 ps worse than alone, and the flat hold check
gives +9 ps on this layout.

The top's stitching now removes the repair buffers that it leaves on the scan
inputs' old nets (80 in this build), which release 1.2 cut and tied off by a
metal ECO on the routed layout. The top's floorplan check then found the slot
table's registers 255 of 286 in the south half of the spine, below its 90%.
The other 31 are the commit check's window sums, which lie in the middle
channel next to the timing registers that feed them. A fence of the slot table
over the south half of the spine overflowed global routing by about 74,000
tracks, and a fence of those 31 registers alone below the control fence by
2,605, so the item stands in signoff/pending. The tracker's record valid flops,
open since release 1.1, now pass (492 of 516).

The first sign-off runs on the new layout also found the partition's bench
with 18 runs where the design check takes 12, 50 unlisted crossings from
trst_n into the TAP's registers and the MBIST done synchroniser, and the power
comparison of ``make checks`` with the workload the heavier load (114.4 mW
against 113.3 mW on that build). The runs now hold 12 entries, the crossing
configuration lists those registers with their reason, and sign-off prices
test=workload over the window in which the bench counts accepts.
