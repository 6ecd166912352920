Mutant survivors of the patched RTL
===================================

The whole run of release 1.2 (commit c78d8d5) left mutant survivors in both ECO
configurations, which take the patched RTL. The bars were met (27 of 30 and 17
of 20 in the partition, 29 of 30 and 18 of 20 at the top), but each survivor
needs a better test or a reason why none can see it. The testbench changes go
into eco/dmc_bench.patch, which make applies to a copy of tb/ for the ECO
configurations, so that release 1.1's configurations keep their own bench.
Since commit fe9bdf0, CI runs the bench, coverage and mutant checks of the two
ECO configurations.

Survivors and their tests
-------------------------

========= ============================================= ================================================
survivor  change                                        answer
========= ============================================= ================================================
top 8     bit 1 of ``t_rc + 1`` stuck at 0, channel 1   test=reclaim repeats its tRC pair (tRC 30 above
          bank 1 (the ``ACT`` to ``ACT`` count)         tRAS 10 + tRP 5) on bank 1 of channel 1
top 104   ``refresh_done`` stuck at 1, channel 1        test=refresh leaves low power inside the tRFC
                                                        of the ``REFab`` that interrupted it
top 101   ``drop_turn`` of client 0 stuck at 0          every run checks the turn between completions
                                                        and drops (caught in test=credits)
part. 1   first head entry of client 3 taken as valid   argued: the entry is valid whenever the third
          in the third entry's in-order test            is, and the term is now tested the other way
part. 23  ``hit_fit_read`` of bank 13 stuck at 1        argued: the rank's share of the fit implies the
                                                        bank's while one access is in progress
========= ============================================= ================================================

The bench missed the first three for these reasons:

* tRC only decides an ``ACT`` where it exceeds tRAS + tRP. At the reset and
  short timings it never does, and the one phase that programs a longer tRC
  used channel 0 alone.
* The command that restarts WCK after low power must keep the tRFC of the
  ``REFab`` before it. Only a refresh that falls due in low power, followed by
  an exit at once, brings that command inside tRFC, and no run left low power
  so soon.
* The bench held drops only to the interface's weaker rule (a waiting drop's
  port sends another completion of its client). The specification's rule
  (Completions: after one cycle of waiting, a drop goes in a cycle in which the
  turn's channel holds no head of its client) was not checked. Its check
  rebuilds each client's waiting heads from the DFI column commands and the
  completions, and on the design 13 drops pass a waiting head and 911 later
  cycles of waiting are checked.

Each fault is planted as a patch in tests/cases/tb/ (the first three on the one
instance that the mutant changes) with the line that the run prints on it::

  error: channel 1: ACT bank 1 tRC gap 28 cycles at cycle 58344, minimum 30
  error: channel 1: REFab to the next command tRFC gap 22 cycles at cycle 32935, minimum 88
  error: client 0 tag 0xac: drop waited at cycle 36195 behind channel 3's completion, one cycle after channel 1's, with no head of its client on the turn's channel
  error: best effort behind its own address: client 3's best-effort read was served at cycle 29385 in slot 3, ahead of its older read to that address at cycle 29465

The last line comes from the new same-address case of test=reclaim with the
in-order term removed for client 3's third entry. No run failed with that term
removed before the case was added. The plants and the mutants were run on
Verilator builds of the mutated and patched netlists outside the sign-off
command, and every run passed without them on the patched and the frozen RTL.
After the two bench changes were merged, each plant was built again with the
merged bench on the patched RTL and its run failed with the line above: seven
errors for the drop turn, one each for tRC and tRFC, and two for the same
address (the reference model's ``client 3 tag 0x09 passed the older tag 0x07 to
the same address`` as well). The lines give the merged bench's cycles.
The arguments for survivors 1 and 23 are in tests/cases/tb/README.rst beside
those for survivors 15, 102, 103 and 110. They rest on the RTL and are not
proofs.

Results
-------

=================================== ====================== ======================
mutants caught, all and control     ``dmc_channel_eco``    ``cahow_dmc_eco``
=================================== ====================== ======================
release 1.2 whole run (c78d8d5)     27 of 30, 17 of 20     29 of 30, 18 of 20
CI of fe9bdf0                       27 of 30, 17 of 20     30 of 30, 20 of 20
whole run of fe9bdf0                27 of 30, 17 of 20     30 of 30, 20 of 20
=================================== ====================== ======================

Coverage is unchanged (partition 100% of lines and 99.0% of branches, top
99.0% and 98.2%). The twelve runs took 34.7 s (partition) and 35.0 s (top) of
simulation in CI, against 43.2 s at the top in the release run. Test=reclaim
runs 620 ns longer and test=refresh 150 ns.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
fe9bdf0, with an empty ``build/`` and 8 layout threads, ran from 14:17 to 17:08
with every step passing. It gave SIGNOFF PASS for ``dmc_channel`` (29 checks),
``dmc_channel_eco`` (30), ``cahow_dmc`` (30) and ``cahow_dmc_eco`` (31), and
``make checks`` passed on the ECO layouts. The routed DEFs of all four layouts
are byte for byte those of the release 1.2 run, and the timing and power
figures equal it (partition ECO setup +71.9 ps, top ECO hold +7.5 ps, 157.25
mW). The survivors of the ECO configurations are those of CI above, and the
base configurations, with release 1.1's bench, keep top survivors 101 and 104.
The base partition caught 29 of 30 here, where sign-off set mutant 1 aside by
its own rule. The runs took 34.5 s (partition) and 35.9 s (top) of simulation.
Excerpts: runs/excerpts/dmc_channel_eco_signoff_fe9bdf0.txt and
runs/excerpts/cahow_dmc_eco_signoff_fe9bdf0.txt.

Bench start error in CI
-----------------------

CI of commit 4ea5416 failed after 664 s because the sign-off command could not
start one of the scripts that it had just written for a mutant bench::

  ERROR mutants      0 of 1 items passed, 223 s
          error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=core_reset.sh: Text file busy

This is the command's own race between threads and not a result on the design.
``make bench`` now runs a level once more, in a folder of its own, when every
failure of its report is that error (tools/bench_start_race.py, with
``bench-race-selftest`` on the reports of tests/cases/ci/). CI of 638fb4e and
of fe9bdf0 passed without a repeat (13 and 10 minutes). A whole ``make
signoff`` is not repeated.

What went unchecked
-------------------

* Partition survivors 1, 15, 23, 102, 103 and 110 stay, each with a written
  argument and no proof.
* Release 1.1's configurations keep their bench, with top survivors 101 and 104.
* The plants are not run by make or by sign-off's faults check; their failing
  lines come from single runs.
