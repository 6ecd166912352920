Equivalence of the RTL and the netlists
=======================================

The runs below use the release synthesis of both levels (the RTL of commit
06ee62d, unchanged at 827ed15). No layout was rebuilt.

Equivalence checker
-------------------

The equivalence checker proves each level's synthesized netlist equal to its
RTL. Every power-up state of the netlist acts as some power-up state of the
RTL, scan enable is held low, and an x of the RTL may take any value. The
reference names x from an index and from a constant in the partition, and
from a constant at the top.

=============== ========== ====================================== ============ ===========
level           verdict    compared                               checker time make target
=============== ========== ====================================== ============ ===========
``dmc_channel`` equivalent 80 outputs, 576 pins of the 4 SRAMs    15 s         17 s
``cahow_dmc``   equivalent 896 outputs, 1,147 pins of the 4       16 s         17 s
                           partitions and 3 SRAMs
=============== ========== ====================================== ============ ===========

Both ran at 4 threads. One XOR2 of the partition's netlist changed to an XNOR2
fails the proof::

    Verdict: NOT-EQUIVALENT (exit 1)

The make target then fails and writes no verdict, and the status that
``make signoff`` records for it is 2.

The sign-off command's rtl check
--------------------------------

The rtl check compares the final netlist with the RTL in one step, and leaves
to 64 random runs of 20,000 cycles what its solver does not decide. These
runs gave it a DEF written from each synthesized netlist in place of the
routed one, and found the same figures as the release run on the routed
netlists (1,455 of 11,594 points in the partition, 2,903 of 25,110 at the
top). The check took 9 to 10 minutes on the partition and 10.5 minutes at
the top. Its points.txt names the points:

=============== ======================================================= ======
level           registers and pins                                      points
=============== ======================================================= ======
``dmc_channel`` check bits at the queue SRAMs' write data (wdata_in     22
                57 to 63, not every bit of every SRAM)
``dmc_channel`` queue heads loaded through the refill decoder (desc,    1,426
                corrected and valid of every entry, dropped_seen, the
                two descriptor alarm events)
``dmc_channel`` ``run_left`` of the slot sequencer (an 8 x 4 bit        7
                product)
``cahow_dmc``   ingress entries and flags behind the request decoder    2,840
                and the bypass check (stored_fields, entry_valid,
                bypassed, release_count, link alarm events and others)
``cahow_dmc``   steering registers that take the bypass check           50
``cahow_dmc``   ``intake_window`` and ``activate_window`` of the slot   13
                table (sums of three terms)
=============== ======================================================= ======

All but 20 of them lie behind a SEC-DED encoder or decoder. Synthesis builds
the check bits from trees of full adders and XOR gates that are grouped
otherwise than in the RTL and shared between check bits. In the cones of the
Hamming check bits at the write data of ``g_queue[0]`` (wdata_in 57 to 62),
79 of 139 gates feed more than one check bit. The RTL gives each check bit a
tree of its own, so the two sides have few inner points in common, and a proof
over some 30 inputs then outlasts the conflict limit of the check's solver. The
product and the sums are the same case on a smaller scale.

Two synthesis settings were tried on the partition, and neither helped:

======================================== ====== ========= ================
partition synthesis                      cells  area      points on random
                                                          cycles
======================================== ====== ========= ================
release settings                         29,130 4,847 um2 1,455
no full adder cells (FAx1 left out)      30,019 4,916 um2 1,459
rewrites that are hardest to prove left  28,846 4,840 um2 1,460
out
======================================== ====== ========= ================

Without full adders the partition grows by 69 um2 (1.4%), some 0.6 points of
utilisation, where the release layout is 0.21 points under its 54%. Synthesis
stays as it is. The equivalence checker's proof covers every point that the
rtl check leaves to random cycles, and the sign-off command's equiv check
proves the final netlist equal to the synthesized one, so ``make signoff`` now
runs the checker at both levels and fails unless both proofs pass.

Not run
-------

The rtl check was not run with either setting at the top, nor on routed
netlists, and no whole ``make signoff`` or ``make test`` has run with the
checker at both levels. The checker's time-out (one hour) was not reached in
any run.

In ``make signoff``
-------------------

Each level's RTL is proved equal to its final netlist in two steps, both part
of ``make signoff``. The equivalence checker proves the synthesized netlist
equal to the RTL (``make eq-dmc_channel``, ``make eq-cahow_dmc``), and the
sign-off command's equiv check proves the final netlist equal to the
synthesized one. The first step proves every point that the rtl check leaves
to random cycles, so nothing of the RTL-to-netlist equality rests on random
cycles alone. ``make test`` runs both proofs too. The release 1.1 build ran
them at both levels (runs/2026-12-22-release-1.1.rst).

With scan enable held low, the proofs say nothing of shift. The chains are
exercised by the shift simulation of ``make checks`` on the routed netlists.
