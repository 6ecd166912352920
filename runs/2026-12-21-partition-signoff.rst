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

The whole run has not been repeated on the rebuilt partition.
