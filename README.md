# cahow-dmc

cahow-dmc is the four-channel LPDDR5 time-division scheduler of an automotive safety SoC. Eight
clients own windows in a 256-entry slot table. Each window is sized for a worst-case row miss, so a
client's latency bound holds whatever the others do, and the cycles that an early row hit leaves go
to best-effort requests that fit them. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C)
as two levels. The channel partition `dmc_channel` is hardened once and placed four times. The
spine of the top `cahow_dmc` holds client ingress and steering, the slot table, completion
tracking, APB registers, graded alarms, the MBIST controller, the TAP and the 512-bit read-return
bus.

![Routed top level, release 1.1](doc/images/cahow_dmc_routed_1.1.png)

The [specification](doc/specification.rst), the [ports and registers](doc/interface.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) are in
doc/.

## Status

Release 1.1 is signed off at both levels. `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit d8615d7 (tag v1.1) with an empty `build/` proved both levels' synthesized
netlists EQUIVALENT to the RTL and gave SIGNOFF PASS for `dmc_channel` (29 checks) and `cahow_dmc`
(30 checks) with nothing in [signoff/pending](signoff/pending), and `make checks` passed, in
1 h 26 min. `make handoff` on that build passed every hand-off check. The
[run record](runs/2026-12-22-release-1.1.rst) sets its figures beside those of
[release 1.0](runs/2026-12-22-release.rst) (commit 06ee62d, tag v1.0). RTL freeze was declared at
commit d2dc1f0.

Each level's synthesized netlist is proved equal to the RTL, and its final netlist to the
synthesized one. The first proof covers the points that sign-off's rtl check leaves to random
cycles ([record](runs/2026-12-22-equivalence.rst)). Figures come from the release 1.1 build unless
the source names another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 1.25 ns at SS | partition +92.8 ps, top +94.1 ps (all modes); flat +74 ps in func and mbist, +894 ps in shift and capture | whole runs, `checks-timing` |
| hold | FF, every mode | partition +8.4 ps, top +8.1 ps, flat +9 ps | whole runs, `checks-timing` |
| four modes at SS and FF (and TT) | closed | 72 slack items pass in the partition, 90 at the top | whole runs |
| SRAM paths, corner derates | closed | setup at SS +106.6 ps or more, hold at FF +38.1 ps or more | `make sram-paths`, layout of 6b3b8f4 ([record](runs/2026-12-22-sram-derates.rst)) |
| core skew | 100 ps | 45 ps at SS, 27 ps at FF | `checks-timing` |
| partition utilisation | 54% | 53.67% (function), spares add 0.44 points | `checks-timing` |
| channels | at most 12 um | 11.95 um (middle), 10.9 um (outer) | routed DEF |
| SLVT share | at most 35% | partition 1.96%, top 8.11%, whole design 3.71% | `checks-timing` |
| scan | 40 chains within 2%, lockups at crossings, scan wires at most 6% | 554 to 556 cells (0.36%), 45 lockups, wires 5.20% (top), 2.84% (partition) | `checks-scan` |
| shift, routed netlists | every chain | 40 of 40 | `checks-scan` |
| MBIST through the TAP | March C-, 19 SRAMs, routed netlists | passes; a planted fault in each SRAM fails only its own flag | `checks-netsim` |
| control outputs after reset | none unknown | 0 unknown bits, RTL and routed netlists | `checks-netsim` |
| static IR drop | 0.7% partition, 1.7% top | partition 0.377%, top 1.22% VDD, 1.29% VSS | whole runs |
| sign-off load | heavier of MBIST and commanding | MBIST 112.3 mW, workload 111.4 mW (each SRAM at 2.5 mW), so MBIST is priced: 157.3 mW top, 30.60 mW partition | whole runs, `checks-timing` |
| electrical | slew, capacitance, fanout | pass; worst slew at SS 0.253 ns (partition), 0.104 ns (top) of 0.32 ns | whole runs |
| DRC, LVS, equivalence | clean | pass at both levels (top drc on 135 of 672 windows); both netlists EQUIVALENT | whole runs, `make signoff` |
| spare cells | about 1% of cell area | 33 groups (partition), 51 (top), 1.00% of each level | specification, "Spare cells" |
| idle latency | at most 8 cycles | 6 | `FIGURE idle_latency_cycles`, test=latency |
| throughput | at least 1000 per 1000 cycles | 1000 | `FIGURE accept_per_kcycle`, test=workload |
| coverage | 90% of lines and branches | partition 100%, 99.0%; top 99.0%, 98.2% | whole runs |
| mutants | 26 of 30 and 14 of 20 | partition 28, 17 (2 and 2 more proved equivalent); top 30, 18 | whole runs |
| outline | 66,165 um2 top, 10,888 um2 partition | 239.544 x 276.21 um (66,164 um2), 90.612 x 120.15 um (10,887 um2) | whole runs (goals) |
| partition instances | about 25,000 | 29,010 after synthesis, `HEAD_ENTRIES` = 3 | sign-off figures |
| top's own instances | about 17,000 | 28,543 after synthesis | sign-off figures |

### Open items

- The power loads lie within 1% (MBIST 112.3 mW, workload 111.4 mW). If a layout swaps them, `power/heavier` fails until sign-off's `[power]` follows.
- 18 of the 176 west ports' wires (scan inputs) leave their box by 16 to 29 um, each to the dead end of a chain of repair buffers (45 at the top) that stitching should remove ([record](runs/2026-12-22-release-1.1.rst)).
- The SRAM hold check stays at the view's 50 ps, and the scaled 75 ps at SS is reported by `make sram-paths` (worst +117.8 ps), not constrained.
- CI's equivalence proof covers the synthesized netlist, not CI's placed netlist.
- The top's floorplan check item for `u_tracker.g_ram*valid*` (south spine) fails (333 to 343 of 516), and neither `make signoff` nor CI runs that check.
- Spare cells along the top's south spine edge lie up to 174 um from a group, and one group sits in the middle channel near the west entry.
- At the minimum window, the fit test for an owner's first command that stage two loads at a window's start asks for DFI by window cycle 7, where the intake allows 8. The RTL reaches DFI by cycle 6 (7 with a record wait), so no run meets the case, but it is not fixed.
- A client busy with its own column completions on all four channels holds back its own dropped requests (43 cycles in test=credits), for which the specification sets no bound.
- Mutant survivors without a killing test: partition 15, 102, 103 and 110 (argued in [tests/cases/tb/README.rst](tests/cases/tb/README.rst)), top 101 (a drop's completion one cycle later, not timed by the bench) and 104 (the WCK start after refresh, whose cycle the specification does not fix). Partition mutant 1 reads as a survivor (28 of 30) on a loaded machine.
- The hold margins are thin: +8.4 ps in the partition and +8.1 ps at the top.
- The drc check samples windows: 36 of 130 in the partition, 135 of 672 at the top.
- The SPEF view is one file for every corner, as the kit has one set of extraction rules.
- [runs/signoff.csv](runs/signoff.csv) holds the figures recorded at commit 6baee26, and the release run found every figure within its bounds.
- The 12 bench runs take 36 to 43 s, over the 40 s at which the sign-off command notes that gatesim and mutants slow down.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and the four tools that [tools/README.rst](tools/README.rst)
names for synthesis, placement and routing, simulation and equivalence. `make model` also needs
Debian's `rumur`. `build/` is a plain folder or a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): bench, coverage, mutants, the partition to global placement, both proofs and early constraint checks (13 min alone at c984e26) |
| `make place-LEVEL`, `make route-LEVEL` | a level to global placement, and from there to GDS (the top with its ECO stage) |
| `make checks` | the project's own checks on the routed levels (`checks-selftest` on bad inputs) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each and `make checks` (1 h 26 min at d8615d7); `SIGNOFF_FLAGS=--record` renews the figures |
| `make handoff` | the hand-off views in `build/handoff/` with their checks (`make handoff-selftest`) |
| `make unit-counts`, `make clock-figures` | the specification's unit table, the integration notes' clock tables |
| `make sram-paths`, `make west-entry` | SRAM path margins, the top's west entries |
| `make eq-LEVEL` | a level's synthesized netlist proved equal to its RTL |
| `make model` | the two Murphi models (outside CI) |

`LEVEL` is `dmc_channel` or `cahow_dmc`. Only SIGNOFF PASS from the sign-off command is signed
off. The run records are in [runs/](runs/README.rst).
