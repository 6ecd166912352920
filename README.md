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

Release 1.2 (commit c78d8d5, tag v1.2) is a metal-only ECO at both levels on the layout of
release 1.1, and it is signed off: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of that commit gave SIGNOFF PASS for `dmc_channel`, `dmc_channel_eco`, `cahow_dmc` and
`cahow_dmc_eco`, every proof as expected and `make checks` passing on the ECO layouts
([record](runs/2026-12-23-release-1.2.rst)). The partition's ECO builds the owner's fit fix from
ten spare gates (11 masks); the top's ECO ties off 40 dead repair-buffer chains on the west scan
inputs (13 masks). No cell is added, moved, resized or removed; LEFs and pins are unchanged.
Tags v1.1 and v1.0 stay buildable ([records](runs/README.rst)). The RTL is frozen (commit
d2dc1f0) and the fix is a patch in eco/. Each level's synthesized netlist is proved equal to the
RTL, its final netlist to the synthesized one, the partition's ECO netlist to the patched RTL,
and in CI the placed partition to the RTL. Commit fe9bdf0 adds better tests to the ECO
configurations' bench (a patch in eco/, [record](runs/2026-12-23-mutant-survivors.rst)), and
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it again gave SIGNOFF PASS for all
four configurations, with layouts byte for byte those of release 1.2. Figures come from the
release 1.2 build, and the mutant and bench figures from the run of fe9bdf0, unless the source
names another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 1.25 ns at SS | partition +71.9 ps (+92.8 ps before its ECO), top +94.1 ps (all modes); flat +44 ps in func and mbist, +894 ps in shift and capture | whole runs, `checks-timing` |
| hold | FF, every mode | partition +8.5 ps, top +7.5 ps, flat +8 ps | whole runs, `checks-timing` |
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
| DRC, LVS, equivalence | clean | pass at every level (top drc on 135 of 672 windows); every proof EQUIVALENT, the partition's ECO netlist to the patched RTL | whole runs, `make signoff` |
| ECO | metal only | 0 cells added, moved, resized or removed; 36 nets rerouted in the partition (10 spare gates, within 25.2 um of the logic they join) and 42 at the top; 0 of 176 west ports detoured (18 on release 1.1) | ECO configurations (frozen, goals), `make west-entry-eco` |
| spare cells | about 1% of cell area | 33 groups (partition), 51 (top), 1.00% of each level; 10 partition gates used by the ECO; 111 spare buffers at the top | specification, "Spare cells" |
| idle latency | at most 8 cycles | 6 | `FIGURE idle_latency_cycles`, test=latency |
| throughput | at least 1000 per 1000 cycles | 1000 | `FIGURE accept_per_kcycle`, test=workload |
| coverage | 90% of lines and branches | partition 100%, 99.0%; top 99.0%, 98.2% | whole runs |
| mutants | 26 of 30 and 14 of 20 | partition 27, 17 (1 and 2 more proved equivalent); top 30, 20 | whole runs of fe9bdf0 (ECO configurations) |
| outline | 66,165 um2 top, 10,888 um2 partition | 239.544 x 276.21 um (66,164 um2), 90.612 x 120.15 um (10,887 um2) | whole runs (goals) |
| partition instances | about 25,000 | 29,010 after synthesis, `HEAD_ENTRIES` = 3 | sign-off figures |
| top's own instances | about 17,000 | 28,543 after synthesis | sign-off figures |

### Open items

- The unit bench of command selection finds a row hit's column command (23 cases) and a mid-window best-effort head (4) a cycle after the specification's pipeline; listed misses in tests/cases/fit/.
- The fit patch's path from the intake count sets the partition's setup (+71.9 ps, +92.8 before) and the flat func and mbist setup (+44 ps).
- The top's floorplan item for the tracker's valid flops fails (457 of 516 in the spine) and stands in [signoff/pending](signoff/pending).
- Stitching leaves the repair buffers that it disconnects (40 chains cut by the ECO); fix at the next base-layer revision.
- The power loads lie within 1% (MBIST 112.3 mW, workload 111.4 mW); a layout that swaps them fails `power/heavier`.
- SRAM hold is constrained at the view's 50 ps; the scaled 75 ps at SS is only reported (worst +117.8 ps, `make sram-paths`).
- Spare cells on the top's south spine edge lie up to 174 um from a group; the south scan-input ties run up to 116 um.
- A client busy with completions on all four channels holds back its dropped requests (43 cycles in test=credits); the specification sets no bound.
- Mutant survivors of the ECO configurations: partition 1, 15, 23, 102, 103, 110, each [argued](tests/cases/tb/README.rst) without proof; top none. Release 1.1's configurations keep their bench, with top survivors 101 and 104 ([record](runs/2026-12-23-mutant-survivors.rst)).
- The hold margins are thin: +8.5 ps in the partition, +7.5 ps at the top and +8 ps flat.
- The drc check samples windows: 36 of 130 in the partition, 135 of 672 at the top.
- The SPEF view is one file for every corner, as the kit has one set of extraction rules.
- tool: the sign-off command once could not start a mutant's bench script that it had just written (Text file busy, in CI); `make bench` runs a level again, once and in a folder of its own, only when every failure is that error (`tools/bench_start_race.py`, `bench-race-selftest`). `make signoff` does not repeat.
- The 12 bench runs take 27 to 36 s of simulation (run of fe9bdf0), near the 40 s beyond which sign-off notes that gatesim and mutants slow down.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and the four tools that [tools/README.rst](tools/README.rst)
names for synthesis, placement and routing, simulation and equivalence. `make model` also needs
Debian's `rumur`. `build/` is a plain folder or a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): bench, coverage, mutants of the ECO configurations, the partition placed and proved, both synthesized netlists proved, the unit bench and early checks |
| `make place-LEVEL`, `make route-LEVEL` | a level to global placement, and from there to GDS (the top with its ECO stage) |
| `make checks` | the project's own checks on the routed levels (`checks-selftest` and `floorplan-selftest` on bad inputs) |
| `make signoff` | every level to GDS, both ECOs, the sign-off command on each configuration and the own checks on the ECO layouts (`SIGNOFF_FLAGS=--record` renews the figures) |
| `make eco-LEVEL`, `make checks-eco` | a level's ECO on its routed layout, and the own checks on the ECO layouts |
| `make eq-eco-dmc_channel`, `make eq-eco-selftest` | the partition's ECO netlist proved equal to the patched RTL, and release 1.1's proved different |
| `make eco-paths-dmc_channel`, `make eco-picture-dmc_channel`, `make views-compare-dmc_channel` | the slack through each gate of the partition's patch, its picture, its views against release 1.1's (`views-compare-selftest`) |
| `make fit-bench` | the unit bench of command selection on the frozen RTL and on the ECO patch |
| `make handoff` | the hand-off views in `build/handoff/` with their checks (`make handoff-selftest`) |
| `make unit-counts`, `make clock-figures` | the specification's unit table, the integration notes' clock tables |
| `make sram-paths`, `make west-entry`, `make west-entry-eco` | SRAM path margins, the top's west entries |
| `make eq-LEVEL` | a level's synthesized netlist proved equal to its RTL |
| `make model` | the two Murphi models (outside CI) |

`LEVEL` is `dmc_channel` or `cahow_dmc`. Only SIGNOFF PASS from the sign-off command is signed
off. The run records are in [runs/](runs/README.rst).
