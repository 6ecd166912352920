# cahow-dmc

cahow-dmc is the four-channel LPDDR5 time-division scheduler of an automotive safety SoC. Eight
clients own windows in a 256-entry slot table. Each window is sized for a worst-case row miss, so a
client's latency bound holds whatever the others do, and the cycles that an early row hit leaves go
to best-effort requests that fit them. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C)
as two levels: the channel partition `dmc_channel`, hardened once and placed four times, and the
top `cahow_dmc`, whose spine holds client ingress and steering, the slot table, completion
tracking, APB registers, graded alarms, the MBIST controller, the TAP and the 512-bit read-return
bus.

![Routed top level](doc/images/cahow_dmc_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst)
and the review table in [doc/design_review.rst](doc/design_review.rst). The routed partition is
pictured in [doc/images/dmc_channel_routed.png](doc/images/dmc_channel_routed.png).

## Status

The partition `dmc_channel` is signed off: its whole run on the testbench of commit decf1eb gives
SIGNOFF PASS (27 checks, [excerpt](runs/excerpts/dmc_channel_signoff_whole_3.txt)). The top
`cahow_dmc` is not signed off: its last whole run predates its final supply mesh and testbench (see
Open items). Both levels are built from RTL to GDS, and RTL freeze is declared below. Figures come
from the runs named in the last column: the partition's sign-off figures from that whole run, on
the layout of commit 85375a6 with the outline of 979cfdb; the top's sign-off figures from its second
whole run on the layout of commit 6521db4; the top's flow figures and the project's own checks from
the layout rebuilt with the denser supply mesh of commit 4c7d14e; and `--only` runs as named.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 1.25 ns at SS | partition +78.3 ps, all modes (sign-off); top: slack passes in all modes (sign-off), +41.0 ps after the mesh change (flow); flat across the hierarchy +41 ps in func and mbist, +848 ps in shift and capture | [partition run](runs/excerpts/dmc_channel_signoff_whole_3.txt), [top run](runs/excerpts/cahow_dmc_signoff_whole_2.txt), flow report, `checks-timing` |
| hold | FF | partition +9.3 ps (sign-off); top +7.8 ps (flow); flat across the hierarchy +8 ps in every mode | as above |
| all four modes at SS and FF (and TT) | closed | slack passes at both levels: 72 items in the partition, 90 at the top | both whole runs |
| core skew across the hierarchy | 100 ps | 54 ps at SS, 28 ps at FF over all core registers of both levels | `checks-timing` |
| partition utilisation | 54% | 53.96% routed | `checks-timing` |
| channels | at most 12 um | 12.0 um | floorplan check |
| SLVT share | at most 35% | partition 0.42%, top 6.56%, whole design 2.24% of logic instances | `checks-timing` |
| scan | 40 chains within 2%, lockups at every crossing, scan wires at most 6% | 40 chains of 569 to 571 (0.35%), 45 lockup latches, scan wires 5.32% of the top's and 2.52% of the partition's wirelength | `checks-scan` |
| shift through all chains | passes on routed netlists | 40 of 40 chains shift at their traced lengths | `checks-scan` |
| MBIST through the TAP | March C- on 19 SRAMs, routed netlists | clean run passes; planted faults in the slot table, a queue SRAM and a tracker SRAM fail | `checks-netsim` |
| no control output unknown after reset | four-state simulation | 0 unknown bits on the RTL and on the routed netlists | `checks-netsim` |
| static IR drop | 0.7% partition, 1.7% top | partition 0.377%; top 1.56% on VDD and 1.55% on VSS with the denser mesh (4.73% before it) | partition run, `signoff run --only ir` |
| sign-off workload | heavier of MBIST and commanding | workload 110.4 mW against MBIST 110.3 mW at TT (each SRAM at 2.5 mW), so the sustained workload | `checks-timing` |
| DRC, LVS, equivalence | clean | pass at both levels (drc on 36 of 130 windows in the partition and 135 of 672 at the top) | both whole runs |
| idle latency | at most 8 cycles | 6 | `FIGURE idle_latency_cycles`, test=latency |
| throughput | at least 1000 per 1000 cycles | 1000 | `FIGURE accept_per_kcycle`, test=workload |
| coverage | 90% of lines and branches | top 99.1% and 98.3%; partition 100% and 99.0% | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | partition 27 and 16 (whole run); top 28 and 16 | partition run, `signoff run --only mutants` |
| partition instances | about 25,000 | 28,948 after synthesis, `HEAD_ENTRIES` = 3 | sign-off figures |
| top's own instances | about 17,000 | 29,402 after synthesis (per-channel ingress entries and tracker valid flops) | synthesis counts |

### RTL freeze

RTL freeze was declared at commit d2dc1f0, on the RTL of commit 4b91292, which no later commit has
changed. The die outline is 239.544 x 276.21 um (66,164 um2), with four partitions of 90.612 x
120.15 um routed at 54% and a spine 54 um wide. Later RTL changes need a reason from a sign-off
report, a review finding or a failing test.

### Open items

- The top has no whole sign-off run on its last layout and testbench. Its second whole run failed
  gatesim and mutants on a testbench check that was being written (since mended; see
  [runs/2026-12-21-top-signoff.rst](runs/2026-12-21-top-signoff.rst)), ir at 4.73%, which led to
  the denser mesh, and levels, because the partition's run then failed mutants. On the current
  tree `--only gatesim,mutants` passes (24 of 24 runs; 28 of 30 and 16 of 20 mutants), `--only ir`
  on the rebuilt top passes at 1.56%, and the partition's run passes, so nothing stands in
  [signoff/pending](signoff/pending). A whole top run (about 100 minutes) is the next step.
- The power comparison is a tie within 0.1 mW, because sign-off counts 2.5 mW for every SRAM in
  either run while the workload enables the queue SRAMs in only 2 to 4% of cycles. If only SRAMs in
  regular use counted, MBIST would be heavier by about 40 mW.
- The window length leaves out tRC, and no run has tRC above tRAS + tRP + 3, so the latency bound
  is not tested there. A probe of the fit rule with the owner's read late in its window (cycle 34
  of 48) saw a best-effort read hit go to the next slot where the specification's rule would let it
  fit. That probe is not in the testbench and has not been checked against the RTL.
- The long-turnaround case in test=reclaim opens its rows some slots before its window, so a
  refresh run in between can turn it into a row-miss case that no longer tests t_rtw.
- The per-channel completion queues at the top have no proven depth bound. An overflow raises the
  error alarm `completion_overflow`.
- The slot monitor keeps one controller-update record per channel, so an idle channel followed by
  a refresh run with only an update could be reported falsely. No run shows it.
- `tdo` is driven in every TAP state, where IEEE 1149.1 expects it to float outside the shift
  states. The interface does not say so yet.
- Only 3 of the 19 SRAM fail flags are shown failing through the TAP on the routed netlists; the
  other 16 are shown passing.
- The hold margins are thin: +9.3 ps at the partition's sign-off and +8 ps in flat timing.
- The drc check of the sign-off command samples windows of the die (36 of 130 in the partition, 135
  of 672 at the top).

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and the four tools that [tools/README.rst](tools/README.rst)
names for synthesis, placement and routing, simulation and equivalence. `make model` also needs
Debian's `rumur`. `build/` is a plain folder or a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the checks that run on every landing (CI, `.ci/run`): testbench, coverage and mutants at both levels, the partition's flow through global placement with its floorplan check, equivalence of the partition's netlist to the RTL, and the early constraint checks of both levels; 35 minutes from an empty build on a busy machine at commit a7a1cd2, of which mutants take about 20 |
| `make place-dmc_channel`, `make place-cahow_dmc` | synthesis, floorplan and global placement of a level |
| `make route-dmc_channel`, `make route-cahow_dmc` | a level from placement to GDS, with the partition's timing views |
| `make checks` | the project's own checks on the routed levels: chains, shift simulation, netlist MBIST, the four-state reset check, flat timing and skew, utilisation, SLVT share and the power comparison |
| `make checks-selftest` | each of those checks on its bad inputs, passing only where the check fails |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each and `make checks` |
| `make model` | the two Murphi models (outside CI) |

Only SIGNOFF PASS from the sign-off command is signed off. Misses that stand open are listed in
[signoff/pending](signoff/pending), and the run records are in [runs/](runs/README.rst).
