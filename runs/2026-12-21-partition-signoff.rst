Partition sign-off
==================

The partition was rebuilt from synthesis to GDS with hold repair aiming 10 ps
past the constraints, since flat timing reads hold inside a block a few
picoseconds worse than the block alone. Routed, it had +48.0 ps of setup at
the slow corner, +9.7 ps of hold at the fast corner, no router violation and a
utilisation of 53.8%.

A whole ``signoff run`` of ``dmc_channel`` on that layout passed 25 checks,
among them lvs, drc, equiv, crossings, slack in all four modes at both corners,
electrical, routing, power, gatesim, bench and coverage. It failed three:

- ir: 1.073% on VDD and 1.054% on VSS, against 0.7%, at the queue SRAMs
  (7.51 mV at ``g_queue[2].u_queue_ram.u_ram``).
- mutants: 21 of 30 over all modules caught (85% needed), with the control
  group passing. The survivors are listed in the excerpt.
- record: runs/signoff.csv had no row for the partition yet.

The excerpt is runs/excerpts/dmc_channel_signoff_whole_1.txt.

IR drop
-------

The SRAMs' M4 supply bars are 8.2 um long, and the core's M5 straps, 5.4 um
apart, crossed each bar once or twice, so every SRAM drew its current through
one or two vias a bar. A macro grid of M5 straps 1.08 um apart over the SRAMs,
joined to their M4 bars and to the core's M6, meets every bar at seven points.
``signoff run --only ir`` on the rebuilt partition then read 0.377% on VDD and
0.371% on VSS. The rebuilt partition had +75.1 ps of setup, +10.3 ps of hold,
no router violation and 54.1% utilisation.

That partition routed at 54.1% utilisation, over its 54% target, because
standard-cell area grows 10% from the scan netlist to routing (4,610 against
4,180 um\ :sup:`2`), not the 5% that had sized the outline. The core was widened
by eight sites to 88.452 um (outline 90.612 x 120.15 um), and the partition then
routed at 53.96% with +67.2 ps of setup and +10.1 ps of hold and no router
violation.

Second whole run
----------------

The whole run on the widened partition (built at commit 85375a6 with the
wider outline of 979cfdb) passed 26 checks and
recorded its figures in runs/signoff.csv: setup +78.3 ps and hold +9.3 ps over
all four modes and corners, ir 0.377%, power 30.2 mW, drc on 36 of 130 windows
with no marker, lvs, equiv and rtl. Only mutants failed, at 23 of 30 over all
modules (26 needed), with the control group passing (16 of 20) after the
testbench's new checks. The excerpt is
runs/excerpts/dmc_channel_signoff_whole_2.txt, and the miss is listed in
signoff/pending.

Third whole run
---------------

With the testbench of commit decf1eb, which catches 27 of 30 mutants over all
modules, the whole run of ``dmc_channel`` on the same layout gave SIGNOFF PASS
with 27 checks passed (runs/excerpts/dmc_channel_signoff_whole_3.txt). Its
figures equal the second run's: +78.3 ps setup, +9.3 ps hold, 30.2 mW.
