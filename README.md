# cahow-dmc

cahow-dmc is the four-channel LPDDR5 time-division scheduler of an automotive safety SoC. Eight
clients own windows in a 256-entry slot table. Each window is sized for a worst-case row miss, so a
client's latency bound holds whatever the others do, and the cycles that an early row hit leaves go
to best-effort requests that fit them. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C)
as two levels. The channel partition `dmc_channel` is hardened once and placed four times. The
spine of the top `cahow_dmc` holds client ingress and steering, the slot table, completion
tracking, APB registers, graded alarms, the MBIST controller, the TAP and the 512-bit read-return
bus.

![Routed top level, release 1.2](doc/images/cahow_dmc_routed_1.2.png)

The [specification](doc/specification.rst), the [ports and registers](doc/interface.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) are in
doc/.

## Status

Release 1.2 (commit a924325, tag v1.2) is a metal-only ECO on the layout of release 1.1, and it
is signed off. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 870333e
rebuilt release 1.1, applied the top's ECO and gave SIGNOFF PASS for `dmc_channel` (29 checks)
and `cahow_dmc` (30 checks), both proofs EQUIVALENT and `make checks` passing on the ECO layout.
The ECO configuration `cahow_dmc_eco`, whose recorded power figure had been wrong, then gave
SIGNOFF PASS (31 checks) on the same build with the figure renewed (commit a924325); see the
[record](runs/2026-12-23-release-1.2.rst). The ECO cuts 40 dead repair-buffer chains from the
west scan inputs and ties them low, on 13 masks of the top (M1 to M7, V1 to V6). No cell is
added, moved, resized or removed, and the LEF, pins and partition are unchanged. `make handoff`
builds the views from the ECO layout. Releases 1.1 ([record](runs/2026-12-22-release-1.1.rst))
and 1.0 ([record](runs/2026-12-22-release.rst)) stay buildable from tags v1.1 and v1.0. RTL
freeze was declared at commit d2dc1f0. Each level's synthesized netlist is proved equal to the
RTL, its final netlist to the synthesized one, and in CI the placed partition to the RTL
([record](runs/2026-12-22-equivalence.rst)). Figures come from the release 1.2 build unless the
source names another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 1.25 ns at SS | partition +92.8 ps, top +94.1 ps (all modes); flat +74 ps in func and mbist, +894 ps in shift and capture | whole runs, `checks-timing` |
| hold | FF, every mode | partition +8.4 ps, top +7.5 ps, flat +7 ps | whole runs, `checks-timing` |
| four modes at SS and FF (and TT) | closed | 72 slack items pass in the partition, 90 at the top | whole runs |
| SRAM paths, corner derates | closed | setup at SS +106.6 ps or more, hold at FF +38.1 ps or more | `make sram-paths`, layout of 6b3b8f4 ([record](runs/2026-12-22-sram-derates.rst)) |
| core skew | 100 ps | 45 ps at SS, 27 ps at FF | `checks-timing` |
| partition utilisation | 54% | 53.67% (function), spares add 0.44 points | `checks-timing` |
| channels | at most 12 um | 11.95 um (middle), 10.9 um (outer) | routed DEF |
| SLVT share | at most 35% | partition 1.96%, top 8.11%, whole design 3.71% | `checks-timing` |
| scan | 40 chains within 2%, lockups at crossings, scan wires at most 6% | 554 to 556 cells (0.36%), 45 lockups, wires 5.24% (top), 2.84% (partition) | `checks-scan` |
| shift, routed netlists | every chain | 40 of 40 | `checks-scan` |
| MBIST through the TAP | March C-, 19 SRAMs, routed netlists | passes; a planted fault in each SRAM fails only its own flag | `checks-netsim` |
| control outputs after reset | none unknown | 0 unknown bits, RTL and routed netlists | `checks-netsim` |
| static IR drop | 0.7% partition, 1.7% top | partition 0.377%, top 1.22% VDD, 1.29% VSS | whole runs |
| sign-off load | heavier of MBIST and commanding | MBIST 112.3 mW, workload 111.4 mW (each SRAM at 2.5 mW), so MBIST is priced: 157.3 mW top, 30.60 mW partition | whole runs, `checks-timing` |
| electrical | slew, capacitance, fanout | pass; worst slew at SS 0.253 ns (partition), 0.104 ns (top) of 0.32 ns | whole runs |
| DRC, LVS, equivalence | clean | pass at every level (top drc on 135 of 672 windows); both netlists EQUIVALENT | whole runs, `make signoff` |
| ECO | metal only | 0 cells added, moved, resized or removed; 42 nets rerouted; 0 of 176 west ports detoured (18 on release 1.1) | ECO run, `make west-entry-eco` |
| spare cells | about 1% of cell area | 33 groups (partition), 51 (top), 1.00% of each level; 111 spare buffers at the top | specification, "Spare cells" |
| idle latency | at most 8 cycles | 6 | `FIGURE idle_latency_cycles`, test=latency |
| throughput | at least 1000 per 1000 cycles | 1000 | `FIGURE accept_per_kcycle`, test=workload |
| coverage | 90% of lines and branches | partition 100%, 99.0%; top 99.0%, 98.2% | whole runs |
| mutants | 26 of 30 and 14 of 20 | partition 28, 17 (2 and 2 more proved equivalent); top 30, 18 | whole runs |
| outline | 66,165 um2 top, 10,888 um2 partition | 239.544 x 276.21 um (66,164 um2), 90.612 x 120.15 um (10,887 um2) | whole runs (goals) |
| partition instances | about 25,000 | 29,010 after synthesis, `HEAD_ENTRIES` = 3 | sign-off figures |
| top's own instances | about 17,000 | 28,543 after synthesis | sign-off figures |

### Open items

- The owner's first command, loaded directly in a window's intake, is refused where its issue cycle plus its need equals the window (32 of 124 cases of `make fit-bench`). The fix (eco/dmc_channel_fit.patch) passes them but is not in the layout: its gate-level version was not proved. No committed window shows the case.
- The unit bench also finds a row hit's column command (23 cases) and a best-effort head written in mid-window (4 cases) one cycle after the specification's pipeline; listed misses in tests/cases/fit/.
- The top's floorplan item for the tracker's valid flops fails, 457 of 516 in the spine between the completion pins (59 in the middle channel), and stands in [signoff/pending](signoff/pending).
- Stitching leaves the repair buffers that it disconnects (40 chains cut by the ECO); the scripts need the fix at the next base-layer revision.
- The power loads lie within 1% (MBIST 112.3 mW, workload 111.4 mW); a layout that swaps them fails `power/heavier`.
- SRAM hold is constrained at the view's 50 ps; the scaled 75 ps at SS is only reported (worst +117.8 ps, `make sram-paths`).
- Spare cells along the top's south spine edge lie up to 174 um from a group, and the south scan-input ties run up to 116 um to the spine's tie.
- A client busy with its own completions on all four channels holds back its dropped requests (43 cycles in test=credits); the specification sets no bound.
- Mutant survivors: partition 15, 102, 103 and 110 (argued in [tests/cases/tb/README.rst](tests/cases/tb/README.rst)), top 101 and 104 (cycles the bench or specification do not fix); partition mutant 1 survives on a loaded machine (28 of 30).
- The hold margins are thin: +8.4 ps in the partition, +7.5 ps at the top and +7 ps flat.
- The drc check samples windows: 36 of 130 in the partition, 135 of 672 at the top.
- The SPEF view is one file for every corner, as the kit has one set of extraction rules.
- The 12 bench runs take 36 to 43 s, over the 40 s at which sign-off notes that gatesim and mutants slow down.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and the four tools that [tools/README.rst](tools/README.rst)
names for synthesis, placement and routing, simulation and equivalence. `make model` also needs
Debian's `rumur`. `build/` is a plain folder or a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): bench, coverage, mutants, the partition placed and proved, both synthesized netlists proved, the unit bench and early checks |
| `make place-LEVEL`, `make route-LEVEL` | a level to global placement, and from there to GDS (the top with its ECO stage) |
| `make checks` | the project's own checks on the routed levels (`checks-selftest` and `floorplan-selftest` on bad inputs) |
| `make signoff` | every level to GDS, the top's ECO, the sign-off command on each configuration and the own checks on the ECO layout (`SIGNOFF_FLAGS=--record` renews the figures) |
| `make eco-cahow_dmc`, `make checks-eco` | the top's ECO on its routed layout, and the own checks on it |
| `make fit-bench` | the unit bench of command selection on the frozen RTL and on the ECO patch |
| `make handoff` | the hand-off views in `build/handoff/` with their checks (`make handoff-selftest`) |
| `make unit-counts`, `make clock-figures` | the specification's unit table, the integration notes' clock tables |
| `make sram-paths`, `make west-entry`, `make west-entry-eco` | SRAM path margins, the top's west entries |
| `make eq-LEVEL` | a level's synthesized netlist proved equal to its RTL |
| `make model` | the two Murphi models (outside CI) |

`LEVEL` is `dmc_channel` or `cahow_dmc`. Only SIGNOFF PASS from the sign-off command is signed
off. The run records are in [runs/](runs/README.rst).
