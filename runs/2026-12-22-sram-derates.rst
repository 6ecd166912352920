SRAM corner derates
===================

The three SRAM types have one Liberty view, at typical conditions: 218 ps from
clock to output and 50 ps of setup and hold in every corner. Release 1.0 derated
them by the 10% that the sign-off command asks of a typical-only view. The kit's
own cells move much further between corners, so the SRAMs now take the kit's
scaling (specification, SRAM timing).

Derates
-------

``constraints/sram_derates.py`` reads the RVT Liberty of the kit at TT, SS and
FF and takes the median ratio over each delay table:

======================== ========== ===== ===== ============ =====
cell                     arc        table SS/TT SS/TT range  FF/TT
======================== ========== ===== ===== ============ =====
``DFFHQNx1_ASAP7_75t_R`` CLK to QN  rise  1.483 1.414-1.585  0.703
``DFFHQNx1_ASAP7_75t_R`` CLK to QN  fall  1.486 1.438-1.532  0.711
``BUFx2_ASAP7_75t_R``    A to Y     rise  1.476 1.328-1.600  0.705
``BUFx2_ASAP7_75t_R``    A to Y     fall  1.413 1.242-1.503  0.740
======================== ========== ===== ===== ============ =====

The late derate is the largest SS ratio rounded up to 0.05 (1.50), the early
derate the smallest FF ratio rounded down (0.70). Every sign-off SDC of both
levels (12 files), the flow's constraints and the flat timing of
``make checks`` carry ``-late 1.50 -cell_delay``, ``-early 0.70 -cell_delay``
and ``-late 1.50 -cell_check`` on the SRAM cells, and ``make early`` runs the
script's ``--check`` on all of them. The check fails on
``tests/cases/constraints/typical_sram_derates.sdc``, which carries the 10%
alone.

The hold check at the SRAM pins stays at the view's 50 ps. A 1.50 early
cell check was tried on the release netlist: it put 422 more hold buffers into
the partition and took its routed utilisation to 54.27%, against 53.70%
without it, while the FF scaling of the hold time (0.70 x 50 = 35 ps) lies
below the view's value. At SS the scaled hold time would be 75 ps; the hold
margin at the SRAM inputs there is reported against 75 ps below, and is not
part of the constraints.

Before and after
----------------

``make sram-paths`` (``doc/sram_paths.tcl``) loads the flat design as the flat
timing check of ``make checks`` does (routed netlists and parasitics of both
levels, func constraints) and reports the worst setup path into and out of
each SRAM type at SS, the worst hold path at FF, and the SS hold margin at the
SRAM inputs against 75 ps.

Before: the release 1.0 layout, rebuilt from commit 06ee62d with 8 threads,
with the release's derates (``SRAM_PATHS_DERATES=typical``: early 0.90 and
late 1.10 on the delays, none on the checks).

After: the release 1.1 layout (commit 6b3b8f4, 8 threads) with the
constraints' derates. Its DEF and netlists equal those of the release 1.1
build.

The func mode's worst paths, with the release 1.0 layout and derates (1.0) and
the release 1.1 layout and derates (1.1); the mbist mode's figures are in
the same runs' ``table.rst``:

================== ====== ============== ========== ==========
macro              corner check          1.0        1.1
================== ====== ============== ========== ==========
fakeregfile_64x64  SS     setup in       +144.3 ps  +132.0 ps
fakeregfile_64x64  SS     setup out      +220.2 ps  +106.6 ps
fakeregfile_128x64 SS     setup in       +291.8 ps  +191.6 ps
fakeregfile_128x64 SS     setup out      +349.1 ps  +373.2 ps
fakeram7_256x32    SS     setup in       +409.5 ps  +455.5 ps
fakeram7_256x32    SS     setup out      +480.6 ps  +363.0 ps
fakeregfile_64x64  SS     hold in, 75 ps +129.0 ps  +123.7 ps
fakeregfile_128x64 SS     hold in, 75 ps +138.4 ps  +136.0 ps
fakeram7_256x32    SS     hold in, 75 ps +122.8 ps  +117.8 ps
fakeregfile_64x64  FF     hold in        +43.9 ps   +45.8 ps
fakeregfile_64x64  FF     hold out       +218.0 ps  +187.1 ps
fakeregfile_128x64 FF     hold in        +50.8 ps   +47.0 ps
fakeregfile_128x64 FF     hold out       +208.1 ps  +160.3 ps
fakeram7_256x32    FF     hold in        +42.2 ps   +38.1 ps
fakeram7_256x32    FF     hold out       +196.8 ps  +152.8 ps
================== ====== ============== ========== ==========

Every SRAM path closes with the derates. Setup at SS out of the queue SRAMs
fell from +220.2 to +106.6 ps, with the clock to output now timed at 1.50
times the view's against 1.10; it stays the SRAMs' worst. Hold
at FF into the SRAMs moved by a few ps either way (+38.1 ps at the slot table
SRAM, the worst), since the hold check is unchanged, and hold out of them fell
by 31 to 48 ps to at least +152.8 ps. The SS hold margin against 75 ps is at
least +117.8 ps. No path needed a change of macro orientation, register
placement or RTL.

Runs: ``make sram-paths SRAM_PATHS_PNR=<build>/pnr SRAM_PATHS_THREADS=2``, with
``SRAM_PATHS_DERATES=typical`` for 1.0, on the layout of commit 06ee62d rebuilt
with 8 threads, and on the layout
of commit 6b3b8f4 with 8 threads, whose partition DEF and netlist equal those
of the release 1.1 build.

What was not run
----------------

The mbist mode's SRAM paths are in ``build/docs/sram-*/mbist-*.txt`` of each
run and are not tabled here. The SS hold margin against 75 ps is a figure, not
a constraint: no sign-off check times it.
