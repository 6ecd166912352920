# cahow-dmc

cahow-dmc is the four-channel LPDDR5 time-division scheduler of an automotive safety SoC. Eight
clients own windows in a 256-entry slot table. Each window is sized for a worst-case row miss, so a
client's latency bound holds whatever the others do, and the cycles that an early row hit leaves go
to best-effort requests that fit them. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C)
as two levels. The channel partition `dmc_channel` is hardened once and placed four times. The
spine of the top `cahow_dmc` holds client ingress and steering, the slot table, completion
tracking, APB registers, graded alarms, the MBIST controller, the TAP and the 512-bit read-return
bus.

![Routed top level, release 1.3](doc/images/cahow_dmc_routed_1.3.png)

The [specification](doc/specification.rst), the [ports and registers](doc/interface.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst) are in
doc/.

## Status

Release 1.3 is signed off. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit a8e7523, with an empty build folder, gave SIGNOFF PASS for `dmc_channel` (29 checks) and
for `cahow_dmc` (30 checks), and every proof and own check passed
([excerpts](runs/excerpts/cahow_dmc_signoff_1.3_release.txt)).

Release 1.3 is a new layout of both levels. Its RTL mends fourteen faults found by driving the
block at its ports against the specification, the interface and the LPDDR5 command truth table,
and releases the TAP's registers through the trst_n synchroniser; the partition's fit fix and the
better tests of release 1.2's ECO configurations are now part of rtl/ and tb/
([record](runs/2026-12-24-release-1.3.rst)). The link protocol changed: an uncorrectable request
is answered on the new output `cliN_req_error` instead of a completion, and the client puts back
its credit (interface specification, Request format). A last mend lets the commit check stop on a
timing that its rules refuse, so that every commit ends within 3,080 cycles; the top was laid out
again for it at commit 635d01d, and the partition's layout did not change
([record](runs/2026-12-24-commit-check.rst)). Every fault has a test that fails with its mend
taken out, and the 12 bench runs pass. CI passed on commit 748f23f in 12 minutes with an
empty HOME, and `make handoff` passed its checks on the signed-off layout.

Figures come from the release run of commit a8e7523: the sign-off figures from its two sign-off
runs (equal to those recorded in runs/signoff.csv by the `--record` run before it), the own
checks from its `make checks`, and the SRAM margins from `make sram-paths` on the same layout.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 1.25 ns at SS | partition +43.1 ps, top +85.0 ps (all modes); flat +29 ps in func and mbist, +981 ps in shift and capture | sign-off slack check, `checks-timing` |
| hold | FF, every mode | partition +8.8 ps, top +8.7 ps, flat +9 ps | sign-off slack check, `checks-timing` |
| four modes at SS and FF (and TT) | closed | 72 slack items pass in the partition, 96 at the top | sign-off slack check |
| SRAM paths, corner derates | closed | setup at SS +90.7 ps or more, hold at FF +41.8 ps or more | `make sram-paths` |
| core skew | 100 ps | 49 ps at SS, 38 ps at FF | `checks-timing` |
| partition utilisation | 54% | 53.98% (function), spares add 0.44 points | `checks-timing` |
| SLVT share | at most 35% | partition 2.04%, top 10.81%, whole design 4.69% | `checks-timing` |
| scan | 40 chains within 2%, lockups at crossings, scan wires at most 6% | 569 to 570 cells (0.18%), 42 lockups, wires 4.87% (top), 2.84% (partition) | `checks-scan` |
| shift, routed netlists | every chain | 40 of 40 | `checks-scan` |
| MBIST through the TAP | March C-, 19 SRAMs, routed netlists | passes; a planted fault in each SRAM fails only its own flag | `checks-netsim` |
| control outputs after reset | none unknown | 0 unknown bits, RTL and routed netlists | `checks-netsim` |
| sign-off load | heavier of MBIST and commanding | workload 113.4 mW, MBIST 112.3 mW (each SRAM at 2.5 mW), so the workload is priced: 30.49 mW partition, 157.45 mW top with its partitions and SRAMs | `checks-timing`, sign-off power check |
| west entry | no detour | 0 of 176 west ports detoured | `make west-entry` on the routed top |
| idle latency | at most 8 cycles | 6, the largest of four probes that each open a closed bank; by the pipeline 5 to 7 (7 for a row hit sampled after window cycle 0, which no probe is) | `FIGURE idle_latency_cycles`, test=latency; specification, Pipeline and latency |
| throughput | at least 1000 per 1000 cycles | 1000 | `FIGURE accept_per_kcycle`, test=workload |
| mutants | 26 of 30 and 14 of 20 | met at both levels (top 96.7% and 95%, partition 96.7% and 85%); the survivors, top 15 and 98 and partition 15, 102, 104 and 110, are argued, earlier ones are caught by better tests, and partition mutant 2 is set aside by the command's rule | mutant check, [record](runs/2026-12-24-commit-check.rst) |
| outline | 66,165 um2 top, 10,888 um2 partition | 66,164 um2, 10,887 um2 | sign-off figures |
| partition instances | about 25,000 | 28,591 after synthesis, `HEAD_ENTRIES` = 3 | sign-off figures |
| top's own instances | about 17,000 | 30,936 after synthesis | sign-off figures |

### Open items

- The unit bench of command selection expects a row hit's column command in the first cycle in which its head can issue (23 cases), but a column command goes out in the second cycle of its pair, as the specification's pipeline gives it. It also expects a best-effort head written in mid-window to issue its first command in its first possible cycle (4 cases), which the RTL issues a cycle later, as it does the first command of a request sampled after window cycle 0. The bench's expectations are not changed, so the 27 cases stay listed misses in tests/cases/fit/.
- The partition's utilisation is 53.98%, 0.02 points under the target, after synthesis at the highest effort and hold repair 6 ps past the constraints; the hold margins stay thin (+8.8 ps partition, +8.7 ps top, +9 ps flat).
- The power loads lie within 1% (workload 113.4 mW, MBIST 112.3 mW); a layout that swaps them fails `power/heavier`.
- SRAM hold is constrained at the view's 50 ps; the scaled 75 ps at SS is only reported (worst +131.5 ps, `make sram-paths`).
- Spare cells lie up to 24.3 um from a group in the partition and 144 um at the top (specification, "Spare cells").
- A client busy with completions on all four channels holds back its dropped requests; the specification sets no bound.
- The bench's slot monitor checks the place of a `REFab` only once owner traffic has fixed the window phase, so a wrong committed `t_rfc` shows only in test=commit_status, which checks the spacing of the `REFab` commands of a run itself.
- The bench checks where a forced refresh begins only in test=tracker, which sends no traffic while forced refreshes run, so it does not test that the owners of the windows that a forced refresh takes are kept out of them.
- The bench does not test that the slot table keeps its entries across a core reset: test=core_reset writes the table again after the reset.
- Mutant survivors argued without proof: top 15 and 98, partition 15, 102, 104 and 110 ([arguments](tests/cases/tb/README.rst)).
- The TAP's registers are listed as a crossing of scheme other (taken on its reason, not verified by structure), since they take the TAP reset synchroniser's output as an asynchronous reset, as IEEE 1149.1 asks.
- The Murphi models leave out uncorrectable requests and best-effort stamps; `make model` was not run for release 1.3.
- The bad inputs in tests/cases/tb/ are run by hand, not by make or the sign-off command's faults check.
- The drc check samples windows of each level.
- The SPEF view is one file for every corner, as the kit has one set of extraction rules.
- tool: the sign-off command once could not start a mutant's bench script that it had just written (Text file busy, in CI); `make bench` runs a level again, once and in a folder of its own, only when every failure is that error (`tools/bench_start_race.py`, `bench-race-selftest`). `make signoff` does not repeat.
- The 12 bench runs take about 50 s of simulation in all, and sign-off notes that more than 40 s slows gatesim and mutants.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and the four tools that [tools/README.rst](tools/README.rst)
names for synthesis, placement and routing, simulation and equivalence. `make model` also needs
Debian's `rumur`. `build/` is a plain folder or a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): bench, coverage and mutants at both levels, the partition placed and proved, both synthesized netlists proved, the unit bench and early checks |
| `make place-LEVEL`, `make route-LEVEL` | a level to global placement, and from there to GDS (the top with its ECO stage) |
| `make checks` | the project's own checks on the routed levels (`checks-selftest` and `floorplan-selftest` on bad inputs) |
| `make signoff` | every level to GDS, the sign-off command on each level and the own checks (`SIGNOFF_FLAGS=--record` renews the figures) |
| `make fit-bench` | the unit bench of command selection |
| `tools/bench_one.sh OUT RUN` | one run of the top-level bench, such as `latency,commit_status` |
| `make handoff` | the hand-off views in `build/handoff/` with their checks (`make handoff-selftest`) |
| `make unit-counts`, `make clock-figures` | the specification's unit table, the integration notes' clock tables |
| `make sram-paths`, `make west-entry` | SRAM path margins, the top's west entries |
| `make eq-LEVEL` | a level's synthesized netlist proved equal to its RTL |
| `make model` | the two Murphi models (outside CI) |

`LEVEL` is `dmc_channel` or `cahow_dmc`. Only SIGNOFF PASS from the sign-off command is signed
off. The run records are in [runs/](runs/README.rst). eco/ holds the ECO scripts, patches and
sign-off configurations of release 1.2, which no rule of make or CI uses; they run at commit
38e3ad9 (`make eco-LEVEL`, `make checks-eco` and the ECO proofs there).
