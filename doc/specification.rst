=========================
cahow-dmc specification
=========================

Design
======

cahow-dmc is the time-division scheduler of a four-channel LPDDR5 memory
system. Eight clients own windows in a 256-entry slot table. In each window a
channel first serves the oldest request of the window's owner and then gives
the cycles that are left to best-effort requests that fit them. A window is
long enough for a worst-case row miss, so the latency bound of a client holds
whatever the other clients do, and no slot ever moves. This is the
time-division sharing with guaranteed and best-effort service described in
"The Transient Tolerant Time-Triggered System-on-Chip (4TSoC)", sections 3.3.1
and 3.6.1.

The block takes one request per channel per cycle from eight 80-bit credit
links, issues one command per cycle on a DFI 5.0 command port per channel,
returns a 24-bit completion for each request and is configured over APB.
Faults are reported to the safety island on three graded alarm outputs.

The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as two levels. The
ports, formats and registers are specified in the interface specification
(``doc/interface.rst``), and the hand-off in the integration notes
(``doc/integration.rst``).

Levels
======

================= =============== ====================== =====================================================
level             module          instances              size (first estimate)
================= =============== ====================== =====================================================
channel partition ``dmc_channel`` ``u_ch0`` to ``u_ch3`` 25,000 instances and four ``fakeregfile_64x64``
top               ``cahow_dmc``                          17,000 own instances, one ``fakeram7_256x32`` and two
                                                         ``fakeregfile_128x64``
================= =============== ====================== =====================================================

The partition is hardened once and placed four times without a parameter
override. Its sizes come from ``dmc_pkg`` and its channel number from the tied
input ``channel_id[1:0]``.

The partition contains the request intake (input register, SEC-DED encoder,
queue write control and queue credit return), eight descriptor queues of 32
entries in four 64x64 two-port SRAMs (two clients in each), the queue heads
(``HEAD_ENTRIES`` descriptors per client in gated flops), bank trackers for 16
banks, the rank tracker, the slot sequencer, the two-stage reclaim selector,
the command generator that drives the DFI outputs, refresh, and one MBIST
collar per SRAM.

The top contains client ingress, channel steering, the slot table and slot
timer, the completion tracker, the read-return pipeline, the APB registers,
the graded alarms, the MBIST controller and the IEEE 1149.1 TAP.

Clocks and modes
================

======== ======================================================= ===========================================================
clock    frequency                                               logic
======== ======================================================= ===========================================================
``clk``  800 MHz in func and mbist, 100 MHz in shift and capture partitions, scheduler, steering, tracker, MBIST controller,
                                                                 read-return bus, alarms and core registers
``pclk`` 100 MHz                                                 APB interface
``tck``  25 MHz                                                  TAP
======== ======================================================= ===========================================================

The three clocks are mutually asynchronous in func and mbist. In shift and
capture the tester drives ``clk`` and ``pclk`` in phase at 100 MHz and they are
timed as one group, so the lockup latches between them are timed. The TAP is
not on the scan chains because its state holds the test access.

=========== =========== ============= ============================================
mode        ``scan_en`` ``test_mode`` use
=========== =========== ============= ============================================
``func``    0           0             normal operation
``shift``   1           1             scan shift at 100 MHz
``capture`` 0           1             scan capture at 100 MHz
``mbist``   0           0             March C- through the SRAM collars at 800 MHz
=========== =========== ============= ============================================

Setup closes at SS with maximum RC and hold at FF with minimum RC, in all modes
at both levels. The timing uncertainty is 40 ps for setup and 10 ps for hold,
and the core skew across the hierarchy is at most 100 ps.

Resets
======

Each domain has an active-low reset port (``rst_n``, ``presetn``, ``trst_n``),
asserted asynchronously and released through the two-stage synchroniser
``dmc_sync_reset``. With ``test_mode`` high the synchroniser passes the port
value. All other flops except those of the TAP have synchronous resets. The top
registers the synchronised core reset through ``RESET_STAGES`` = 2 flops for
its logic, and each partition registers the same synchroniser output
through two flops of the partition, so every core flop leaves reset on the same edge.
A reset ends when the last stage releases, and an access in the first cycle
after that is served normally.

================= ============================================================
reset             effect when asserted alone
================= ============================================================
core (``rst_n``)  All ``cliN_link_ready`` outputs fall. Queued and outstanding
                  requests are discarded without completions, all credits and
                  records are reset, the DFI outputs go to their idle values
                  with ``dfiC_reset_n`` held high, and APB accesses complete
                  with ``apb_pslverr`` = 1. Timing registers, latency bounds,
                  alarm status, masks and counters return to their reset
                  values and the schedule stops. The slot table contents are
                  kept, but no table is committed, so a commit is needed
                  before ``run``.
APB (``presetn``) The APB interface and its side of the register access path
                  restart. The core keeps running on its committed
                  configuration, and the alarms, masks and counters are
                  unaffected. A write whose request has already crossed into
                  the core takes effect, any other is lost, so software
                  repeats an access that was in progress.
TAP (``trst_n``)  The TAP goes to Test-Logic-Reset with IDCODE selected. A
                  running MBIST is aborted and its status reads done = 0.
================= ============================================================

Recovery after a core reset
---------------------------

A core reset alone leaves the DRAM powered and possibly with open rows, a
write in recovery or an all-bank refresh in progress. The block therefore never
drives ``dfiC_reset_n`` low (its reset value is 1), and DRAM initialisation is
left to the PHY. After the reset each channel performs these steps at the
reset-value timing:

#. If ``dfiC_init_complete`` is low, assert ``dfiC_init_start`` until it rises.
   This happens only after power-on, because the PHY keeps its state through a
   core reset.
#. Wait max(``t_ras``, ``t_wr``, ``t_rtp``, ``t_rfc``) = 224 cycles, so that a
   row opened, written or refreshed just before the reset has recovered. The
   refresh gap is included because a ``REFab`` may have been issued in the
   cycle before the reset.
#. Issue ``PREab``, then after ``t_rp`` issue ``refresh_postpone_limit``
   (8) ``REFab`` commands spaced ``t_rfc``. The owed count before the reset is
   unknown, and this repays the largest count allowed.
#. Raise ``ready`` once the last ``t_rfc`` has passed, and start the WCK
   (``CAS`` with ``WS_FS``) in the next free cycle.

The channel counts its owed refreshes from 0 after the recovery. Refreshes of
the recovery beyond the owed count are pulled in, and LPDDR5 credits at most
eight pulled-in refreshes and ignores further ones without error. The DRAM
therefore owes at most as many refreshes as the channel counts, and repeated
core resets cannot exceed the postponement limit. The recovery takes
224 + 1 + 17 + 8 x 224 = 2,034 cycles (2.5 us). The top
raises all ``cliN_link_ready`` outputs when all four partitions are ready and then
returns the full credit count of each link, one credit per cycle in channel
order 0, 1, 2, 3, 0, 1, 2, 3.

Pipeline and latency
====================

Latency is counted from the clock edge that samples a request at the client
port (edge 0) on an idle channel in its owner's window.

==== ============================== ======================================================
edge register                       work in the cycle before the edge
==== ============================== ======================================================
1    ingress register               request sampled at the port
2    steering register              SEC-DED decode, channel from address bits, owner-first
                                    grant, record allocation, credit
3    partition input register       wires across the spine
4    queue head (bypass)            head written when the client's queue is empty
5    reclaim stage one              row hit or miss, legality and need per head
6    command register (DFI outputs) reclaim stage two selects the command
7, 8 spare                          wires, the SRAM path, a same-cycle record wait
==== ============================== ======================================================

The first command therefore reaches DFI in the sixth cycle and at the latest
in the eighth, which is the intake allowance of a window. The idle-channel
latency goal is at most 8 cycles (``FIGURE idle_latency_cycles``).

Each channel accepts one request per cycle. The throughput goal is at least
1000 accepted requests per 1000 cycles on the lowest channel, over the 50 cycles
that begin with that channel's first accept, while each channel is offered a
request in every cycle by at least two clients and its queues have room
(``FIGURE accept_per_kcycle``). Note that the four channels then accept 200
requests in the 50 cycles, and a client holds 32 tracker credits, so the
workload must spread its requests over at least seven clients. With all eight
clients sending in each cycle, two to each channel, each client is granted 25.

Scheduling
==========

Slot table and windows
----------------------

The slot table holds 256 entries. Each entry gives each channel an owner
(client 0 to 7) and a refresh flag. The table is written over APB only while
the schedule is stopped and is checked when it is committed. Window length
``W`` (``window_length``) is the same for all slots and channels.

The slot timer in the top counts windows and reads each entry one window
ahead. It sends ``slot_strobe``, the owner, the refresh flag and the slot index
to all four channels with equal latency. Window cycle 0 is the first cycle in
which a command of the window can be on DFI. It begins two edges after the edge
at which a channel samples the window's strobe, because the owner's first
command passes the stage-one register and the command register. When ``run``
is set and a committed table exists, the first window is slot 0. When ``run``
is cleared the current window runs to its end and no further strobes are sent.
While the schedule is stopped no request commands are issued, requests are
still accepted up to the credits, and refresh continues on its own.

Window length
-------------

The window must hold the intake allowance, the worst-case row miss of the
owner and the recovery that the access leaves, because each access takes
the need test below and the next owner may start a row miss in its first cycles.
The worst case is a write to a bank that is open on another row. At the reset
values of the timing registers (table in the interface specification):

================================ ============ =====
event                            rule         cycle
================================ ============ =====
request sampled at the port      window start 0
``PRE`` on DFI                   intake       8
``ACT-1``                        + ``t_rp``   25
``ACT-2``                        + 1          26
``WR16``                         + ``t_rcd``  41
``PRE`` allowed                  + ``t_wr``   81
bank ready for the next row miss + ``t_rp``   98
================================ ============ =====

A read reaches ``PRE`` allowed at max(41 + ``t_rtp``, 26 + ``t_ras``) = 60,
which is shorter. The reset value of ``window_length`` is therefore 98 cycles,
and one rotation of the table takes 256 x 98 = 25,088 cycles (31.4 us).

The need test leaves every bank ready for ``PRE`` at the end of the window, but
an activate also holds back later activates: ``ACT-1`` to the same bank for
``t_rc``, and to any bank for ``t_rrd`` and ``t_faw``, all counted from its
``ACT-2``. The latest ``ACT-2`` that fits in a window lies ``E`` + ``t_rp``
cycles before the window end, where ``E`` = max(``t_rcd`` + min(``t_rtp``,
``t_wr``), ``t_ras``) is the shortest time from ``ACT-2`` to ``PRE`` allowed.
The next owner's ``ACT-1`` can therefore be held back until window cycle ``X`` -
``t_rp`` - ``E`` of its own window, where ``X`` = max(``t_rc``, ``t_rrd``,
``t_faw``). Take the reset values with ``t_rc`` raised to 100 cycles, a
best-effort read that opens bank 5 in window n, and the next owner's write to
bank 5 on another row, sampled at its window start:

================================ ====== ================== =====
event                            window rule               cycle
================================ ====== ================== =====
``ACT-1``, latest that fits      n      98 - 17 - 34 - 1   46
``ACT-2``                        n      + 1                47
bank ready for the next row miss n      + ``E`` + ``t_rp`` 98
``PRE``                          n + 1  intake             8
``ACT-1`` allowed by ``t_rp``    n + 1  + ``t_rp``         25
``ACT-1`` allowed by ``t_rc``    n + 1  47 + 100 - 98      49
``ACT-2``                        n + 1  + 1                50
``WR16``                         n + 1  + ``t_rcd``        65
``PRE`` allowed                  n + 1  + ``t_wr``         105
bank ready for the next row miss n + 1  + ``t_rp``         122
================================ ====== ================== =====

At ``W`` = 98 the owner's write would not fit and would wait a whole rotation
of the table. The window must hold the owner's access from whichever start
is later, so in general

  ``W`` >= 1 + ``t_rcd`` + ``R`` + ``t_rp`` + max(8 + ``t_rp``, ``X`` - ``t_rp`` - ``E``)

with ``R`` = max(``t_wr``, ``t_rtp``, ``t_ras`` - ``t_rcd``). The example needs
73 + max(25, 49) = 122 cycles. The second term is the larger only when ``X``
exceeds ``E`` + 2 ``t_rp`` + 8 (76 at the reset values). The ``t_rc`` of an
LPDDR5 device is at most ``t_ras`` + ``t_rp``, so at its own timing the first
term holds and the reset value stays 98. The commit check refuses a smaller
``window_length`` (see Commit check), because the owner's row miss would then
not pass its need test. The last ``t_rp`` of the need comes from the need
definition below. The reclaim model shows that the guarantees also hold without
it, which would shorten the window to 81 cycles (see Protocol models).

Reclaim decision
----------------

The decision from the trackers and heads to the command register takes two
cycles.

Stage one registers, for each valid head, its next command (``PRE`` when its
bank is open on another row, ``ACT`` when the bank is closed, ``RD16`` or
``WR16`` on a row hit), whether that command is legal two cycles later, and the
head's need. The bank trackers fan out to all heads (eight clients times
``HEAD_ENTRIES``), so each open-row register is replicated per group of heads.
A head has no stage-one result in the cycle in which it is written, and the
head whose column command is in the command register has none in the next
cycle, because that result would describe a request that has already left.

Stage two selects one candidate by the rules below and loads the command
register, whose outputs are the DFI outputs. The bank and rank trackers load
their next state on the same edge, from the selected command, so only one
command, the one in the command register, is unseen by the stage-one results.
Stage two therefore holds back each candidate that conflicts with that command:

* any command to the same bank,
* ``ACT`` after ``ACT`` (``t_rrd``, ``t_faw``),
* a column command after a column command (``t_ccd``, ``t_wtr``, ``t_rtw``),
* ``PRE`` after ``PRE`` (the LPDDR5 precharge-to-precharge gap of two cycles).

Each of these gaps is longer than one cycle at 800 MHz. The last class was
added after the reclaim model found the gap broken without it (see Protocol
models). While ``ACT-1`` is in the command register, the command generator
loads ``ACT-2`` next and stage two loads nothing.

The bank tracker holds, per bank, the open row and the counters for
``t_rcd``, ``t_rp``, ``t_ras``, ``t_rc``, ``t_wr`` and ``t_rtp``. The rank
tracker holds the gaps that span all banks: ``t_ccd``, ``t_wtr``, ``t_rtw``,
``t_rrd``, the precharge-to-precharge gap and the ``t_faw`` window of the last
four activates. Gaps that start at an activate are counted from its ``ACT-2``
cycle, and gaps that end at an activate are counted to its ``ACT-1`` cycle.

Selection rules
---------------

The need of a head is the number of cycles from the issue cycle of its next
command until its column command can issue, plus the recovery that the access
leaves (``t_ras`` from its ``ACT-2``, ``t_wr`` after a write, ``t_rtp`` after a
read), plus ``t_rp``. A command fits when its issue cycle plus its head's need
is at most ``W``. A command of any access, owner or best effort, is issued
only if it fits, so all banks can take a row miss at the start of the next
window (decision C2).

In each cycle stage two applies these rules in order:

#. While ``ACT-1`` is in the command register, nothing is loaded.
#. The owner is pending when its oldest head has a stage-one result that
   fits, or when the command register holds one of the owner's commands. The
   second condition is needed because the stage-one result of a head is one
   command behind while its command is in the register, so its need looks one
   command too long for one cycle.
#. If the owner's oldest head has a legal, fitting candidate that does not
   conflict with the command register, it is loaded. Only this head of the
   owner is considered.
#. Otherwise, while the owner is pending, nothing is loaded (decision C1).
#. Otherwise, if the owner's column command has issued in this window, or the
   issue cycle is window cycle 8 or later, the oldest best-effort head of
   another client whose candidate is legal, fits and does not conflict is
   loaded (backfill).

An owner head that no longer fits waits for its owner's next window and does
not block backfill. A refresh window runs no owner access and no backfill. The
age order among the heads of different clients comes from the 10-bit stamp in
each descriptor, compared modulo 1024. The order among clients is free, so a
stamp that has wrapped only changes which best-effort head is chosen.

Ordering
--------

A head may pass an older head of the same client only when the two differ in
bank, row or column, so requests of one client to one address are issued and
completed in the order they were sent. Requests of different clients to one
address are served in the order the schedule gives, which is free.

Latency bound of a client
-------------------------

Let ``G`` be the largest distance in slots between two consecutive windows
that a client owns on channel C, counted cyclically and including refresh
slots. A request that is sampled one cycle
after the start of an owned window may miss that window. The next owned window
starts at most ``G`` x ``W`` - 1 cycles later, and the owner's column command is
on DFI by window cycle ``K`` = 1 + ``t_rcd`` + max(8 + ``t_rp``, ``X`` - ``t_rp`` -
``E``) (see Window length), which is 41 at the reset timing. A request that finds
``n`` - 1 earlier requests of the same client unserved on channel C is served
at the latest in the ``n``-th owned window after it arrives, so its latency
from the port edge to the column command is

  ``L`` <= ``n`` x ``G`` x ``W`` + ``K`` - 1 cycles.

For example, a client that owns every eighth slot (``G`` = 8) has ``L`` <= 824
cycles (1.03 us) for its oldest request at ``W`` = 98. The bound assumes that
the schedule runs and that no forced refresh takes the window (see Refresh).
The record of a request is allocated two cycles after the port edge, so a
latency bound register set to ``L`` - 2 or more raises no warning for a request
that meets ``L``.

Refresh
-------

Each channel counts ``t_refi`` and keeps the number of owed refreshes. It issues
no refresh ahead of time.

A refresh entry in the table is a run of consecutive refresh slots of one
channel. Its edges are counted from edge S, at which window cycle 0 of the
run's first window begins on DFI, and a run of ``k`` slots ends at edge
S + ``k`` x ``W``. When refreshes are owed, the channel issues ``PREab`` at a
fixed edge, the first ``REFab`` ``t_rp`` later, and further ``REFab`` commands
spaced ``t_rfc`` while refreshes are owed. A ``REFab`` at edge T is issued only
if T + ``t_rfc`` <= S + ``k`` x ``W``. When no refresh is owed at the
``PREab`` edge, or once the owed count is repaid, a refresh that falls due later
in the run waits for the next run. A run therefore repays at most
r = floor((``k`` x ``W`` - 3 - ``t_rp``) / ``t_rfc``) refreshes.

====================== ==========================================
event                  edge
====================== ==========================================
``PREab``              S + 3
first ``REFab``        S + 3 + ``t_rp``
``REFab`` n            S + 3 + ``t_rp`` + (n - 1) x ``t_rfc``
====================== ==========================================

Each run also carries one controller update and may carry one PHY update. They
are placed so that they hold back none of the run's ``REFab`` commands and end
before the next window. The controller update runs inside the first
``REFab``'s ``t_rfc``, in which no command may be issued anyway, or at once in a
run with no refresh owed. A PHY update is granted in a run only after the
controller update, in the cycle after a later ``REFab``, while no refresh is
owed, or once no further ``REFab`` fits, and only while enough of the run is
left for its longest length. A request that comes later waits for the next run.
An update holds the command bus for at most 68 cycles from the cycle in which it
is granted, which the ``t_rfc`` rule of the commit check allows for.
The handshakes are described in the interface specification (Handshakes).

While the schedule is stopped, a channel closes its banks and issues a
``REFab`` as soon as one is owed. When the owed count reaches
``refresh_postpone_limit`` while running, the channel takes the next
ceil((``t_rp`` + ``t_rfc``) / ``W``) windows (3 at the reset timing) whoever
owns them, issues one ``REFab`` and raises ``refresh_forced``. No later slot
moves, but the owners of those windows lose their access, so their bounds do
not hold in that rotation.

Commit check
^^^^^^^^^^^^

A commit reads the whole table and checks each channel (decision C4):

* the channel has at least one refresh run,
* each run repays r >= 1,
* for each run i, taken cyclically with wrap-around, the cycles from the start
  of run i to the start of the next run are at most r\ :sub:`i` x ``t_refi``,
* ``t_rfc`` is at least 69, so that a DFI update fits in one ``REFab``'s
  ``t_rfc``,
* ``window_length`` is at least the minimum given under Window length,
* ``t_ccd``, ``t_rtw`` and ``t_wtr`` are at least 4.

A timing register write is not checked. It completes with ``apb_pslverr`` = 0
and reads back as written, also when the window it sets is too short. A commit
that fails any rule ends with ``STATUS.commit_error`` = 1 and
``STATUS.commit_ok`` = 0, raises no alarm, and leaves the committed timing in
force. A table written since the last commit that passed is then not
committed, so ``run`` starts no schedule. With the table unchanged since then,
``run`` starts it with the old timing. The column gap rules keep the completion
queues within their bound (see Completions). They cost nothing in practice,
because ``t_ccd`` must cover the same-group gap of four cycles in LPDDR5
bank-group mode at 800 MHz, and ``t_rtw`` and ``t_wtr`` are 14 and 20 at the
reset values.

Worked example at ``W`` = 98, ``t_rp`` = 17, ``t_rfc`` = 224 and ``t_refi`` =
3124 (3.9 us):

====== ================================ =======================
``k``  r = floor((98 ``k`` - 20) / 224) longest interval
====== ================================ =======================
1, 2   0 (refused)
3, 4   1                                31 slots (3,038 cycles)
5 to 7 2                                63 slots (6,174 cycles)
8      3                                95 slots (9,310 cycles)
====== ================================ =======================

A table with 5-slot runs at slots 0, 64, 128 and 192 is refused, because each
interval of 64 slots is 6,272 cycles and exceeds 2 x 3124 = 6,248. Runs of 5
slots at slots 0, 52, 104, 156 and 208 give intervals of 52, 52, 52, 52 and 48
slots (5,096 cycles at most) and pass. They spend 25 of the 256 windows on
refresh.

Note that the check does not compare the intervals with
``refresh_postpone_limit``. A table with one long run per rotation can pass and
still let the owed count reach the limit, which forces refreshes. Tables should
keep all intervals below (``refresh_postpone_limit`` - 1) x ``t_refi``.

Credits
=======

Each link has ``INGRESS_PER_CHANNEL`` = 2 ingress entries per channel (8 per
link), and a client holds two credits per channel (decision C6). A request for
channel C (address bits [12:11]) may be sent only with a channel-C credit, so
requests waiting for one channel do not hold the entries of another. The ingress
buffer releases its entries out of order.

A steering grant for client N on channel C needs a channel-C ingress entry of
link N, a queue-space credit of client N on channel C, a tracker credit of
client N and a record offered by the tracker in that cycle. The steering
arbiter of each channel grants the window's owner first and the other clients
round-robin.

=========== =========================== =========== ========================================================
credit      holder                      count       returned when
=========== =========================== =========== ========================================================
ingress     client, per channel         2           the entry leaves the ingress buffer (granted or dropped)
queue space top, per client and channel 34 (32 + 2) the descriptor leaves the partition (issued or dropped)
tracker     top, per client             32          the completion event retires the record
=========== =========================== =========== ========================================================

Completions
===========

A completion is sent when the request's column command is on DFI, or when the
ingress drops the request. The completion events of each channel enter a
completion queue of that channel in the top, with two entries, and each client
port sends one completion per cycle. A port serves the queue heads of its own
client in a turn that moves one channel on every cycle, and the head of the
channel whose turn it is goes first. A dropped request takes the port when no
head of its client waits, or after one cycle of waiting, in a cycle in which the
turn's channel holds no head of its client.

The tracker credit returns when the completion event enters its queue, so the
credits bound the requests outstanding but not the completions queued. The
queue's bound follows from the rates:

#. A channel issues column commands at least four cycles apart, because the
   commit check requires ``t_ccd``, ``t_rtw`` and ``t_wtr`` >= 4, and its events
   enter the queue with the same spacing.
#. A head leaves its queue within four cycles, whatever the other queues and
   the drops do, because four consecutive cycles include its channel's turn.
#. An event that enters on edge e therefore leaves by edge e + 4. Its
   predecessor entered by e - 4 and left by e, so the event is the head from
   edge e on.
#. After any clock edge a queue holds at most one event, the one that entered
   in the last four cycles.

The bound is one event per queue after every edge (``occupancy`` of each
channel in ``dmc_tracker``). The queue has a second entry because an event can
arrive on the edge on which its predecessor leaves, and the full test does not
count that departure. An event that finds its queue full is lost and raises
``completion_overflow``, which the bound excludes. Without the turn condition
for drops, a client with a stream of dropped requests takes its port in every
other cycle, in step with the turn, and starves the heads of two channels
without bound. With it, in every cycle in which a drop waits, its port sends a
column completion of the same client. Only that client's own traffic can delay
its drops, and a client that keeps its port busy with column completions on all
four channels holds them back for as long as it does so.

Completion tracker
==================

The tracker holds the outstanding requests in two ``fakeregfile_128x64``, each
with 128 words of two 32-bit records. A record address has 9 bits, {SRAM,
word[6:0], half}, and any channel may use either SRAM. A record holds
``{valid, client[2:0], channel[1:0], tag[7:0], accept_cycle[17:0]}``. The
state of each record is held in a flop (256 per SRAM), so retiring a record
writes no SRAM, and the valid bit in the SRAM is written as 1 and not used
(decision C5).

A word is free when both its records have retired. In each cycle each SRAM
offers its lowest free word, and the channels that accept in that cycle take
the offered halves in channel order, starting from a channel that rotates
every cycle. The first two take the halves of one word and the next two the
halves of the other, and each word is written once, under the mask. When only
one SRAM has a free word, two channels can accept in that cycle and the others
wait. A word taken by one channel alone keeps its other half unused until the
word is free again.

The words in use never outnumber the records outstanding, and at most 256
requests are outstanding (32 tracker credits for each of eight clients,
decision R2), so a free word exists whenever a client holds a tracker credit.
No client takes another's records, and any spread of traffic over the channels
fits. The descriptor carries the record address, and the completion event
carries it back, so retiring a request reads nothing.

The watchdog reads one record per cycle in each SRAM, so each record is
visited every 256 cycles, and it skips a record written on the edge on which
it is read, because the read returns the old data. The age of a record is the
current cycle count minus ``accept_cycle``, modulo 2\ :sup:`18`. At each visit
of a record whose age exceeds its client's ``LATENCY_BOUND`` register the
watchdog raises ``latency_bound``. The reset value of the register is the
largest bound, at which the watchdog raises nothing.

An uncorrectable descriptor gives no completion (its tag and record cannot be
trusted), so its record and its client's tracker credit stay allocated until a
core reset, and the watchdog reports the request when it passes its bound.

Error protection and alarms
===========================

The request link, the descriptors and the slot table entries are protected by
extended Hamming codes, (80,72), (64,57) and (8,4), defined in the interface
specification. This is the message-level ECC of "The Transient Tolerant
Time-Triggered System-on-Chip (4TSoC)", section 4.3.2, applied to each stored
or transported item.

Alarms are graded into error, warning and info after the alarm classes of the
hardware fault detection wrapper in "DeSyRe: On-Demand System Reliability",
section IV.D (Component Wrapper). Error reports a dangerous fault and warning
an event close to one. Info reports a fault that was corrected. Status, masks
and counters live in the core domain under ``rst_n`` (decision R7).

============================ ======= ===========================================================
source                       grade   event
============================ ======= ===========================================================
``descriptor_uncorrectable`` error   a head refill found an uncorrectable descriptor, which is
                                     dropped
``slot_uncorrectable``       error   a slot table read found an uncorrectable field
``refresh_forced``           error   a channel reached the postponement limit
``mbist_fail``               error   an MBIST run ended with a failing SRAM
``completion_overflow``      error   a completion event found its channel's completion queue
                                     full and was lost
``latency_bound``            warning the watchdog found a record past its bound
``request_uncorrectable``    warning the ingress dropped an uncorrectable request
``address_error``            warning the ingress dropped a request whose address bits [39:35] or
                                     reserved bits are not 0
``request_corrected``        info    the ingress corrected a single error
``descriptor_corrected``     info    a head refill corrected a single error
``slot_corrected``           info    a slot table read corrected a single error
============================ ======= ===========================================================

A channel that reads an uncorrectable field treats the window as having no
owner and no refresh, so only backfill runs from window cycle 8.

MBIST and TAP
=============

The MBIST controller runs March C- on all 19 SRAMs at once over addresses 0 to
255: w0 in any order, then r0 w1 and r1 w0 ascending, r0 w1 and r1 w0
descending, and r0. SRAMs shallower than the address are idle above their depth.
A run takes 10 x 256 = 2,560 operations, one per cycle, which is 3.2 us at 800
MHz. Each collar compares the read data one cycle later and keeps a sticky fail
flag. The controller is started and read through the TAP. A run overwrites all
SRAMs, so a core reset and a new table follow it.

Memories
========

================== ====================== ===== =========== =================
use                macro                  count size (um)   wrapper
================== ====================== ===== =========== =================
descriptor queues  ``fakeregfile_64x64``  16    8.36 x 28.0 ``dmc_queue_ram``
slot table         ``fakeram7_256x32``    1     8.36 x 42.0 ``dmc_slot_ram``
completion tracker ``fakeregfile_128x64`` 2     8.36 x 33.6 ``dmc_track_ram``
================== ====================== ===== =========== =================

The wrappers hold the MBIST collars. The project's behavioural models use the
Liberty pin names, and a read and a write of one address in one cycle of a
two-port file return the old data. The Liberty of these macros has a typical
view only, so timing through them carries the 10% derate, and figures that rest
on them are estimates.

Floorplan and clocking
======================

The figures below are the first estimates of the plan. The layout differs from
them in three places. With three head entries the partition's core is 88.452 x
117.99 um (outline 90.612 x 120.15 um), because standard-cell area grew 10% from
the scan netlist to the routed partition. The spine is 54 um wide, because 40 um
cannot hold the 1,401 north-edge pins. The die outline is therefore 239.544 x
276.21 um, a die area of 66,164 um\ :sup:`2`. The run records in ``runs/`` give
the details.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README, with the die
outline above. A later RTL change needs a reason from a sign-off report, a
review finding or a failing test, and is named with that reason in its commit.

Partition outline
-----------------

The four SRAMs of a partition are stacked along its outer edge with a 2 um
halo each, which sets the height to 4 x (28 + 2) = 120 um. The macros are
mirrored so that their pins, all on one long side on M4, face the logic. The
outline is sized for 54% utilisation (cells, taps and macros over the core
area) of the routed partition, which is about 1.2 times the area of the scan
netlist, because scan flops, the clock tree, repair and the hold buffers at the
SRAM inputs are added after synthesis.

====================================== ==================
quantity                               value
====================================== ==================
outline                                80 x 120 um
core area                              9,600 um\ :sup:`2`
macros, 4 x 8.36 x 28                  936 um\ :sup:`2`
cells and macros at 54%                5,184 um\ :sup:`2`
routed standard cells                  4,248 um\ :sup:`2`
largest scan netlist cell area (/ 1.2) 3,540 um\ :sup:`2`
====================================== ==================

The width follows as 9,600 / 120 = 80 um. If the first scan netlist exceeds
3,540 um\ :sup:`2`, the width grows at 120 um height.

Die and spine
-------------

The die is a rectangle of about 212 x 276 um. A spine 40 um wide runs south to
north in the middle. ``u_ch0`` (south) and ``u_ch1`` (north) sit west of it in
orientation R0, ``u_ch2`` and ``u_ch3`` east of it in MY, so that the
spine-facing pins on the partition's east edge face the spine in all four. The
channels between the partitions and the die edge are at most 12 um.

  width = 6 + 80 + 40 + 80 + 6 = 212 um, height = 12 + 120 + 12 + 120 + 12 = 276 um

The spine is split at the middle channel (decision R9). North of it stand client
ingress, steering, the tracker allocation logic and the second stage of the
read-return bus. South of it stand the tracker SRAMs, the slot table and timer
and the first bus stage. The APB registers, alarms, TAP and MBIST controller
stand at the middle channel, where the west-edge ports enter. The bus runs
through the spine on vertical layers, with its first stage about a third of the
way up and its second about two thirds. The DFI pins of the north partitions
route over the south partitions on M7. Scan chains from the west edge cross the
spine, and so the bus, to reach the east partitions.

Pins
----

===== ===================================================== =======
edge  ports                                                 signals
===== ===================================================== =======
north client links (8 x 111), ``rdbus_out`` (513)           1,401
south DFI (4 x 30), ``rdbus_in`` (513)                      633
west  APB (83), test (82), TAP (5), alarms (3), ``clk`` and 175
      ``rst_n``
east  none                                                  0
===== ===================================================== =======

At a spacing of four tracks on M5 (0.192 um) and M7 (0.256 um) the 212 um north
edge holds about 1,930 pins, against 1,401 signals. Each partition has its DFI
pins on its south edge and its other pins on its spine-facing edge.

Routing layers and power
------------------------

The partitions route on M1 to M6, with their supply on M6 and no wire above.
The top routes signals up to M7, and M8 and M9 carry only the power mesh. The
bumps form one array on a 50 um pitch, centred on the die, with VDD and VSS
alternating along every row and column, so that neighbouring bumps of either
supply are 50 um apart. The die holds 5 columns and 6 rows, 30 bumps, 15 of each
supply, with the first bump (VSS) at x = 19.772 um, y = 13.105 um. Each 16 um
pad lies over two M9 straps of its own supply. M8 and M9 straps are 1.8 um wide,
a VSS and a VDD strap every 6 um, a quarter of that pitch either side of each
bump column and row. M7 straps are 0.544 um wide, a pair every 3.6 um.

Static IR drop must stay within 3% per rail at 1.25 times the heavier of two
loads: all 19 SRAMs in MBIST, and four channels commanding every cycle, with 2.5
mW per active SRAM. Drop scales with current, so the limit is 3% / 1.25 = 2.4% at
the load itself. The drops of the two levels add along the path from a bump to a
cell, so the 2.4% is divided between them:

============================================================= ===== =========
path                                                          share at 0.63 V
============================================================= ===== =========
partition grid, from its M6 pins to its cells                 0.7%  4.4 mV
top, from the bumps to the partition pins and the top's cells 1.7%  10.7 mV
total                                                         2.4%  15.1 mV
============================================================= ===== =========

The partition takes the smaller share because its grid is short and dense and
carries only the partition current, while the top mesh carries the current of all four
partitions and the spine from the bumps.

Sign-off counts 2.5 mW for every SRAM in both loads, so the commanding workload
with every SRAM at 2.5 mW bounds both real loads. In MBIST the 19 SRAMs take
47.5 mW at most and the logic around them runs March C- only. The workload keeps
the same 47.5 mW for the SRAMs, though it enables a queue SRAM in only 2 to 4% of
cycles, and adds the logic of four channels commanding every cycle. The static
drop is therefore judged at the workload's power. The split is checked by the IR-drop
analysis at each level, which has not run yet.

Clock tree
----------

``clk`` enters on the west edge at the middle channel. The top's tree runs along
the middle channel to the spine and branches to the four partition clock pins,
which sit at the middle of the spine-facing edge, so the four branches have
equal length. Each partition balances its tree, and the top balances its
branches against the partition's insertion delay, to keep the skew across the
hierarchy within 100 ps. ``pclk`` and ``tck`` drive small trees at the middle
channel. Clock gates (``ICGx1_ASAP7_75t_R`` in ``dmc_clock_gate``) sit on the
queue heads of each client and on idle bank trackers.

Scan
====

There are 40 scan chains. Chain 10p + k is a segment in the top followed by
chain k of partition ``u_ch``\ p (ten chains per partition). Lockup latches
(``DLLx1_ASAP7_75t_R``) are inserted wherever a chain crosses a clock domain or
a partition edge. The chain lengths are within 2% of each other, each segment
is ordered by placement, and scan nets stay within 6% of the routed signal
wirelength. The chains are stitched after placement, so ``scan_out`` is tied to
0 in the RTL. The TAP flops are not on the chains.

Sizing parameter
================

``HEAD_ENTRIES`` is the number of queue heads per client in flops. It is planned
at 2 and may be 1 to 4. It moves the partition size most, because each head
fans in the replicated bank state and takes part in stage two. With one head,
backfill sees only the oldest request of each client and reclaims less. The
first synthesis sets it to the value whose partition count comes nearest
25,000 instances.

============ =================== ======================================
HEAD_ENTRIES partition instances status
============ =================== ======================================
1            14,469              10,531 under 25,000
2 (planned)  21,183              3,817 under 25,000
3            28,596              chosen, nearest to 25,000 (3,596 over)
4            37,229              12,229 over 25,000
============ =================== ======================================

The counts are instances after the first synthesis of the complete partition
RTL, without physical-only cells. ``HEAD_ENTRIES`` is 3. After the later RTL
changes the partition synthesizes to 28,932 instances and the top's own logic
to 29,402, which is above the top's estimate of 17,000 because of the
per-channel ingress entries (C6) and the record valid flops of the tracker
(C5).

Protocol models
===============

Two Murphi models check the protocols before the selector's RTL: ``model/ordering.m``
(request ordering, credits, tracker records and the core reset) and
``model/reclaim.m`` (the two-stage reclaim pipeline, cycle by cycle, with its
bank and rank tables). ``make model`` runs both, and then runs each again with
one rule switched off, where it must fail with the matching counterexample.

============== ========= =========== ========== ==============
model          states    rules fired time       result
============== ========= =========== ========== ==============
``reclaim.m``  2,860,776 8,460,682   53 to 64 s no error found
``ordering.m`` 1,207,137 6,274,143   30 s       no error found
============== ========= =========== ========== ==============

The times are for four verifier threads. Each variant with a rule switched off
failed as listed below.

What they check
---------------

``ordering.m`` checks that one client's requests to one address are issued in
order, that a completion reaches its client with the tag and channel of an
outstanding request, that a completion event retires the record allocated to
that request, that two channels accepting in one cycle do not take one record,
that a whole free word exists whenever a client holds a tracker credit, that the
ingress, queue and tracker credits are conserved and that requests for one
channel do not take another channel's credits. It also checks that the state
after one or two core resets in mid-traffic leads to the full credit count and
that no state is stuck. A message that a state does not expect, such as a
credit beyond the count, a request without a free entry or a completion for an
unknown tag, is an error.

``reclaim.m`` checks the LPDDR5 gaps of the classes of decision R1 (``t_rcd``,
``t_rp``, ``t_ras``, ``t_rc``, ``t_wr``, ``t_rtp``, ``t_ccd``, ``t_rrd``,
``t_wtr``, ``t_rtw`` and the precharge-to-precharge gap) with a monitor that is
separate from the trackers, that ``PRE`` goes to an open bank, ``ACT`` to a
closed one and a column command to the open row of its head, that each command
belongs to a head that is still present, that no backfill command precedes the
column command of an owner head present at the window start (C1), and that this
column command is on DFI by window cycle 7 (C2).

What they leave out
-------------------

``ordering.m`` has two channels, two clients, one ingress entry per channel,
two heads and no SRAM queue, two tracker credits per client (four words of two
records, as many words as tracker credits) and two addresses per channel. Reads and writes are treated alike.
It is untimed, so arbitration, windows and DRAM timing are free choices of
the next step. Completions reach the client at the column command, so the completion
queue is not modelled, and neither are the record data, the watchdog, the
rotation of the word offers, and uncorrectable requests or descriptors. The recovery after a core
reset lasts until both clients have seen ``link_ready`` low.

``reclaim.m`` has one channel with two banks of two rows, two clients with one
head each (so no passing within a client) and gaps of one to three cycles
(``t_rcd`` 2, ``t_rp`` 2, ``t_ras`` 3, ``t_wr`` 3, ``t_rtp`` 1, ``t_ccd`` 2,
``t_rrd`` 2, ``t_wtr`` 3, ``t_rtw`` 2, precharge-to-precharge 2), an intake of
two cycles and a window of 12. ``t_rc`` is ``t_ras`` + ``t_rp``, so it never
holds an activate back across windows (see Window length), and ``t_faw`` is left
out because two banks cannot reach it. Refresh, refresh runs, forced refresh, low power and PHY updates are left out. A head of a client that
does not own the window counts as best effort, and the owner of each window
is a free choice, which covers all tables.

What the writer decided
-----------------------

* An owner head counts as pending only while it fits, so a late owner request
  does not block backfill for the rest of the window.
* The owner also counts as pending while its command is in the command
  register. Without this the model found backfill ahead of the owner's column
  command.
* The stage-one result of the head whose column command is in the command
  register is dropped. Without this the model issued a second column command
  for a head that had left.
* ``PRE`` after ``PRE`` is held back as a class. Without this the model found a
  precharge-to-precharge violation.
* A head may be refilled on the edge on which the previous head leaves, and is
  first a candidate one cycle after it is written.
* Gaps from an activate count from ``ACT-2``, and gaps to an activate end at
  ``ACT-1``.
* The need keeps its closing ``t_rp``. The model with the need ending at the
  recovery and a window of 10 instead of 12 also passes (2,729,476 states).
* Channels that accept in one cycle take the two halves of one whole free
  word. With one word fewer than the tracker credits, the model finds a state in
  which a client holds a credit and no whole word is free.
* Credits are kept per channel, and the full count returns after
  ``link_ready`` rises.

Counterexamples
---------------

Each counterexample is a testbench case, listed in
``tests/cases/model_counterexamples.md``.

=========================================== ========================================== =================
rule switched off                           failure                                    states to failure
=========================================== ========================================== =================
class hold-back (R1)                        ``t_ccd`` or ``t_wtr`` violated            about 170,000
no backfill while the owner is pending (C1) backfill ahead of the owner                28,235
fit test for the owner (C2)                 owner column command after cycle 7         2,283,914
drop the issued head's result               command for a head that has left           1,113
``PRE`` after ``PRE`` hold-back             precharge-to-precharge gap violated        73,547
owner pending while in register             backfill ahead of the owner                30,077
per-channel credits (C6)                    a channel's credit taken by another        3
link-ready protocol (R4)                    credits not conserved after a core reset   154
passing only to another address             request passed an older one to its address 936
distinct halves of one word (C5)            record allocated twice                     38
=========================================== ========================================== =================

The deadlock check was seen to fail on the link-ready variant with the credit
invariants removed. With all credits in use, a core reset then leaves the link
dead.
The states to failure vary between runs, because the verifier runs four threads.
