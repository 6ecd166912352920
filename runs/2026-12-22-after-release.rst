Tests after the release
=======================

The commits after the release (06ee62d) change the testbench, the queue SRAM's
simulation model (a read-side fault hook, off unless the testbench sets it)
and the interface specification, and add the clock figures generator
(``make clock-figures``). They leave the RTL, constraints and flow unchanged.
They were judged first by ``signoff run --only`` runs at both levels and by
the netlist checks on the release layout, and then by a whole run (last
section).

Mutant survivors
----------------

Each new case fails on its mutant, planted by the patch in tests/cases/tb/, and
passes on the RTL.

========= ===================================== =================================================
survivor  change                                 case
========= ===================================== =================================================
top 2     window activate slack, bit 6 stuck     an owner read to a closed bank at the start of a
                                                 window 65 cycles longer than its cost (latency)
top 4     owed count ``total != 0`` stuck at 0   192 lone requests whose credits return in the
                                                 cycle the interface gives (credits)
top 90    rank write wait, bit 5 stuck           the tRTW 40 window repeated on channel 1 (reclaim)
top 99    corrected record insert stuck at 0     four corrected requests held at once on channel 1
                                                 (ecc)
part. 4   refill decoder, syndrome bit 0         stored descriptors read with one bit inverted
                                                 through the SRAM model's fault hook (ecc)
part. 108 bank activate wait, bit 5 stuck        tRP 40 with three owners on one bank (latency)
========= ===================================== =================================================

The case of partition survivor 4 first planted the bit with a ``bind`` into the
SRAM model, which the sign-off command's design check refused, so the model
takes the error from the macro fault package as the slot table SRAM does.

=================================== ================== ==================
mutants caught, all and control     ``dmc_channel``    ``cahow_dmc``
=================================== ================== ==================
release build (06ee62d, whole runs) 28 of 30, 16 of 20 28 of 30, 16 of 20
commit 381ed2c (``--only`` runs)    29 of 30, 17 of 20 30 of 30, 18 of 20
coverage at 381ed2c                 pass               pass
=================================== ================== ==================

The partition's figure at 381ed2c comes from a run alone on the machine. Two
runs beside other work read 28 of 30, with mutant 1 a survivor: the sign-off
command sets it aside by its own rule only when that analysis finishes.

Credit timing
-------------

The exact check of test=credits first compared the RTL with the interface
text, which put a granted request's credit high in the cycle after edge n + 1.
It failed on every one of its 192 requests, each credit arriving one cycle
later::

    error: lone requests: request 0 sampled at edge ... returned its credit in cycle c + 4, expected c + 3

The text had also let one client use every cycle of a channel with its two
credits. The RTL agrees with the specification's pipeline (grant and credit in
the steering register at edge 2, then the credit count register) and with the
throughput goal, which offers each channel requests from two clients. The
interface text was corrected, and the check now holds the corrected cycle.
With ``queue_credit_stuck.patch`` applied, test=credits still fails
(``request 122 ... returned its credit in cycle 38509, expected 38508``).

Netlist checks on the release layout
------------------------------------

With the SRAM model's fault hook off, sign-off's gatesim passed at both levels
(24 of 24 items each) on the release build's netlists at commit 381ed2c, and
``make checks-netsim`` passed its 26 keys there.

Whole run at commit f15105b
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
f15105b took 1 h 28 min, beside a CI dry run that took 19 minutes. Both levels
give SIGNOFF PASS (29 and 30 checks) and ``make checks`` passes. The routed DEF
and netlists of both levels are byte for byte those of the release build, and
the sign-off figures equal the release run's. Mutants read 28 of 30 and 17 of 20 in the
partition, with mutant 1 a survivor under that load, and 30 of 30 and 18 of 20
at the top. Excerpts: runs/excerpts/dmc_channel_signoff_f15105b.txt and
runs/excerpts/cahow_dmc_signoff_f15105b.txt.
