Commit check of a refused timing
================================

A commit with ``t_rfc`` = 0 never ended. The commit check repaid the
refreshes of each refresh run on the staged timing, one ``t_rfc`` a round
while the run's cycles allowed, and applied its timing rules only in its last
state. At 0 the run's cycles never fell below zero, so ``commit_busy`` stayed
1 until a core reset, and at ``t_rfc`` = 1 the check ran about 200,000 cycles
before it refused. Commit 635d01d lets the registered timing rules stop the
repayment (``dmc_slot_table``), so a refused timing reads the table once and
ends with ``commit_error`` within 3,080 cycles (interface specification,
STATUS).

Test
----

``test=commit_status`` (bench run ``latency,commit_status``) now commits a
table with doubled refresh runs at ``t_rfc`` 72, then at ``t_rfc`` 0 and 1
with every other field kept. Each refused commit must end within 3,080 cycles
of the ``CONTROL`` write with ``commit_error`` = 1, and the schedule started
afterwards must space the ``REFab`` commands of a run by the committed 72.

============================ ============================================================ =================
RTL                          first failing line                                           result
============================ ============================================================ =================
5bee2a7 (without the mend)   ``commit at t_rfc 0: commit_busy still 1 in the status read   BENCH FAIL
                             from cycle 159259, 3120 cycles after the CONTROL write,
                             beyond the 3080 of a refused timing (STATUS 0x00000012)``
635d01d                      none; each refused commit busy for 1,680 to 1,824 cycles     BENCH PASS
============================ ============================================================ =================

The table is read from entry 0 to entry 290, so 291 x 6 + 2 = 1,748 cycles
are expected, inside the range that the status reads resolve. The run passed
in Poppy and in a Verilator build made by hand with the flags of
``tools/checks_timing.mk``. The part adds about 11,100 cycles (7%) to its
run. A planted change of the first ``t_rfc`` from 0 to 90, a timing that
passes, failed both checks (a commit that was not refused, and ``REFab``
pairs 90 apart against 72). Without the mend the run also met the bench's
250 us watchdog, since each recovery rewrites the table after a core reset.

Not covered: the slot monitor checks the place of a ``REFab`` only once owner
traffic has fixed the window phase, so without the new check a committed
``t_rfc`` of the wrong value showed in no run. The bench does not test
whether the slot table keeps its entries across a core reset, since
test=core_reset writes the table again after the reset. (This record first
said that the documents were silent on it; the specification's Resets table,
row core, says that the contents are kept and that a commit is needed before
``run``.)

Layout and sign-off
-------------------

The mend changes the top's cells, so the top was laid out again from
synthesis. The partition's RTL is unchanged and its synthesized netlist came
out identical, so its layout and views were reused.

The new top routed with setup +45.0 ps and hold +9.4 ps by the flow's own
timing (+37.3 ps and +10.1 ps on the layout of release 1.3), with no DRC
error. A whole ``make signoff SIGNOFF_FLAGS=--record`` on that build, with
the partition's whole run ahead of the top's, gave:

================================ ================== ==============
figure                           ``dmc_channel``    ``cahow_dmc``
================================ ================== ==============
verdict                          SIGNOFF PASS       SIGNOFF PASS
setup slack                      +43.1 ps           +85.0 ps
hold slack                       +8.8 ps            +8.7 ps
power (with partitions at top)   30.49 mW           157.45 mW
cell area                        4,699 um2          7,739 um2
mutants, all and control         96.7%, 85%         96.7%, 95%
mutant survivors                 15, 102, 104, 110  15, 98
================================ ================== ==============

The partition's figures are those of release 1.3, since its layout did not
change. Its survivors are the four argued ones: mutant 2 (``head_valid[9]``
stuck at 1), which survived release 1.3's run without an argument, is set
aside by the command's rule in this run and redrawn. The record check now
holds the top's whole-run power figure in place of the 35.5 mW of a partial
run. The run failed only on the top's floorplan check: the slot table's
registers now lie 266 of 286 in the south half of the spine, over the item's
90%, so its row in signoff/pending stood over nothing. The row is removed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
a8e7523, with an empty build folder, took 52 minutes at eight layout threads.
It rebuilt both levels to GDS, and the routed DEF, the picture and every own
check's figure equal those of the build above::

  SIGNOFF PASS dmc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cahow_dmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       21 of 21 items passed, 0 s

Every step of ``make signoff`` ended with 0: both equivalence proofs, the
unit bench of command selection (its 27 listed misses), the floorplan check
of the top, the west entries (0 of 176 detoured) and ``make checks``. The own
checks moved on the new top: skew 49 ps at SS and 38 ps at FF (41 and 27 on
the layout of release 1.3), SLVT 10.81% at the top and 4.69% in all (8.50%
and 3.98%), 42 lockup latches (45) and scan wires 4.87% of the top's (4.81%).
``make sram-paths`` on the same layout gives setup at SS of +90.7 ps or
more, hold at FF of +41.8 ps or more, and +131.5 ps or more against the
scaled 75 ps hold at SS (+123.5 ps before). Excerpts are in
``runs/excerpts/cahow_dmc_signoff_1.3_release.txt`` and
``runs/excerpts/dmc_channel_signoff_1.3_release.txt``; those of the release
run of commit 87bd6a4 are kept as ``*_1.3_87bd6a4.txt``.

``make handoff`` on the build of the ``--record`` run, whose layout equals
the release run's, wrote the views and passed its checks: the abstract's pins
against the routed layout, the timing models at the three corners and the
constraints of the four modes at each corner. Not run for this layout: the
Murphi models and the bad inputs of ``tests/cases/tb/``.
