# cahow-dmc

cahow-dmc is the four-channel LPDDR5 time-division scheduler of an automotive safety SoC. Eight
clients own windows in a 256-entry slot table. Each window is sized for a worst-case row miss, so a
client's latency bound holds whatever the others do, and the cycles that an early row hit leaves go
to best-effort requests that fit them. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C)
as two levels: the channel partition `dmc_channel`, hardened once and placed four times, and the
top `cahow_dmc`, whose spine holds client ingress and steering, the slot table, completion
tracking, APB registers, graded alarms, the MBIST controller, the TAP and the 512-bit read-return
bus.

![Routed top level, release 1.1](doc/images/cahow_dmc_routed_1.1.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst)
and the review table in [doc/design_review.rst](doc/design_review.rst). The routed partition is
pictured in [doc/images/dmc_channel_routed_1.1.png](doc/images/dmc_channel_routed_1.1.png).

## Status

Release 1.1 is signed off at both levels. `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit d8615d7 (tag v1.1), with an empty `build/` and 8 layout threads, proved both
levels' synthesized netlists equal to the RTL, built both levels to GDS, the top with its ECO
stage, ran the sign-off command with its release bars on each and ran `make checks`, in 1 h 26 min
([record](runs/2026-12-22-release-1.1.rst),
[partition excerpt](runs/excerpts/dmc_channel_signoff_1.1_release.txt),
[top excerpt](runs/excerpts/cahow_dmc_signoff_1.1_release.txt),
[own checks](runs/excerpts/checks_1.1_release.txt)):

- both equivalence proofs are EQUIVALENT;
- `dmc_channel` gives SIGNOFF PASS (29 checks);
- `cahow_dmc` gives SIGNOFF PASS (30 checks);
- `make checks` passes;
- nothing stands in [signoff/pending](signoff/pending);
- `make handoff` on that build built every view and passed every hand-off check in 8 minutes:
  the LEF's 2,210 signal pins match the routed layout, the 12 SDC files read cleanly, and the
  Liberty models give the routed block's port timing within 4.9 ps at SS, 5.1 ps at TT and 4.2 ps
  at FF (tolerance 10 ps) ([excerpt](runs/excerpts/handoff_1.1_release.txt)).

The same release run on commit 3262927 had passed in the same way, with the same layout and
figures, but the README of its hand-off views still called the design not signed off; commit
d8615d7 changes only that generator.

Release 1.1 carries the fixes of the review of release 1.0 (G1 to G4 in
[doc/design_review.rst](doc/design_review.rst)): SRAM derates from the kit's corner scaling, the
west pin plan over three channels, spare cell groups at both levels and the equivalence proofs of
both levels in `make signoff`. Its sign-off power is priced at the MBIST load, which the power
comparison now finds the heavier (below). Figures come from the release 1.1 build unless the last
column names another run; [runs/2026-12-22-release-1.1.rst](runs/2026-12-22-release-1.1.rst)
sets them beside release 1.0's, and the routed pictures are
[doc/images/cahow_dmc_routed_1.1.png](doc/images/cahow_dmc_routed_1.1.png) and
[doc/images/dmc_channel_routed_1.1.png](doc/images/dmc_channel_routed_1.1.png).

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 1.25 ns at SS | partition +92.8 ps, top +94.1 ps in all modes; flat across the hierarchy +74 ps in func and mbist (from `trst_n` to the TAP's instruction register), +894 ps in shift and capture | whole runs, `checks-timing` |
| hold | FF, every mode | partition +8.4 ps, top +8.1 ps; flat +9 ps in every mode | whole runs, `checks-timing` |
| all four modes at SS and FF (and TT) | closed | slack passes at both levels: 72 items in the partition, 90 at the top | whole runs |
| SRAM paths with the corner derates | closed | every path into and out of an SRAM closes: setup at SS +106.6 ps or more, hold at FF +38.1 ps or more | `make sram-paths` on the layout of commit 6b3b8f4 ([record](runs/2026-12-22-sram-derates.rst)) |
| core skew across the hierarchy | 100 ps | 45 ps at SS, 27 ps at FF over all core registers of both levels | `checks-timing` |
| partition utilisation | 54% | 53.67% routed, the function's cells alone; the spare cells add 0.44 points | `checks-timing` |
| channels | at most 12 um | 11.95 um, the middle channel; the outer ones 10.9 um | the routed DEF's partition placements |
| SLVT share | at most 35% | partition 1.96%, top 8.11%, whole design 3.71% of logic instances | `checks-timing` |
| scan | 40 chains within 2%, lockups at every crossing, scan wires at most 6% | 40 chains of 554 to 556 (0.36%), 45 lockup latches, scan wires 5.20% of the top's and 2.84% of the partition's wirelength | `checks-scan` |
| shift through all chains | passes on routed netlists | 40 of 40 chains shift, reading the handed-off chain definitions | `checks-scan` |
| MBIST through the TAP | March C- on 19 SRAMs, routed netlists | the handed-off BIST sequence passes clean; a planted fault in each of the 19 SRAMs fails exactly its own flag | `checks-netsim` |
| no control output unknown after reset | four-state simulation | 0 unknown bits on the RTL and on the routed netlists | `checks-netsim` |
| static IR drop | 0.7% partition, 1.7% top | partition 0.377%; top 1.22% on VDD and 1.29% on VSS, from one 50 um bump array with VDD and VSS alternating | whole runs |
| sign-off load | heavier of MBIST and commanding | with each SRAM at 2.5 mW in place of its Liberty power, MBIST takes 112.3 mW and the commanding workload 111.4 mW, so sign-off prices the first clean MBIST run of test=mbist, with 2.5 mW added to every SRAM's Liberty power (157.3 mW at the top, 30.60 mW in a partition) | whole runs, `checks-timing` |
| electrical | slew, capacitance, fanout | pass at both levels; the worst slew at SS is 0.253 ns in the partition and 0.104 ns at the top, against 0.32 ns | whole runs |
| DRC, LVS, equivalence | clean | pass at both levels; the top's drc finds no marker outside the deck's stock classes on 135 of 672 windows; both synthesized netlists EQUIVALENT to the RTL | whole runs, `make signoff` |
| spare cells | about 1% of the standard-cell area | 33 groups in the partition and 51 at the top, 1.00% of each level's routed cell area | specification, "Spare cells" |
| idle latency | at most 8 cycles | 6 | `FIGURE idle_latency_cycles`, test=latency |
| throughput | at least 1000 per 1000 cycles | 1000 | `FIGURE accept_per_kcycle`, test=workload |
| coverage | 90% of lines and branches | partition 100% and 99.0%; top 99.0% and 98.2% | whole runs |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 17 (2 and 2 more proved equivalent); top 30 and 18 | whole runs |
| outline | 66,165 um2 top, 10,888 um2 partition | 239.544 x 276.21 um (66,164 um2); 90.612 x 120.15 um (10,887 um2) | whole runs (goals) |
| partition instances | about 25,000 | 29,010 after synthesis, `HEAD_ENTRIES` = 3 | sign-off figures |
| top's own instances | about 17,000 | 28,543 after synthesis (per-channel ingress entries and tracker valid flops) | sign-off figures |

### Equivalence

Each level's RTL is proved equal to its final netlist in two steps, both part of `make signoff`:

1. The equivalence checker proves the synthesized netlist equal to the RTL (`make eq-dmc_channel`,
   `make eq-cahow_dmc`), with scan enable held low, registers free (not paired one to one) and an x
   of the RTL free to take any value. Both levels are EQUIVALENT in the release 1.1 build, each in
   under a minute, and the final gate of `make signoff` fails on a missing or failing verdict.
   `make test` runs both proofs too.
2. The sign-off command's equiv check proves the final netlist equal to the synthesized one.

CI also proves the last netlist of its flow, the placed partition, equal to the RTL
(`make eq-placed-dmc_channel`). That netlist holds the timing repair buffers, the resized cells and
the scan flops of placement. It is written from the placed database without taps, and its spare
cells stay in, but they drive nothing, so they are not compared. The proof holds scan enable low
like step 1 and ties the still open scan inputs low. At commit 74c21e9 it was EQUIVALENT in 15 s
with 4 threads on a partition placed with 4 threads. `make eq-placed-selftest` turns one NAND2 of
that netlist into a NOR2 and passes only when the proof ends not equivalent, which took 81 s.

The sign-off command's rtl check compares the final netlist with the RTL in one step and leaves to
random cycles the points that its solver does not decide: 1,455 of 11,594 in the partition and
2,903 of 25,110 at the top. All but 20 lie behind the SEC-DED encoders and decoders, whose check
bits synthesis builds from XOR and full-adder trees that are grouped otherwise than in the RTL and
shared between check bits; the rest are an 8 x 4 product and two three-term sums. Two synthesis
settings (no full adders, and no hard-to-prove rewrites) did not reduce them, and synthesis stays as
it is ([record](runs/2026-12-22-equivalence.rst)). Step 1 proves every one of those points, so
nothing of the RTL-to-netlist equality rests on random cycles alone. With scan enable held low, the
proofs say nothing of shift; the chains are exercised by the shift simulation of `make checks` on
the routed netlists.

### RTL freeze

RTL freeze was declared at commit d2dc1f0. The die outline is 239.544 x 276.21 um (66,164 um2),
with four partitions of 90.612 x 120.15 um routed at 54% and a spine 54 um wide. The RTL changed
after it only for the findings of the second reading of the design, each with its failing test
(F3 `tdo_en`, and the F4 fit test, window rule, commit check and completion queues, commits
185f1e2 and 0b689d4; see [doc/design_review.rst](doc/design_review.rst)).

### Open items

- The two power loads lie within 1% of each other (MBIST 112.3 mW, commanding workload 111.4 mW,
  each SRAM at 2.5 mW). From release 1.0 to 1.1 the workload's cells fell by 1.0 mW and the loads
  swapped; the cause of the fall was not traced. Sign-off now prices MBIST. A later layout may swap
  them again, and `power/heavier` then fails until sign-off's `[power]` run follows.
- On the release 1.1 layout 18 of the 176 west ports' wires leave their box by 16 to 29 um
  (`make west-entry WEST_ENTRY_STAGE=6_final`): scan inputs of `u_ch0`, `u_ch2` and `u_ch3`. The
  cause was traced on the routed database: each of them still drives a chain of buffers from the
  flow's timing repair ahead of scan stitching, toward the partition's scan input that the port fed
  before stitching took that input from the chain's top segment. The chain's last buffer drives
  nothing (45 such buffers at the top, none in the partition), and the wire to it is the detour.
  The logic is unaffected, but the dead buffers cost area, wire and load on the scan inputs;
  stitching should remove them, which is a layout change for the next revision. The ECO stage
  mends no west net, and the middle entry's congestion markers at global route are 6 (223 at
  release 1.0).
- The SRAM hold check stays at the view's 50 ps. At SS the scaled 75 ps is reported by
  `make sram-paths` (worst +117.8 ps on release 1.1) and is not constrained.
- The top's floorplan check item for `u_tracker.g_ram*valid*` (in the spine, south) fails (333 to
  343 of 516 on the new runs); `make signoff` and CI do not run that check.
- Spare groups: at the top, cells along the south spine edge lie up to 174 um from a group, and
  one group sits in the middle channel near the west entry.
- The owner's first command, when stage two loads it directly at the start of a window, passes a
  fit test that is one cycle stricter than the rule: at the minimum window it must reach DFI by
  window cycle 7, where the specification's intake allows 8. The RTL's intake reaches DFI by cycle
  6, or 7 with a record wait, so no run can reach the case, but it is not fixed.
- A client that keeps its port busy with its own column completions on all four channels holds
  back its own dropped requests for as long as it does so (43 cycles in test=credits). The
  specification gives the rule and no bound, and the bench checks the rule.
- Mutant survivors without a killing test, after the tests added since the release: partition 15,
  102, 103 and 110, each with a written argument that no port can see it (not a proof, in
  [tests/cases/tb/README.rst](tests/cases/tb/README.rst)), and top 101 (a drop's completion one
  cycle later, which the bench does not time) and 104 (the WCK start after refresh, whose exact
  cycle the specification does not fix). Partition mutant 1 is set aside by the sign-off command's
  own rule when its analysis finishes; on a loaded machine it does not finish, and the partition
  then reads 28 of 30.
- The hold margins are thin: +8.4 ps in the partition and +8.1 ps at the top (release 1.1).
- The drc check of the sign-off command samples windows of the die (36 of 130 in the partition,
  135 of 672 at the top).
- The SPEF hand-off view is one file for every corner, because the kit has one set of extraction
  rules.
- runs/signoff.csv holds the figures that `make signoff SIGNOFF_FLAGS=--record` wrote at commit
  6baee26 on the release 1.1 layout; the release run's record check found every figure within its
  bounds at both levels.
- The 12 bench runs take 36 to 43 s in all, over the 40 s at which the sign-off command notes that
  gatesim and mutants slow down.

## Release 1.0

Release 1.0 is commit 06ee62d (tag v1.0). From a clean checkout of it:

| run | result |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | SIGNOFF PASS for `dmc_channel` and `cahow_dmc` with the release bars and nothing pending, and `make checks` passes; 1 h 35 min ([record](runs/2026-12-22-release.rst)) |
| `make handoff` on that build | every view built and every hand-off check passes: the LEF's 2,210 signal pins match the routed pins, the 12 SDC files read cleanly, and the Liberty models give the routed block's port timing within 3.7 ps at SS, 3.4 ps at TT and 3.3 ps at FF (tolerance 10 ps); 7 minutes |

Closed at the release are every limit of the specification at both levels, the review findings
F1 to F6 ([doc/design_review.rst](doc/design_review.rst)) and the hand-off views with the
integration notes. Release 1.1 keeps its targets and locked limits and changes the items of the
review of release 1.0 (above).

Release 1.0 stays buildable from its tag: `make all PNR_THREADS=8` from a clean checkout of v1.0
with an empty `build/` built both levels to GDS in 12 minutes on the current tools, and the
flow's routed reports gave release 1.0's figures (partition setup +35.7 ps and hold +8.0 ps, top
+4.8 ps and +9.6 ps, as in [runs/](runs/README.rst)). The sign-off command was not run again on
that build.

### After the release

The commits after 06ee62d leave the RTL, constraints and flow as they are, so the layout is the
release build's. They add testbench cases that kill six more mutant survivors, a read-side fault
hook in the queue SRAM's simulation model (off unless the testbench sets it), the clock figures
generator, and a correction of the credit timing in
[doc/interface.rst](doc/interface.rst) (Credits and link ready). That text had put a granted
request's credit one cycle sooner than the RTL and the specification's pipeline, and let one
client use every cycle of a channel with its two credits. The new exact check of test=credits
failed on every request against it, and now holds the corrected cycle. At commit 381ed2c the
sign-off command's lock, design, bench, coverage and mutants checks pass at both levels, its
gatesim passes at both levels on the release layout, and `make checks-netsim` passes there
([record](runs/2026-12-22-after-release.rst)). `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit f15105b then gave SIGNOFF PASS at both levels with `make checks` passing, in
1 h 28 min, on a layout whose DEF and netlists equal the release build's.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and the four tools that [tools/README.rst](tools/README.rst)
names for synthesis, placement and routing, simulation and equivalence. `make model` also needs
Debian's `rumur`. `build/` is a plain folder or a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the checks that run on every landing (CI, `.ci/run`), side by side: testbench, coverage and mutants at both levels, the partition's flow through global placement with its floorplan check, equivalence of both levels' synthesized netlists and of the placed partition to the RTL, and the early constraint checks of both levels; a dry run of `.ci/run` from an empty build with an empty HOME took 13 minutes alone at commit c984e26 and 19 minutes at commit f15105b beside a whole sign-off build |
| `make place-dmc_channel`, `make place-cahow_dmc` | synthesis, floorplan and global placement of a level |
| `make route-dmc_channel`, `make route-cahow_dmc` | a level from placement to GDS, with the partition's timing views and the top's ECO stage |
| `make checks` | the project's own checks on the routed levels: chains, shift simulation, netlist MBIST with a planted fault in each SRAM, the four-state reset check, flat timing and skew, utilisation, SLVT share and the power comparison |
| `make checks-selftest` | each of those checks on its bad inputs, passing only where the check fails, and `make eq-placed-selftest` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each and `make checks` (1 h 26 min from an empty build at commit d8615d7); `SIGNOFF_FLAGS=--record` after a change that moves the main figures |
| `make handoff` | the hand-off views of the routed build in `build/handoff/`: merged GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF, SDC by mode and corner, chain definitions and the BIST access sequence, with their checks (`make handoff-selftest` for the checks' bad inputs) |
| `make unit-counts` | the specification's table of instances by unit, from the synthesized netlists |
| `make clock-figures` | the insertion delay tables of the integration notes, from the routed netlists of both levels, one flat timing session a corner (`CLOCK_FIGURES_PNR` names another build's `pnr` folder) |
| `make sram-paths` | the worst setup into and out of each SRAM type at SS and hold at FF on the flat routed design, with the SS hold margin against the scaled 75 ps (`SRAM_PATHS_PNR` names another build's `pnr` folder, `SRAM_PATHS_DERATES=typical` puts the 10% of release 1.0 in place of the derates) |
| `make west-entry` | the top's west entries: free tracks, crossing wires, congestion and the west ports whose wires leave their box, at global route or with `WEST_ENTRY_STAGE=6_final` on the routed layout |
| `make eq-dmc_channel`, `make eq-cahow_dmc` | a level's synthesized netlist proved equal to its RTL by the equivalence checker (`EQ_THREADS`, 8 by default) |
| `make eq-placed-dmc_channel`, `make eq-placed-selftest` | the placed partition's netlist proved equal to the RTL, and the same proof on that netlist with one NAND2 made a NOR2, which passes only when the proof fails (`EQ_THREADS` as above) |
| `make model` | the two Murphi models (outside CI) |

Only SIGNOFF PASS from the sign-off command is signed off. Misses that stand open are listed in
[signoff/pending](signoff/pending), and the run records are in [runs/](runs/README.rst).
