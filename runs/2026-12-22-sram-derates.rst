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

After, from ``make sram-paths SRAM_PATHS_PNR=<release 1.1 build>/pnr``::

    ==================== ====== ====== ============== ========= =================================================================
    macro                mode   corner check          slack     endpoint
    ==================== ====== ====== ============== ========= =================================================================
    fakeregfile_64x64    func   SS     setup in       +132.0 ps u_ch1/g_queue[0].u_queue_ram.u_ram/wdata_in[63]
    fakeregfile_64x64    func   SS     setup out      +106.6 ps u_ch0/u_heads.g_head[7].desc[0][44]$_DFFE_PP_/D
    fakeregfile_128x64   func   SS     setup in       +191.6 ps u_tracker.g_ram[0].u_track_ram.u_ram/wdata_in[4]
    fakeregfile_128x64   func   SS     setup out      +373.2 ps u_tracker.g_ram[0].u_track_ram.u_collar.mbist_fail$_SDFFE_PP0P_/D
    fakeram7_256x32      func   SS     setup in       +455.5 ps u_slot_table.u_slot_ram.u_ram/addr_in[0]
    fakeram7_256x32      func   SS     setup out      +363.0 ps u_slot_table.result_fields[5]$_DFFE_PP_/D
    fakeregfile_64x64    func   SS     hold in, 75 ps +123.7 ps u_ch0/g_queue[2].u_queue_ram.u_ram/wdata_in[42]
    fakeregfile_128x64   func   SS     hold in, 75 ps +136.0 ps u_tracker.g_ram[0].u_track_ram.u_ram/wdata_in[3]
    fakeram7_256x32      func   SS     hold in, 75 ps +117.8 ps u_slot_table.u_slot_ram.u_ram/wd_in[18]
    fakeregfile_64x64    func   FF     hold in        +45.8 ps  u_ch0/g_queue[2].u_queue_ram.u_ram/waddr_in[1]
    fakeregfile_64x64    func   FF     hold out       +187.1 ps u_ch0/u_heads.g_head[2].desc[0][36]$_DFFE_PP_/D
    fakeregfile_128x64   func   FF     hold in        +47.0 ps  u_tracker.g_ram[0].u_track_ram.u_ram/wdata_in[3]
    fakeregfile_128x64   func   FF     hold out       +160.3 ps u_tracker.g_ram[1].compare_cycle[15]$_DFF_P_/D
    fakeram7_256x32      func   FF     hold in        +38.1 ps  u_slot_table.u_slot_ram.u_ram/addr_in[3]
    fakeram7_256x32      func   FF     hold out       +152.8 ps u_slot_table.result_fields[9]$_DFFE_PP_/D
    fakeregfile_64x64    mbist  SS     setup in       +671.9 ps u_ch0/g_queue[0].u_queue_ram.u_ram/wen_in
    fakeregfile_64x64    mbist  SS     setup out      +106.6 ps u_ch0/u_heads.g_head[7].desc[0][44]$_DFFE_PP_/D
    fakeregfile_128x64   mbist  SS     setup in       +453.0 ps u_tracker.g_ram[0].u_track_ram.u_ram/wdata_in[4]
    fakeregfile_128x64   mbist  SS     setup out      +373.2 ps u_tracker.g_ram[0].u_track_ram.u_collar.mbist_fail$_SDFFE_PP0P_/D
    fakeram7_256x32      mbist  SS     setup in       +677.5 ps u_slot_table.u_slot_ram.u_ram/wd_in[24]
    fakeram7_256x32      mbist  SS     setup out      +363.0 ps u_slot_table.result_fields[5]$_DFFE_PP_/D
    fakeregfile_64x64    mbist  SS     hold in, 75 ps +137.4 ps u_ch0/g_queue[2].u_queue_ram.u_ram/waddr_in[4]
    fakeregfile_128x64   mbist  SS     hold in, 75 ps +136.0 ps u_tracker.g_ram[0].u_track_ram.u_ram/wdata_in[3]
    fakeram7_256x32      mbist  SS     hold in, 75 ps +118.1 ps u_slot_table.u_slot_ram.u_ram/addr_in[3]
    fakeregfile_64x64    mbist  FF     hold in        +46.2 ps  u_ch0/g_queue[2].u_queue_ram.u_ram/waddr_in[1]
    fakeregfile_64x64    mbist  FF     hold out       +187.1 ps u_ch0/u_heads.g_head[2].desc[0][36]$_DFFE_PP_/D
    fakeregfile_128x64   mbist  FF     hold in        +47.0 ps  u_tracker.g_ram[0].u_track_ram.u_ram/wdata_in[3]
    fakeregfile_128x64   mbist  FF     hold out       +160.3 ps u_tracker.g_ram[1].compare_cycle[15]$_DFF_P_/D
    fakeram7_256x32      mbist  FF     hold in        +38.1 ps  u_slot_table.u_slot_ram.u_ram/addr_in[3]
    fakeram7_256x32      mbist  FF     hold out       +152.8 ps u_slot_table.result_fields[9]$_DFFE_PP_/D
    ==================== ====== ====== ============== ========= =================================================================

Every SRAM path closes with the derates: setup at SS at least +106.6 ps
(out of the queue SRAMs), hold at FF at least +38.1 ps (into the slot table
SRAM), and the SS hold margin against 75 ps at least +117.8 ps. The before
table (release 1.0 layout, typical derates) is produced by the same target
with ``SRAM_PATHS_DERATES=typical`` and is not yet entered here.


What was not run
----------------

The mbist mode's SRAM paths are in ``build/docs/sram-*/mbist-*.txt`` of each
run and are not tabled here. The SS hold margin against 75 ps is a figure, not
a constraint: no sign-off check times it.
