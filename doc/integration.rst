================================
cahow-dmc integration notes
================================

cahow-dmc is delivered as one hard block, ``cahow_dmc``, with the four channel
partitions inside it. It sits between eight NoC client links on its north edge,
four LPDDR5 PHYs and the memory data path on its south edge, and APB, test and
the safety island on its west edge. The ports and registers are specified in
the interface specification, and the design in the specification.

The block's outline is 239.544 x 276.21 um. Both levels are routed to GDS, and
the design is not signed off; the README says what is open. Each view in this
document is marked with its state.

Clocks
======

======== ======= =============================== ======= ================================================
clock    func    shift and capture               mbist   source
======== ======= =============================== ======= ================================================
``clk``  800 MHz 100 MHz, in phase with ``pclk`` 800 MHz the DRAM CK of the four channels (DFI ratio 1:1)
``pclk`` 100 MHz 100 MHz                         100 MHz the APB clock
``tck``  25 MHz  25 MHz                          25 MHz  the test controller
======== ======= =============================== ======= ================================================

The three clocks are asynchronous to each other in func and mbist. All DFI,
client link and read-return bus ports are timed to ``clk``. The block has no
divided or generated clock at its boundary.

Resets
======

``rst_n``, ``presetn`` and ``trst_n`` are active low and may be asserted
asynchronously. Each is released inside the block through a two-stage
synchroniser, so the SoC needs no synchroniser of its own. The logic behind
each synchroniser has synchronous resets, so a reset must be held for at least
four cycles of its clock while the clock runs.

The block never drives ``dfiC_reset_n`` low. At power-on the PHY must reset and
initialise the DRAM itself, and the block waits for ``dfiC_init_complete``. A
core reset alone keeps the DRAM contents, and the block restores the banks and
refresh before ``cliN_link_ready`` rises (about 2,034 cycles, 2.5 us, at the
reset timing).

Requirements on the neighbours
==============================

* Clients clear their credit count and outstanding requests while
  ``cliN_link_ready`` is low, send only with a credit of the request's channel,
  and accept a completion in every cycle.
* A client has at most 32 requests in the tracker. Further requests wait in the
  ingress buffer and hold their channel's credits.
* The PHY runs at a frequency ratio of 1:1, uses a write latency
  (``tphy_wrlat``) and read enable delay (``trddata_en``) of one cycle, sets the
  device for a continuously running WCK and ends a PHY update within ``t_rfc``
  cycles of its acknowledge.
* The safety island synchronises ``alarm_error``, ``alarm_warning`` and
  ``alarm_info``, which are levels in the ``clk`` domain.

Port budgets
============

Each budget is the delay outside the block, at a 10 fF load driven by
``BUFx4_ASAP7_75t_R``. The time left inside the block is the period less the
budget and the 40 ps setup uncertainty.

========================================== ============ ======= ===========
ports                                      clock period outside left inside
========================================== ============ ======= ===========
``cliN_*``                                 1.25 ns      620 ps  590 ps
``dfiC_*``                                 1.25 ns      500 ps  710 ps
``rdbus_*``                                1.25 ns      560 ps  650 ps
``apb_*``                                  10 ns        4 ns    5.96 ns
``scan_in``, ``scan_out`` (shift, capture) 10 ns        4 ns    5.96 ns
``tms``, ``tdi``, ``tdo``                  40 ns        16 ns   23.96 ns
========================================== ============ ======= ===========

The ports of the ``clk`` domain are registered directly at the boundary. The
read-return bus crosses the die from south to north through two register
stages, so each of its three wire segments has one cycle.

Pin edges and power
===================

===== ========================================================
edge  ports
===== ========================================================
north client request links and completions, ``rdbus_out_*``
south ``dfiC_*`` of all four channels, ``rdbus_in_*``
west  ``clk``, ``rst_n``, APB, TAP, ``scan_*``, ``test_mode``,
      alarms
east  none
===== ========================================================

The DFI pins of each channel are grouped south of the partition that drives
them. The block uses M1 to M7 for signals and M8 and M9 for its power mesh,
which is fed from bumps on a 50 um pitch over the block. The SoC places
``VDD`` and ``VSS`` bumps on that pitch over the whole outline and routes no
signal over the block. The static IR drop inside the block is within 2.4% of
the supply at the sign-off load (0.7% in the partitions and 1.7% in the top,
as derived in the specification), so the SoC grid up to the bumps is outside
this budget.

Views handed over
=================

All views come from one clean build of the ``make`` targets of the repository.

====================== =========================================================== ===========================================
view                   contents                                                    state
====================== =========================================================== ===========================================
GDS                    merged layout of ``cahow_dmc`` with the four partitions     ``build/pnr/cahow_dmc/final.gds``
LEF                    abstract with pins, obstructions on M1 to M7 and the M8 and not built yet
                       M9 power pins
Liberty                timing model at SS 0.63 V 100 C and FF, per mode            not built yet
netlist                Verilog of the routed block, with scan stitched             ``results/.../6_final.v`` of each level
SPEF                   parasitics of the routed block                              ``results/.../6_final.spef`` of each level
SDC                    one constraint file per mode: ``func``, ``shift``,          ``constraints/cahow_dmc/``
                       ``capture``, ``mbist``
scan chain definitions 40 chains with their lengths, order and lockup latches      ``build/pnr/cahow_dmc/chains.txt`` and the
                                                                                   partition's ``chains.txt``
BIST access sequence   the TAP sequence of the interface specification as a test   ``checks/netsim/dmc_mbist_bench.sv``
                       pattern
====================== =========================================================== ===========================================

The build paths are those that ``make route-cahow_dmc`` leaves, and
``results/...`` stands for ``build/pnr/LEVEL/results/asap7/LEVEL/base``.

Figures that rest on the SRAM models, which have a typical view only, are
marked as estimates in the timing reports.

Test
====

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``,
shifted at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. Each holds 569
to 571 registers, a segment of 206 or 207 in the top and one of 363 or 364 in a
partition, and each register shifts through its inverting output. Lockup
latches sit at each crossing of a clock domain or a partition edge (45 in all).
The TAP is not on the chains.

The MBIST is run through the TAP with the sequence in the interface
specification. A run takes 3.2 us at 800 MHz and leaves all SRAMs overwritten,
so the SoC applies a core reset after it.
