=========================
cahow-dmc design review
=========================

The plan was reviewed against the requirements by reviewers who had no part in
it, and then fixed. R1 to R9 are the faults found in that review. C1 to C6 are
six further cases worked through the fixed plan, each with the fix taken. C6
changed the architecture's port, because ``cliN_req_credit`` is now four bits,
one per channel, with two ingress entries per channel.

== ============================================== ======== ============================================ ========================================
id failing case                                   severity fix                                          covered by
== ============================================== ======== ============================================ ========================================
R1 The owner's row-hit read to bank 3 is loaded   critical A rank tracker holds the gaps that span all  reclaim model (passes, fails with the
   at edge e, and a best-effort read to open bank          banks, and stage two holds back candidates   hold-back off) and test=workload with
   7 that passed stage one earlier is loaded at e          that conflict with the command in the        the DFI timing monitor: see results
   + 1, so two BL16 bursts overlap. ACT after              command register by bank or by class.
   ACT, a fifth ACT and read-write turnaround
   fail the same way.
R2 Two clients keep 128 best-effort reads each    critical 32 records per client by tracker credit,     ordering model (passes) and
   outstanding and fill all 256 records, so the            records reused alone under the write mask,   test=tracker: see results
   owner's read waits a rotation. Reusing a word           the record address carried in the descriptor
   only when both halves are free stalls channel           and the completion event.
   0 at 128 outstanding.
R3 Clients 1 to 7 flood channel 0, and            critical Each channel's steering arbiter grants the   test=latency: see results
   round-robin has just passed client 0 at its             window's owner first, and the ingress
   window start, so its request reaches DFI at             releases its entries out of order.
   cycle 13.
R4 ``rst_n`` pulses while a client has sent all   critical ``cliN_link_ready`` is low during reset and  ordering model (passes, fails with the
   its credits, the reset empties its buffer and           recovery, the client clears its credits, the protocol off) and test=core_reset: see
   the link is dead. Returning four credits gives          block returns the full count afterwards, and results
   an idle client eight, and a request in the              the partition reset tree has as many stages
   first cycle after release meets a partition             as the top's.
   still in reset.
R5 Four 8.36 x 28 um SRAMs stacked on a 100 um    critical The outline is sized for 54% of the routed   floorplan run of ``dmc_channel`` and the
   edge need 112 um before halos, and an outline           partition (1.2 times the scan netlist area), utilisation script on the routed
   for 54% of the first netlist lands at 57 to             first estimate 80 x 120 um, die about 212 x  partition: see results
   69% after scan, tree, repair and hold buffers.          276 um.
R6 tRFCab (168 to 224 cycles) does not fit a      major    Refresh runs of slots checked at commit, no  test=refresh: see results
   window of about 77 cycles, and stopping the             backfill in a run, refresh on its own while
   schedule to rewrite the table also stopped              stopped, a forced refresh with an error
   refresh.                                                alarm at the postponement limit.
R7 ``presetn`` pulses while ``alarm_error`` is    major    Alarm status, masks and counters live in the test=apb_reset: see results
   high: status and mask in the pclk domain are            core domain under ``rst_n``.
   cleared, and a double error during the pulse
   is lost.
R8 Counted from the first cycle in which all      major    The measurement window begins with each      test=workload: see results
   clients offer requests, a correct pipeline              channel's first accept, and the traffic
   reaches only 960 accepts per 1000 cycles.               pattern is stated. The goal stays 1000.
R9 Ingress, steering, the second bus stage and    major    The SRAMs, slot timer and first bus stage    top global placement density map and
   all three SRAMs north of the middle channel             move south, and test and APB logic sits at   global-route overflow: see results
   fill that half to 70 to 77% while the south             the middle channel.
   half holds 4%.
C1 Backfill writes issued while the owner's read  critical No backfill while an owner head is pending.  reclaim model (passes, fails with the
   waits for its row keep its bank and the                 Backfill starts after the owner's column     rule off) and test=latency: see results
   write-to-read turnaround busy, and the read is          command, or from window cycle 8 when no
   held for its whole window.                              owner request arrived.
C2 An owner request that arrives late starts its  critical The owner's access takes the fit test too,   reclaim model (passes, fails with the
   row miss a few cycles before the window ends,           and the need counts the recovery it leaves.  rule off) and test=latency: see results
   and its recovery delays the next owner's
   access past its bound.
C3 A core reset alone forgets which rows are      critical ``dfiC_reset_n`` stays high, and each        test=core_reset: see results
   open, so the first access after it activates            channel closes all banks after the longest
   an open bank, and owed refreshes are lost.              recovery and repays the largest owed count
                                                           before ``link_ready`` rises.
C4 The commit check accepts a table whose refresh critical Each interval between runs, taken            test=refresh: see results
   runs are long enough but too far apart, so the          cyclically, must be covered by the refreshes
   DRAM is refreshed too seldom.                           of the run that starts it times ``t_refi``.
C5 When the tracker words are half used, the two  major    Valid bits are flops, so retiring writes no  ordering model (passes, fails with the
   channels of a pair cannot allocate in one               SRAM. Either SRAM serves any channel, and    halves not distinct) and test=tracker:
   cycle and the pair's rate halves.                       each offers a whole free word in every       see results
                                                           cycle, so the accepts of one cycle share
                                                           words and need no write queue. This replaces
                                                           the queued writes of the first fix.
C6 Requests for one channel that wait for queue   major    Credits and ingress entries per channel,     ordering model (passes, fails with
   space use up the credits a client holds for             ``cliN_req_credit[3:0]``.                    credits common to all channels) and
   all channels, so its requests for the other                                                          test=credits: see results
   channels cannot be sent.
== ============================================== ======== ============================================ ========================================

Review of the first full pass
=============================

The design at RTL freeze was read a second time (constraints, floorplan and
power scripts, run records, pictures, worst paths and open items). F1 to F6 are
its findings.

== ============================================== ======== ============================================ ========================================
id failing case                                   severity fix                                          covered by
== ============================================== ======== ============================================ ========================================
F1 Each supply's bumps sit on their own 50 um     major    One array on a 50 um pitch with VDD and VSS  the sign-off ir check at the top, and
   grid, the other half a pitch off, so                    alternating, 15 of each. The M8 and M9       runs/2026-12-21-bump-array.rst
   neighbours are 35.4 um apart and the die                straps went from 1.6 um every 10 um to 1.8
   holds 55 sites. The top's 1.56% drop rests on           um every 6 um, since the first mesh dropped
   25 VDD bumps.                                           an estimated 2.07% on the new array.
F2 Shift and capture hold ``scan_en`` by case     major    Shift mode times ``scan_en`` as a tester     sign-off slack in shift mode at both
   analysis, so the enable tree to every scan              input on the shift clock at both levels,     levels
   flop has no setup or hold check.                        with the budget of ``scan_in``.
F3 ``tdo`` is driven in every TAP state.          major    A ``tdo_en`` output on the west edge, 1 only test=mbist (all 16 TAP states) and the
                                                           in Shift-IR and Shift-DR, changing on the    netlist MBIST runs
                                                           falling edge of ``tck``, timed like ``tdo``.
F4 A best-effort read hit that fits after an      major    The fit test no longer counts the            test=reclaim (late owner reads at
   owner read at window cycle 34 of 48 is                  decision's three cycles twice. The window    window cycles 26 to 36, tRC 30 at the
   deferred. With ``t_rc`` above ``t_ras`` +               rule and commit check count ``t_rc``,        minimum window and one cycle short,
   2 ``t_rp`` + 8 the next owner's row miss is             ``t_rrd`` and ``t_faw``. A waiting drop      long tRTW), test=credits and every run
   held past its window. A stream of dropped               takes the client port only when the turn     (queue bound of 1), test=refresh (idle
   requests starves two channels' completion               channel holds no head of its client, so a    channels with update-only runs)
   queues without bound. The long tRTW case can            queue holds one event and is two entries
   become a row miss after a refresh run. The              deep. The long tRTW case opens its row in
   slot monitor keeps one update record per                its own window, and the monitor keeps a
   channel.                                                record per run.
F5 Only 3 of the 19 SRAM fail flags are seen      minor    A planted-fault MBIST run through the TAP    make checks-netsim
   failing through the TAP.                                for each SRAM, each expected to fail
                                                           exactly its own flag.
F6 The power comparison is reported as a tie.     minor    The specification and the README state that  doc/specification.rst
                                                           the commanding workload with every SRAM at
                                                           2.5 mW bounds both loads.
== ============================================== ======== ============================================ ========================================

Review of release 1.0
=====================

Release 1.0 (commit 06ee62d) was read as a production block: constraints by
mode, floorplan, pin and power scripts, the ECO stage, run records, routed
pictures, worst paths and open items, with the SRAM and standard-cell Liberty
of the kit. G1 to G4 are its findings, for the next base-layer revision; each
has a run before and after its fix.

== ============================================== ======== ============================================ ========================================
id failing case                                   severity fix                                          covered by
== ============================================== ======== ============================================ ========================================
G1 The SRAM views are typical only (218 ps clock  major    SRAM derates from the kit's own scaling      ``make sram-paths`` on the release 1.0
   to output, 50 ps setup and hold in every                (``constraints/sram_derates.py``): late 1.50 and release 1.1 layouts, record
   corner), derated by 10%. The kit's cells are            on delay and setup check, early 0.70 on      runs/2026-12-22-sram-derates.rst; the
   1.42 to 1.49 times their typical delay at SS            delay, in every mode's sign-off and flow     sign-off slack check of every mode at
   and 0.71 to 0.75 times at FF, so a path out             constraints at both levels and in the flat   both levels; ``make early`` fails on a
   of an SRAM is timed about 80 ps early at SS             timing; the hold check stays at the view's   constraint file with the 10% alone
   and 40 ps late at FF.                                   50 ps, which lies above the FF scaling.
G2 All 176 west pins enter through the middle     major    Each west entry's tracks counted against     ``make west-entry`` before and after,
   channel's 11.9 um mouth, which has no track             each interface's wires                       record runs/2026-12-22-west-pins.rst;
   left: 11 scan wires detour and are split by             (``flow/west_entry.tcl``); clocks, resets,   the ECO stage's log and the flat timing
   the ECO stage, and the flat timing's worst              APB, TAP, alarms and test controls stay on   of ``make checks``
   path (+4.9 ps) is one of them.                          the middle channel beside their logic, each
                                                           partition's scan ports move to the outer
                                                           channel on its side.
G3 Neither level holds spare cells, so any        major    ``flow/spares.tcl`` after detailed           the release 1.1 build (utilisation, SLVT
   functional fix needs new base layers.                   placement: 11-cell RVT groups (two flops,    and power checks count spares apart);
                                                           XNOR2, AO22, OA21, NAND2, AND2, NOR2, INV,   specification, "Spare cells"
                                                           tie-high, tie-low), 33 in the partition and
                                                           51 at the top, 1% of each level's cell
                                                           area, more where placement is dense.
G4 The top's RTL-to-netlist proof runs in no      major    ``make signoff`` proves both levels'         ``make signoff`` (status files
   target, and the README does not say what                synthesized netlists equal to the RTL        ``eq-dmc_channel``, ``eq-cahow_dmc``),
   rests on random cycles.                                 before the layout, ``make test`` the top's   ``make test``, record
                                                           too; the README says how each level is       runs/2026-12-22-equivalence.rst
                                                           proved and why sign-off's rtl check leaves
                                                           points undecided.
== ============================================== ======== ============================================ ========================================

Results
=======

The testbench runs below pass on the RTL and bench of commit 06ee62d, in the
whole sign-off runs of the release build of that commit, where all twelve runs
pass at both levels. Layout figures are from the runs recorded in ``runs/``.

== ==========================================================================
id result
== ==========================================================================
R1 reclaim model passes; test=workload passes with the DFI timing monitor
R2 test=tracker passes
R3 test=latency passes; idle latency 6 cycles
R4 test=core_reset passes
R5 routed partition at 53.96% utilisation on a 90.612 x 120.15 um outline,
   after the first outline (90.18 um wide) routed at 54.1%
R6 test=refresh passes
R7 test=apb_reset passes
R8 test=workload passes and prints accept_per_kcycle 1000
R9 top global route: at a placement density of 0.62 the north spine
   overflowed; at 0.55 its logic spreads south and every overflowing edge
   keeps free tracks (13 tracks over the derated capacity), and the top routes
   with no violation
C1 reclaim model passes; test=reclaim passes
C2 reclaim model passes; test=reclaim passes
C3 test=core_reset passes
C4 test=refresh passes
C5 test=tracker passes
C6 test=credits passes
F1 top ir at 1.20% on VDD and 1.275% on VSS with 15 bumps a supply, against
   1.7% (the first mesh on the new array was estimated at 2.07%)
F2 slack passes in shift mode with ``scan_en`` timed, at both levels (partition
   hold in shift +8.2 ps at FF)
F3 test=mbist passes with ``tdo_en`` checked in all 16 TAP states, and fails
   on a TAP that drives it in Exit1-DR; the netlist MBIST runs check it too
F4 test=reclaim, test=credits and test=refresh pass with the new cases; the
   late owner read at window cycle 36 and the tRC 30 pair failed on the RTL
   before the fixes; the completion queues held at most 1 event in every run
F5 make checks-netsim: each of the 19 planted-fault runs reads exactly its
   own fail flag
F6 the specification gives the bound with the sign-off and comparison figures
== ==========================================================================

Results of the review of release 1.0
------------------------------------

The figures below come from the release 1.1 builds recorded in
runs/2026-12-22-release-1.1.rst (the release build of commit d8615d7, whose routed
pictures and flow figures equal those of the first build of commit 6b3b8f4) and
from the scripts named in each row, run on that layout. Release 1.1 gives
SIGNOFF PASS at both levels with ``make checks`` passing.

== ==========================================================================
id result
== ==========================================================================
G1 ``make sram-paths`` on the release 1.0 layout with its 10% and on the
   release 1.1 layout with the corner derates: every SRAM path closes on both.
   On release 1.1 the worst setup at SS is +106.6 ps (out of the queue SRAMs,
   +220.2 ps with the 10%) and the worst hold at FF +38.1 ps; sign-off's slack
   check passes in every mode at both levels (72 items in the partition, 90 at
   the top). Open: the SRAM hold check stays at the view's 50 ps, and the
   scaled 75 ps at SS is reported (worst +117.8 ps), not constrained.
G2 ``make west-entry``: congestion markers over the middle entry at global
   route fell from 223 to 6; the ECO stage mends no net (11 on release 1.0);
   the flat worst path in func and mbist is +74 ps, from ``trst_n`` to the
   TAP's instruction register, no detoured wire (+4.9 ps to ``scan_out[32]``
   on release 1.0). Open: 18 of the 176 west wires still leave their box on
   the routed layout, by 16 to 29 um (scan inputs of ``u_ch0``, ``u_ch2`` and
   ``u_ch3``). Each still drives a chain of repair buffers, put in ahead of
   scan stitching toward the partition's scan input, whose last buffer now
   drives nothing (45 at the top); the wire to it is the detour. Stitching
   should remove such chains.
G3 33 spare groups in the partition and 51 at the top, 1.00% of each level's
   routed cell area; partition utilisation 53.67% with the function alone
   (the spares add 0.44 points), SLVT 1.96%, 8.11% and 3.71%, and every
   sign-off check passes at both levels in the release build. Open:
   at the top, cells along the south spine edge lie up to 174 um from a group.
G4 ``make signoff`` ran both proofs in the release 1.1 build, both
   EQUIVALENT, and fails on a missing or failing verdict; ``make test`` runs
   both. The README says how each level is proved, and
   runs/2026-12-22-equivalence.rst why sign-off's rtl check leaves points to
   random cycles (the SEC-DED XOR trees, which two synthesis settings did not
   reduce); the synthesized-netlist proof covers them.
== ==========================================================================

Review of release 1.1
=====================

Release 1.1 (commit d8615d7) was read as a production block: the README, this
table, constraints, the spare and pin scripts, run records, routed pictures and
sign-off excerpts. R1 to R6 below are the findings of that reading (not those of
the plan's review above). Release 1.2 is a metal-only ECO at both levels on the
release 1.1 layout, so a finding that needs new cells or a new placement is
fixed in the RTL or the scripts for the next base-layer revision and stays open
on the layout.

== ============================================== ======== ============================================ ========================================
id failing case                                   severity fix                                          covered by
== ============================================== ======== ============================================ ========================================
R1 With ``W`` equal to the need plus ``j``        major    In eco/dmc_channel_fit.patch the trackers    ``make fit-bench``: the unit bench of
   (``j`` from 0 to 6), the owner's head whose             accept a slack of two, in place of three,    ``dmc_scheduler``, written from the
   first command stage two can load directly at            while stage two can load only the owner's    selection rules, on the frozen RTL and
   window cycle ``j`` is refused for the whole             direct head. The partition's ECO builds it   on a copy with the fix; ``make
   window, though its issue cycle plus its need            from ten spare gates (eco/dmc_channel.tcl).  eq-eco-dmc_channel`` and
   equals ``W``.                                                                                        signoff/dmc_channel_eco.toml
R2 18 west scan-input wires leave their box by    major    The top's ECO cuts each dead chain from its  ``make eco-cahow_dmc`` and
   16 to 29 um, each to a chain of repair                  live net and ties its first input to the     ``make west-entry-eco``
   buffers that stitching left driving nothing             nearest low tie. The buffers stay in place
   (40 chains, 111 buffers).                               as spare buffers. Stitching that removes
                                                           what it disconnects is for the next
                                                           base-layer revision.
R3 An ECO on the released layout has no frozen    major    Each level's ECO configuration includes the  ``make signoff``: SIGNOFF PASS on both
   table or targets of its own, so nothing holds           same limits, freezes ports, pins, pin        ECO configurations, with ``make
   the change to the metal layers or to its plan.          order, outline, placement, base layers, the  checks`` on the ECO layouts
                                                           clock tree and every layer above those the
                                                           change needs, and its goals allow no cell
                                                           added, moved, resized or removed and the
                                                           planned nets rerouted (36 in the partition,
                                                           42 at the top).
R4 CI proves the synthesized netlist, not the     minor    ``make test`` proves the placed partition    ``make eq-placed-dmc_channel`` and
   placed netlist of its flow, whose repair                netlist equal to the RTL, with scan enable   ``make eq-placed-selftest``
   buffers and resizing go unproved.                       held low.
R5 The top's floorplan item for the tracker's     minor    The item asks for the spine between the      ``make signoff`` and
   valid flops fails (333 to 343 of 516) and               partitions' completion pins, which clear     ``make floorplan-selftest``
   no run executes it.                                     the valid bits, where steering sets them.
                                                           It still fails, 457 of 516, and stands open
                                                           in signoff/pending for the next base-layer
                                                           revision. ``make signoff`` runs it.
R6 The README holds 18,800 characters of release  minor    The README keeps the design, its status,     README.md (8,600 characters)
   history.                                                the targets and the open items, and each
                                                           release's history moves to runs/.
== ============================================== ======== ============================================ ========================================

Results of the review of release 1.1
------------------------------------

The figures below come from the release 1.2 build recorded in
runs/2026-12-23-release-1.2.rst (``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of the release commit) and from the scripts named in each row.

== ==========================================================================
id result
== ==========================================================================
R1 Closed on the layout. ``make fit-bench`` fails 59 of 124 cases on the
   frozen RTL, 32 of them the owner's direct load refused at the boundary;
   with the fix, those 32 pass. The partition's ECO builds the fix from ten
   spare gates of groups 27, 28, 29, 30 and 32, within 25.2 um of the logic
   they join, with no cell added, moved, resized or removed; 36 nets are
   rerouted on 11 masks (M1 to M6, V1 to V5). Its routed netlist proves
   EQUIVALENT to the patched RTL and release 1.1's NOT-EQUIVALENT to it, and
   signoff/dmc_channel_eco.toml gives SIGNOFF PASS with setup +71.9 ps at SS
   (+92.8 ps before) and hold +8.5 ps at FF; flat timing keeps +44 ps in func
   and mbist (+74 ps before). Still open, for the next revision: a row hit's
   column command (23 cases) and a best-effort head written in mid-window (4
   cases) one cycle after the specification's pipeline, listed misses of the
   bench, and mutant 23 of the patched RTL (a bank's row-hit fit held true),
   which no port-level run refutes.
R2 Closed. The ECO cut 40 chains (111 buffers) and rerouted 42 nets with no
   router violation; ``make west-entry-eco`` finds 0 of 176 west ports
   detoured (18 on release 1.1). The 40 cut nets hold 379.0 um of wire
   (1,945.8 um before) and one sink each, and the two tie nets 209.2 um.
   Open for the next base-layer revision: stitching that removes what it
   disconnects.
R3 Closed. Both ECO configurations give SIGNOFF PASS in the release build,
   with frozen passing and their goals met: the partition 0 cells added,
   moved, resized or removed, 36 nets rerouted, V0, V6 and M7 to Pad
   unchanged, so 11 masks change; the top the same cell figures, 42 nets
   rerouted, V0 and V7 to Pad unchanged, so 13 masks change (M1 to M7, V1 to
   V6), because the removed branches ran on them. The top's ECO
   configuration takes the partition's ECO layout, its views and its own run.
   ``make checks`` passes on the ECO layouts.
R4 Closed. ``make eq-placed-dmc_channel`` proves the placed partition
   EQUIVALENT in 14 s, and ``make eq-placed-selftest`` finds a copy with one
   NAND2 made a NOR2 not equivalent. ``make test`` runs the first.
R5 Open on the layout. The item now follows the data flow and fails at 457 of
   516, with 59 flops of ``g_ram[0]`` 12 to 23 um west of the spine beside the
   control fence; the paths through the 512 valid flops keep at least +155.4
   ps of setup. ``make signoff`` runs the check, and the item stands in
   signoff/pending for the next base-layer revision.
R6 Closed. The README holds the design, its status, the targets and the open
   items; the release histories are in runs/.
== ==========================================================================
