=========================
cahow-dmc interface
=========================

``cahow_dmc`` connects eight client request links, four DFI command ports,
the read-return bus, APB, the TAP, the scan ports and three alarm outputs. Its
partition ``dmc_channel`` is described at the end. Cycles are ``clk`` cycles
unless a port belongs to another clock, N is a client (0 to 7) and C a channel
(0 to 3).

Top ports
=========

================================================== === ====== ======== ===============================================
port                                               dir width  clock    use
================================================== === ====== ======== ===============================================
``clk``                                            in  1               core clock, 800 MHz
``rst_n``                                          in  1      async    core reset, active low
``pclk``                                           in  1               APB clock, 100 MHz
``presetn``                                        in  1      async    APB reset, active low
``tck``                                            in  1               TAP clock, 25 MHz
``trst_n``                                         in  1      async    TAP reset, active low
``tms``, ``tdi``                                   in  1      ``tck``  TAP mode select and data in
``tdo``                                            out 1      ``tck``  TAP data out, changes on the falling edge
``tdo_en``                                         out 1      ``tck``  ``tdo`` is valid, changes on the falling edge
``cliN_req_valid``                                 in  1      ``clk``  request of client N in this cycle
``cliN_req_data``                                  in  80     ``clk``  request (format below)
``cliN_req_credit``                                out 4      ``clk``  bit C: one credit for channel C returned
``cliN_req_error``                                 out 1      ``clk``  the request sampled two edges earlier was
                                                                       uncorrectable
``cliN_link_ready``                                out 1      ``clk``  link of client N is up
``cliN_cpl_valid``                                 out 1      ``clk``  completion for client N in this cycle
``cliN_cpl_data``                                  out 24     ``clk``  completion (format below)
``dfiC_address``                                   out 14     ``clk``  two CA beats of one command
``dfiC_cs``                                        out 1      ``clk``  a command is on ``dfiC_address``
``dfiC_reset_n``                                   out 1      ``clk``  DRAM reset, held at 1
``dfiC_wck_cs``                                    out 1      ``clk``  WCK rank select
``dfiC_wck_en``                                    out 1      ``clk``  WCK enable
``dfiC_wck_toggle``                                out 2      ``clk``  WCK state (00 static low, 10 toggle)
``dfiC_rddata_en``                                 out 1      ``clk``  read burst enable
``dfiC_wrdata_en``                                 out 1      ``clk``  write burst enable
``dfiC_init_start``                                out 1      ``clk``  PHY initialisation request
``dfiC_init_complete``                             in  1      ``clk``  PHY initialised
``dfiC_ctrlupd_req``                               out 1      ``clk``  controller update request
``dfiC_ctrlupd_ack``                               in  1      ``clk``  controller update acknowledge
``dfiC_phyupd_req``                                in  1      ``clk``  PHY update request
``dfiC_phyupd_ack``                                out 1      ``clk``  PHY update granted
``dfiC_lp_ctrl_req``                               out 1      ``clk``  low-power request
``dfiC_lp_ctrl_ack``                               in  1      ``clk``  low-power acknowledge
``rdbus_in_valid``, ``rdbus_in_data``              in  1, 512 ``clk``  read-return bus from the memory data path
``rdbus_out_valid``, ``rdbus_out_data``            out 1, 512 ``clk``  read-return bus, two cycles later
``apb_psel``, ``apb_penable``, ``apb_pwrite``      in  1      ``pclk`` APB control
``apb_paddr``                                      in  12     ``pclk`` byte address
``apb_pwdata``                                     in  32     ``pclk`` write data
``apb_prdata``                                     out 32     ``pclk`` read data
``apb_pready``, ``apb_pslverr``                    out 1      ``pclk`` transfer done, error
``alarm_error``, ``alarm_warning``, ``alarm_info`` out 1      ``clk``  graded alarms, level
``scan_en``, ``test_mode``                         in  1               scan shift enable, test mode
``scan_in``                                        in  40     ``clk``  scan chain inputs
``scan_out``                                       out 40     ``clk``  scan chain outputs (tied to 0 before stitching)
================================================== === ====== ======== ===============================================

The outputs of the ``clk`` domain are driven from registers. During a core
reset the ``clk`` outputs hold their reset values: ``cliN_link_ready``,
``cliN_req_credit``, ``cliN_req_error``, ``cliN_cpl_valid``, ``rdbus_out_valid``
and the alarms at 0, and the DFI outputs at the idle values given below.

Request link
============

Request format
--------------

A request is a ``request_t`` of 80 bits, 72 payload bits under the (80,72) code.

======= =============== ============================================================
bits    field           meaning
======= =============== ============================================================
[39:0]  ``address``     byte address
[40]    ``write``       1 for a write, 0 for a read
[41]    ``best_effort`` 1 if the request may be served as backfill in other clients'
                        windows
[49:42] ``tag``         client tag, returned in the completion
[71:50] ``reserved``    must be 0
[79:72] ``check``       SEC-DED check bits over [71:0]
======= =============== ============================================================

============ =====================================================
address bits field
============ =====================================================
[4:0]        byte within the 32-byte burst, ignored
[10:5]       column (6 bits)
[12:11]      channel
[16:13]      bank (bits [16:15] bank group, [14:13] bank in group)
[34:17]      row (18 bits)
[39:35]      must be 0
============ =====================================================

A request is decoded in the cycle after it is sampled. A single error is
corrected and the request is served with status ``DONE_CORRECTED_REQUEST``. A
request whose address bits [39:35] or reserved bits are not 0 after correction
is dropped with ``DROPPED_ADDRESS``, also when a single error was corrected in
it, and then raises both ``request_corrected`` and ``address_error``. A dropped
request takes an ingress entry of its channel and returns its credit like any
other. Its completion carries the tag, channel and write bit as received, after
correction.

No field of an uncorrectable request can be trusted, its channel bits
included, so the block answers it by its timing alone. It takes no ingress
entry, returns no credit and gets no completion. For an uncorrectable request
sampled at edge n, ``cliN_req_error`` is high in the cycle after edge n + 1,
for one cycle. The client, which knows the tag and channel of every request it
sent, then takes that request as dropped with status
``DROPPED_UNCORRECTABLE_REQUEST``. ``cliN_req_error`` is 0 while
``cliN_link_ready`` is low.

Credits and link ready
----------------------

Each link has two ingress entries per channel, and a client holds two credits
per channel while its link is up.

* A client sends a request for channel C only with a channel-C credit, and at
  most one request per cycle (``cliN_req_valid`` = 1 for one cycle).
* A client sends a request that is not best effort only to a channel where the
  committed table gives it a window. Any other such request is never served and
  holds its tracker record.
* A one-cycle pulse on ``cliN_req_credit[C]`` returns one channel-C credit.
  Several bits can pulse in one cycle.
* A pulse on ``cliN_req_error`` returns no credit from the block. The client
  puts back the credit that it spent on the uncorrectable request, on the
  channel that it sent the request to. Because every request needs a credit,
  the client's credit count of each channel then equals the free ingress
  entries of its link on that channel.
* When a request leaves its entry at edge m (granted, or dropped once its
  completion has been taken), its credit bit is high in the cycle after edge
  m + 1. A request sampled at edge n and granted at once leaves at edge n + 1,
  so its credit is high in the cycle after edge n + 2, and the next request sent
  with that credit is sampled at edge n + 4 at the earliest. With its two
  credits a client can therefore send to one channel in two cycles of every
  four, and a channel takes a request in every cycle when two clients send to
  it, as the throughput goal assumes (specification, Pipeline and latency).
* ``cliN_link_ready`` is low while the core is in reset or recovering. While it
  is low the client clears its credit count and its outstanding requests, and
  the block accepts nothing on the link.
* After ``cliN_link_ready`` rises, the block returns the full count, one credit
  per cycle, to channels 0, 1, 2, 3, 0, 1, 2, 3 in the eight cycles that follow.
  A request sent in the first cycle after its credit arrives is taken.

Completions
===========

A completion is a ``completion_t`` of 24 bits.

======= ============ ===========================================================
bits    field        meaning
======= ============ ===========================================================
[7:0]   ``tag``      tag of the request
[10:8]  ``status``   table below
[12:11] ``channel``  channel of the request
[20:13] ``slot``     slot index of the window in which the column command issued
[21]    ``write``    1 for a write
[22]    ``row_hit``  0 if the column command is the first to its row since the
                     row's ``ACT``, whichever access issued it, and 1 otherwise
[23]    ``backfill`` 1 if the column command issued in a window owned by another
                     client
======= ============ ===========================================================

==== ==================================== ==========================================================
code status                               meaning
==== ==================================== ==========================================================
0    ``DONE``                             served
1    ``DONE_CORRECTED_REQUEST``           served after a single error was corrected at the ingress
2    ``DONE_CORRECTED_DESCRIPTOR``        served after a single error was corrected in the queue,
                                          whether or not one was also corrected at the ingress
4    ``DROPPED_UNCORRECTABLE_REQUEST``    not sent (answered on ``cliN_req_error``, no completion)
5    ``DROPPED_ADDRESS``                  dropped at the ingress, address or reserved bits not 0
6    ``DROPPED_UNCORRECTABLE_DESCRIPTOR`` not sent (an uncorrectable descriptor gives no completion)
==== ==================================== ==========================================================

For a dropped request ``slot``, ``row_hit`` and ``backfill`` are 0. A
completion is sent for each request except an uncorrectable one and one whose
descriptor became uncorrectable. It is sent when the column command is on DFI,
or when the request is dropped at the ingress. A column command's completion reaches the
port through a two-entry completion queue of its channel, and each client port
sends one completion per cycle, taking the queue heads of its client in a turn
that moves one channel every cycle. A dropped request's completion waits only
in cycles in which its port sends a column completion of the same client. There
is no back-pressure, because a client reserves room for a completion when it
sends the request.

SEC-DED codes
=============

The three codes are extended Hamming codes. For ``DATA_WIDTH`` data bits, R is
the least number with 2\ :sup:`R` >= ``DATA_WIDTH`` + R + 1, and the code has
R + 1 check bits. Hamming positions run from 1. Positions that are powers of two
belong to the check bits, and the data bits d[0], d[1], ... fill the other
positions in ascending order (d[0] at 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4]
at 9 and so on). check[i] for i < R is the XOR of the data bits whose position
has bit i set. check[R] is the XOR of all data bits and of check[R-1:0]. A
codeword is {check, data} with the data in the low bits.

======= ============================ = ============= ===============================================
code    use                          R last position codeword
======= ============================ = ============= ===============================================
(80,72) request link                 7 79            ``cliN_req_data`` = {check[7:0], payload[71:0]}
(64,57) descriptor in the queue SRAM 6 63            {check[6:0], ``descriptor_t``}
(8,4)   slot table field             3 7             {check[3:0], refresh, owner[2:0]}
======= ============================ = ============= ===============================================

The check bits are the XOR of the data bits selected by these masks (bit j of
a mask selects d[j]):

========= ============================== ========================== ========
check bit (80,72)                        (64,57)                    (8,4)
========= ============================== ========================== ========
0         ``72'haa_ab55_5555_56aa_ad5b`` ``57'h155_5555_56aa_ad5b`` ``4'hb``
1         ``72'hcc_cd99_9999_9b33_366d`` ``57'h199_9999_9b33_366d`` ``4'hd``
2         ``72'hf0_f1e1_e1e1_e3c3_c78e`` ``57'h1e1_e1e1_e3c3_c78e`` ``4'he``
3         ``72'hff_01fe_01fe_03fc_07f0`` ``57'h1fe_01fe_03fc_07f0`` overall
4         ``72'h00_01ff_fe00_03ff_f800`` ``57'h1ff_fe00_03ff_f800``
5         ``72'h00_01ff_ffff_fc00_0000`` ``57'h1ff_ffff_fc00_0000``
6         ``72'hff_fe00_0000_0000_0000`` overall
7         overall
========= ============================== ========================== ========

======= ============================== =========
code    data                           check
======= ============================== =========
(80,72) ``72'h0``                      ``8'h00``
(80,72) ``72'h1``                      ``8'h83``
(80,72) ``72'ha5_a5a5_a5a5_a5a5_a5a5`` ``8'hd1``
(80,72) all ones                       ``8'hff``
(64,57) ``57'h1``                      ``7'h43``
(64,57) all ones                       ``7'h7f``
(8,4)   ``4'h1``                       ``4'hb``
(8,4)   ``4'h5``                       ``4'h5``
(8,4)   ``4'hf``                       ``4'hf``
======= ============================== =========

Decoding recomputes check[R-1:0] from the received data. The syndrome s is the
XOR of the received and recomputed check[R-1:0], and p is the XOR of all
received bits.

= ======================= ===========================================================
p s                       outcome
= ======================= ===========================================================
0 0                       no error
1 0                       single error in check[R], corrected (the data is unchanged)
1 a power of two          single error in that check bit, corrected
1 the position of d[j]    single error, d[j] is inverted
1 above the last position uncorrectable
0 not 0                   uncorrectable
= ======================= ===========================================================

DFI command port
================

Each channel has one DFI 5.0 command port at a frequency ratio of 1:1 with
``clk`` equal to the DRAM CK. The block issues at most one command per cycle.

Command encoding
----------------

A command occupies one cycle with ``dfiC_cs`` = 1. ``dfiC_address[6:0]``
carries CA[6:0] of the first beat (rising CK edge) and ``dfiC_address[13:7]``
CA[6:0] of the second beat (falling edge). In a cycle without a command
``dfiC_cs`` and ``dfiC_address`` are 0. The opcode bits and the operand
positions on CA[6:0] are those of the LPDDR5 command truth table for BL16 in
bank-group mode. The block uses these commands:

========= ======================================== ===========================================================
command   operands                                 issued
========= ======================================== ===========================================================
``ACT-1`` bank[3:0], row[17:11]                    first cycle of an activate
``ACT-2`` row[10:0]                                cycle after ``ACT-1``
``RD16``  bank[3:0], column[5:0], auto precharge 0 read column access
``WR16``  bank[3:0], column[5:0], auto precharge 0 write column access
``PRE``   bank[3:0], all banks 0                   precharge of one bank
``PREab`` all banks 1                              before a refresh, in the core reset recovery and before low
                                                   power while a bank is open
``REFab`` all banks 1                              refresh of all banks
``CAS``   ``WS_FS`` = 1                            WCK start, after ready and after low power
========= ======================================== ===========================================================

Each column access is one ``RD16`` or ``WR16`` alone, because the WCK runs
continuously while the channel is up. The gap rules between the commands are
given by the timing registers and are listed in the specification.

Idle values and signals
-----------------------

============================= ========== ==========================================================
signal                        idle value behaviour
============================= ========== ==========================================================
``dfiC_cs``, ``dfiC_address`` 0          command cycles only
``dfiC_reset_n``              1          never driven low by the block (DRAM reset is the PHY's)
``dfiC_wck_cs``               0          1 while the WCK runs
``dfiC_wck_en``               0          1 from the ``CAS`` with ``WS_FS`` until the channel enters
                                         low power or resets
``dfiC_wck_toggle``           00         10 (toggle) while ``dfiC_wck_en`` is 1
``dfiC_wrdata_en``            0          high for the two cycles after a ``WR16``
``dfiC_rddata_en``            0          high for the two cycles after a ``RD16``
``dfiC_init_start``           0          initialisation handshake below
``dfiC_ctrlupd_req``          0          controller update handshake below
``dfiC_phyupd_ack``           0          PHY update handshake below
``dfiC_lp_ctrl_req``          0          low-power handshake below
============================= ========== ==========================================================

The data enables start in the cycle after the column command, so the PHY must
use a write latency (``tphy_wrlat``) and a read enable delay (``trddata_en``)
of one cycle and add the device latencies itself.

Handshakes
----------

Initialisation. After a core reset, if ``dfiC_init_complete`` is 0 the block
drives ``dfiC_init_start`` = 1 until ``dfiC_init_complete`` is 1, and issues no
command before that. If ``dfiC_init_complete`` is already 1 it does not assert
``dfiC_init_start``. The recovery sequence of the specification follows.

Controller update. The block raises ``dfiC_ctrlupd_req`` once in each refresh
run, in the cycle after the run's first ``REFab``, so that the update falls
inside that ``REFab``'s ``t_rfc``. In a run with no refresh owed it is raised
in window cycle 3 of the run's first window (see Refresh in the
specification), and in a run that owes refreshes but fits no ``REFab``, in the
cycle after its ``PREab``. ``dfiC_ctrlupd_req`` falls two cycles after
``dfiC_ctrlupd_ack`` falls, but not before it has been high for 9 cycles, and
after 64 cycles (``tctrlupd_max``) in any case, even while ``dfiC_ctrlupd_ack``
is still high. The PHY must therefore complete a controller update within 64
cycles.

PHY update. When ``dfiC_phyupd_req`` is 1, the block raises ``dfiC_phyupd_ack``
in a refresh run, after the run's controller update, where it holds back no
``REFab`` that the run owes (in the cycle after a later ``REFab``, when no
refresh is owed, or when no further ``REFab`` fits in the run), and only at an
edge 66 or more cycles before the run ends. In a run that still owes a refresh
after its last ``REFab`` that fits, no further ``REFab`` fits once fewer than
``t_rfc`` cycles of the run are left. While the schedule is stopped and no
command is pending it raises ``dfiC_phyupd_ack`` at once. A request that comes
too late in a run waits for the next run. The block issues no command while
``dfiC_phyupd_ack`` is 1, and lowers it in the cycle after ``dfiC_phyupd_req``
falls. The PHY must lower ``dfiC_phyupd_req`` at most 64 cycles after
``dfiC_phyupd_ack`` rises, which keeps the update inside the run and the next
window free. A PHY update granted while the schedule is stopped may hold the
bus for up to 64 cycles after ``run`` is set, and the first windows lose those
cycles.

Low power. While ``CONTROL.lp_request`` is 1, the schedule is stopped and no
refresh is owed, the block issues ``PREab`` if a bank is open, then stops the
WCK and raises ``dfiC_lp_ctrl_req``. ``dfiC_wck_en`` falls at the edge at which
``dfiC_lp_ctrl_req`` rises, so it is 0 in the first cycle of the request.
``PREab`` is left out when no bank is open, so after a refresh that woke the
channel it enters low power again after the ``REFab``. The block issues no
command while ``dfiC_lp_ctrl_req`` or ``dfiC_lp_ctrl_ack`` is 1. When ``lp_request`` falls,
``run`` is set or a refresh becomes owed, it lowers ``dfiC_lp_ctrl_req``, waits
for ``dfiC_lp_ctrl_ack`` to fall and restarts the WCK with ``CAS`` before the
next column command.

Read-return bus
===============

``rdbus_in_valid`` and ``rdbus_in_data`` pass through two register stages to
``rdbus_out_valid`` and ``rdbus_out_data``, two cycles later and unchanged. The
valid stages are reset by the core reset, the data stages have no reset. The
block does not interpret the bus.

APB registers
=============

The APB port follows AMBA 3 APB with ``apb_pready`` and ``apb_pslverr``. Every
register lives in the core domain and is reached through one synchronised
access path, so each access inserts wait states until the core has answered.
``apb_paddr[1:0]`` are ignored.

An access completes with ``apb_pslverr`` = 1, without effect and with read
data 0, when the core is in reset (the ID register included), when the address
is not in the map, when a write goes to ``TIMING0`` to ``TIMING4`` or
``SLOT_DATA`` while ``STATUS.running`` is 1, when a write goes to ``TIMING0``
to ``TIMING4`` while ``STATUS.commit_busy`` is 1, and when ``SLOT_DATA`` is
read or written while ``STATUS.commit_busy`` is 1. A write to ``SLOT_DATA`` is
also refused while ``CONTROL.run`` is 1, because the slot timer may already be
reading the table. Writes to read-only registers are ignored without error.

Register map
------------

============== ==================== ====== =============== ==========================================================
address        register             access reset           fields
============== ==================== ====== =============== ==========================================================
``0x000``      ``ID``               RO     ``0x0CA4_D001`` identification
``0x004``      ``CONTROL``          RW     ``0x0000_0000`` [0] run, [1] commit, [2] lp_request, [5:4] inject channel,
                                                           [7:6] inject kind, [9:8] slot inject kind
``0x008``      ``STATUS``           RO     ``0x0000_0000`` [0] running, [1] commit_busy, [2] commit_ok, [3]
                                                           commit_error, [4] link_ready
``0x00C``      ``TIMING0``          RW     ``0x2211_0F62`` [7:0] window_length, [13:8] t_rcd, [21:16] t_rp, [29:24]
                                                           t_ras
``0x010``      ``TIMING1``          RW     ``0x0408_2833`` [6:0] t_rc, [13:8] t_wr, [21:16] t_rtp, [29:24] t_ccd
``0x014``      ``TIMING2``          RW     ``0x1004_0E14`` [5:0] t_wtr, [13:8] t_rtw, [21:16] t_rrd, [29:24] t_faw
``0x018``      ``TIMING3``          RW     ``0x030C_00E0`` [8:0] t_rfc, [28:16] t_refi
``0x01C``      ``TIMING4``          RW     ``0x0000_0008`` [3:0] refresh_postpone_limit
``0x020`` + 4N ``LATENCY_BOUND``\ N RW     ``0x0003_FFFF`` [17:0] bound in cycles for client N
``0x040``      ``SLOT_ADDR``        RW     ``0x0000_0000`` [7:0] slot table entry
``0x044``      ``SLOT_DATA``        RW                     write [15:0] fields, read [15:0] corrected fields and [16]
                                                           corrected error seen
``0x050``      ``ALARM_STATUS``     W1C    ``0x0000_0000`` one bit per source (table below)
``0x054``      ``ALARM_MASK``       RW     ``0x0007_071F`` same bits, 1 enables the source on its output
``0x058``      ``ERROR_COUNT``      RO     ``0x0000_0000`` [15:0] cycles with an error event, saturating
``0x05C``      ``WARNING_COUNT``    RO     ``0x0000_0000`` [15:0] cycles with a warning event, saturating
``0x060``      ``INFO_COUNT``       RO     ``0x0000_0000`` [15:0] cycles with an info event, saturating
============== ==================== ====== =============== ==========================================================

Unused bits read 0 and ignore writes. The reset values are the register values
after a core reset. An APB reset alone does not change them.

CONTROL. ``run`` starts the schedule when a committed table exists and stops
it at the end of the current window when cleared. ``commit`` is write-one,
reads 0 and starts the commit check when ``running`` is 0 (it is ignored while
running). ``lp_request`` allows low power while stopped. The inject fields
plant errors for tests. Kind 01 inverts one bit and 10 two bits, while 00 and
11 inject nothing, and a written 11 reads as 00. ``inject kind`` applies to the next descriptor written to the
queue SRAM of channel ``inject channel`` (data bit 0, or bits 0 and 1) and
``slot inject kind`` to the next slot table write (bit 0, or bits 0 and 1, of
channel 0's field). Each inject field reads its kind until the injection is
made and then clears.

STATUS. ``running`` is 1 from the cycle after ``run`` is set with a committed
table, while the first window's entries are read, until the window in which
``run`` is cleared ends, and stays 1 when ``run`` is set again before that end.
``commit_ok`` and ``commit_error`` give the result of the last commit and clear
when a commit starts. A read that shows ``commit_busy`` = 0 after a commit also
shows its result. On ``commit_ok`` the staged timing becomes the committed
timing. A commit fails when a channel has no refresh run, has no slot that is
not refresh or has runs too far apart, when a field of the table is
uncorrectable, when ``window_length`` is below the minimum of the
specification's window rule (which counts ``t_rc``, ``t_rrd`` and ``t_faw``),
when ``t_ccd``, ``t_rtw`` or ``t_wtr`` is below 4, or when ``t_rfc`` is below
69. A failed commit raises no alarm for the rule that it fails, but the check's
reads raise ``slot_corrected`` and ``slot_uncorrectable`` for the fields that
they find in error. A failed commit leaves the committed timing in force. A
timing write is never refused for its value, and reads back as written.
``link_ready`` is 1 while the links are up.

``commit_busy`` is 1 during the check. The check reads the table from entry 0,
one entry in six cycles. A run start is a refresh slot after a slot that is not
refresh, and entry 0 is never one. For each channel the check ends on the entry
one table after the channel's first run start, and the check reads up to the
latest of these ends, or up to entry 512 when a channel has no run start. Each
round in which at least one channel repays a refresh adds two cycles, and the
result takes two more. A table with runs of three slots every 52 slots from
slot 0, for example, is read from entry 0 to entry 308, which at the reset
timing takes 309 x 6 + 5 x 2 + 2 = 1,866 cycles. One channel repays at most
floor((255 x ``window_length`` - 3 - max(``t_rp``, 2)) / ``t_rfc``) refreshes
in the check, so the check lasts at most 3,080 + 8 times that count cycles,
which is 3,968 cycles (5.0 us) at the reset timing. A check of a timing that
the rules refuse repays nothing, so it lasts at most 3,080 cycles.

TIMING0 to TIMING4. Gaps are in cycles, counted from the cycle of the first
command to the cycle of the second (from ``ACT-2`` for a gap that starts at an
activate, to ``ACT-1`` for a gap that ends at one). The registers are written
while stopped and take effect at a commit that passes. The reset values are
safe for an LPDDR5-6400 device (CK 800 MHz, WCK:CK 4:1, bank-group mode, BL16,
read latency 17, write latency 9) of up to 16 Gb per channel at any temperature,
and software programs the values of the attached device.

========================== ===== ============== ========================================================
field                      reset first to       basis
                                 second command
========================== ===== ============== ========================================================
``window_length``          98    cycles per     derived in the specification
                                 slot
``t_rcd``                  15    ``ACT-2`` to   18 ns
                                 ``RD16`` or
                                 ``WR16``, same
                                 bank
``t_rp``                   17    ``PRE`` or     21 ns (all banks)
                                 ``PREab`` to
                                 ``ACT-1`` or
                                 ``REFab``
``t_ras``                  34    ``ACT-2`` to   42 ns
                                 ``PRE``, same
                                 bank
``t_rc``                   51    ``ACT-2`` to   ``t_ras`` + ``t_rp``
                                 ``ACT-1``,
                                 same bank
``t_wr``                   40    ``WR16`` to    write latency 9, burst 2, 1, 34 ns
                                 ``PRE``, same
                                 bank
``t_rtp``                  8     ``RD16`` to    burst 2, 7.5 ns
                                 ``PRE``, same
                                 bank
``t_ccd``                  4     column to      same-group gap for BL16
                                 column of the
                                 same kind
``t_wtr``                  20    ``WR16`` to    write latency 9, burst 2, 10 ns, 1
                                 ``RD16``
``t_rtw``                  14    ``RD16`` to    read latency 17, burst 2, 4, less write latency 9
                                 ``WR16``
``t_rrd``                  4     ``ACT-2`` to   5 ns
                                 ``ACT-1``, any
                                 banks
``t_faw``                  16    first to fifth 20 ns
                                 activate
``t_rfc``                  224   ``REFab`` to   280 ns (16 Gb)
                                 the next
                                 command
``t_refi``                 780   refresh        0.976 us, the 3.9 us interval at the 0.25x rate of a hot
                                 interval       device
``refresh_postpone_limit`` 8     owed refreshes LPDDR5 allows 8
                                 before a
                                 forced one
========================== ===== ============== ========================================================

TIMING4. A ``refresh_postpone_limit`` of 0 turns forced refresh off.

LATENCY_BOUND. The watchdog raises ``latency_bound`` at each visit of a record
older than this bound, as described in the specification. At the reset value
it raises nothing.

SLOT_ADDR and SLOT_DATA. A ``SLOT_DATA`` write stores the four fields
{refresh, owner[2:0]} of entry ``SLOT_ADDR``, channel C in bits [4C+3:4C], adds
the check bits and increments ``SLOT_ADDR`` (255 wraps to 0). A read returns
the decoded fields of entry ``SLOT_ADDR`` and does not increment it. Bit 16 is
1 when a field of that entry had a corrected error. An uncorrectable field
raises ``slot_uncorrectable`` and reads its stored data bits.

ALARM_STATUS, ALARM_MASK and the counters. A source event sets its status bit
whatever the mask, and a status bit stays set until software writes 1 to it. An
event in the cycle of the clearing write leaves the bit set. Each counter adds
one in each cycle that has at least one new event of its grade, stops at
``0xFFFF`` and is cleared by a write of any value. An event in the cycle of the
clearing write leaves the counter at 1.

=== ============================ =======
bit source                       grade
=== ============================ =======
0   ``descriptor_uncorrectable`` error
1   ``slot_uncorrectable``       error
2   ``refresh_forced``           error
3   ``mbist_fail``               error
4   ``completion_overflow``      error
8   ``latency_bound``            warning
9   ``request_uncorrectable``    warning
10  ``address_error``            warning
16  ``request_corrected``        info
17  ``descriptor_corrected``     info
18  ``slot_corrected``           info
=== ============================ =======

Slot table format
=================

The slot table is one ``fakeram7_256x32``. Word S holds entry S, and byte C
holds channel C's field:

=========== =======================================================
word bits   field
=========== =======================================================
[8C+2:8C]   owner of channel C (client 0 to 7)
[8C+3]      refresh: the slot is part of a refresh run of channel C
[8C+7:8C+4] check bits of the (8,4) code over [8C+3:8C]
=========== =======================================================

Alarm outputs
=============

``alarm_error``, ``alarm_warning`` and ``alarm_info`` are registered levels:
each is the OR of the status bits of its grade that are enabled in
``ALARM_MASK``. An event at edge n shows on the output after edge n + 1. The
receiver synchronises the outputs to its own clock.

TAP and MBIST
=============

The TAP follows IEEE 1149.1 without a boundary register. The instruction
register has 4 bits and captures ``0001``. After a TAP reset IDCODE is selected.
Codes not in the table select BYPASS.

The TAP's registers are reset by ``trst_n`` alone, and the block has no
power-on reset for them, so ``trst_n`` must be low at power-up to put the TAP in
Test-Logic-Reset, as IEEE 1149.1 requires. A TAP that powered up in a
data-register state with ``MBIST_CONTROL`` selected would start a run on the
first walk with ``tms`` high, which overwrites every SRAM while the schedule
runs.

The TAP is reset as soon as ``trst_n`` falls and is released through a
two-stage synchroniser on ``tck``. It stays in Test-Logic-Reset at the first
two rising edges of ``tck`` after ``trst_n`` rises and follows ``tms`` from the
third. When the release falls within the recovery time before the first edge,
the TAP follows ``tms`` from the fourth edge.

``tdo_en`` is 1 from the falling edge of ``tck`` after the TAP enters
Shift-IR or Shift-DR until the falling edge after it leaves that state, and 0
in every other state and while ``trst_n`` is low. ``tdo`` changes on the same
falling edges. The SoC's TAP chain or pad drives ``tdo`` off the die only while
``tdo_en`` is 1.

================= ======== =====================================================
instruction       code     data register
================= ======== =====================================================
``BYPASS``        ``1111`` 1 bit
``IDCODE``        ``0001`` 32 bits, ``0x1CA4_D001``: version 1, part ``0xCA4D``,
                           manufacturer 0, bit 0 = 1
``MBIST_CONTROL`` ``1000`` 1 bit, Update-DR with 1 starts a run
``MBIST_STATUS``  ``1001`` 21 bits, captured in Capture-DR
================= ======== =====================================================

================= ========================================================
MBIST_STATUS bits meaning
================= ========================================================
[0]               done: the last run has ended
[1]               pass: the last run ended with no failing SRAM
[17:2]            fail flag of queue SRAM k of channel c at bit 2 + 4c + k
[18]              fail flag of the slot table
[20:19]           fail flags of tracker SRAMs 0 and 1
================= ========================================================

The manufacturer field is 0 because no JEDEC code is assigned. A start while a
run is in progress is ignored. A start clears the fail flags, done and pass. A
failing run also raises ``mbist_fail``. A core reset or a TAP reset aborts a
run and clears done.

BIST access sequence
--------------------

With ``clk`` at 800 MHz, the core out of reset and the schedule stopped:

#. Pulse ``trst_n`` low and hold ``tms`` high for three ``tck`` cycles after
   its release, or hold ``tms`` high for five ``tck`` cycles, to reach
   Test-Logic-Reset.
#. Go to Run-Test/Idle and shift ``1000`` (MBIST_CONTROL) into the instruction
   register.
#. Shift 1 into the data register and pass Update-DR. The run starts.
#. Stay in Run-Test/Idle for at least 100 ``tck`` cycles (4 us at 25 MHz). A
   run takes 2,560 ``clk`` cycles (3.2 us).
#. Shift ``1001`` (MBIST_STATUS) into the instruction register, then capture and
   shift out 21 bits, bit 0 first. A passing run reads done = 1, pass = 1 and
   all fail flags 0.
#. Apply a core reset and write and commit the slot table before the schedule
   is started again, because the run has overwritten all SRAMs.

Test ports
==========

In the shift and capture modes ``test_mode`` is 1, the reset synchronisers pass
their ports, and ``clk`` and ``pclk`` are driven in phase at 100 MHz. With
``scan_en`` = 1 chain k shifts from ``scan_in[k]`` to ``scan_out[k]``. Chain
10p + k runs through a segment in the top and then chain k of ``u_ch``\ p.

Partition ports
===============

``dmc_channel`` is instantiated four times as ``u_ch0`` to ``u_ch3`` with
``channel_id`` tied to the instance number.

================================================ === ============================ =========================================================
port                                             dir width                        use
================================================ === ============================ =========================================================
``clk``, ``rst_n``                               in  1                            core clock, synchronised and staged core reset
``channel_id``                                   in  2                            tied channel number
``test_mode``, ``scan_en``                       in  1                            test mode, scan shift
``scan_in``, ``scan_out``                        in, 10                           chains 0 to 9 (``scan_out`` tied to 0 before stitching)
                                                 out
``timing``                                       in  ``TIMING_WIDTH`` (101)       committed ``dram_timing_t``
``run``, ``lp_request``                          in  1                            schedule running, low power allowed
``slot_strobe``                                  in  1                            window cycle 0 begins three cycles later
``slot_owner``, ``slot_refresh``, ``slot_index`` in  3, 1, 8                      owner, refresh flag and index of that window (decoded),
                                                                                  in a refresh window the owner field holds the number of
                                                                                  refresh slots that follow in the run (0 to 7)
``req_valid``, ``req_client``                    in  1, 3                         steered request and its client
``req_data``                                     in  ``CHANNEL_REQUEST_WIDTH``    ``channel_request_t``
                                                     (47)
``credit_return``                                out 8                            bit n: one descriptor of client n left the partition
``cpl_valid``, ``cpl_event``                     out 1,                           ``channel_completion_t``
                                                     ``CHANNEL_COMPLETION_WIDTH``
                                                     (36)
``ready``                                        out 1                            recovery done, channel up
``alarm``                                        out ``CHANNEL_ALARM_WIDTH``      ``channel_alarm_t``, one-cycle events
                                                     (3)
``inject``                                       in  2                            one-cycle pulse: kind for the next descriptor written
``inject_done``                                  out 1                            one-cycle pulse: a planted error reached the queue SRAM
``mbist``, ``mbist_fail``                        in, ``MBIST_BUS_WIDTH`` (14),    MBIST bus, sticky fail flags of SRAMs 0 to 3
                                                 out 4
DFI ports                                                                         as the top's ``dfiC_*`` ports, without the channel number
================================================ === ============================ =========================================================

======================== ==== ===========================================================
format                   bits fields, from the top bit down
======================== ==== ===========================================================
``channel_request_t``    47   record [46:38] ({SRAM, word, half}), tag [37:30],
                              best_effort [29], write [28], row [27:10], bank [9:6],
                              column [5:0]
``descriptor_t``         57   stamp [56:47] (accept cycle, low 10 bits), request [46:0]
``channel_completion_t`` 36   client [35:33], record [32:24], completion [23:0]
``dram_timing_t``        101  refresh_postpone_limit [100:97], t_refi [96:84], t_rfc
                              [83:75], t_faw [74:69], t_rrd [68:63], t_rtw [62:57], t_wtr
                              [56:51], t_ccd [50:45], t_rtp [44:39], t_wr [38:33], t_rc
                              [32:26], t_ras [25:20], t_rp [19:14], t_rcd [13:8],
                              window_length [7:0]
``mbist_bus_t``          14   clear [13], compare [12], background [11], read [10], write
                              [9], address [8:1], select [0]
``channel_alarm_t``      3    refresh_forced [2], descriptor_uncorrectable [1],
                              descriptor_corrected [0]
======================== ==== ===========================================================

Where requests meet
===================

============================================================= ================================================================================
case                                                          outcome
============================================================= ================================================================================
one client, one address (same channel)                        issued and completed in the order sent
one client, different addresses in one channel                order free: a head may pass an older head of the same client that differs in
                                                              bank, row or column
one client, different channels                                order free
different clients, one address                                order free, as the schedule gives it
requests of several clients for one channel in one cycle      the window's owner is granted first, the others round-robin, one per cycle
one client's requests on more channels than tracker credits   granted on as many channels as it has credits, which take its requests in a
                                                              turn that moves one channel every cycle
completions of one client from several channels in one cycle  queued and sent one per cycle in the order of the channel turn
several channels allocating records in one cycle              distinct records: the accepting channels take the halves of the words offered by
                                                              the two SRAMs in channel order, and when one SRAM offers a word only two
                                                              channels accept
record write and watchdog read of one word in one cycle       the read returns the old data and the watchdog skips the record
APB write to the slot table or timing registers while running refused with ``apb_pslverr`` = 1, nothing changes and ``SLOT_ADDR`` does not
                                                              increment
APB access to the slot table during a commit check            refused with ``apb_pslverr`` = 1
slot timer read and APB write of one slot table entry         cannot meet: APB writes only while stopped, the timer reads only while running
APB read and write of one slot table entry                    cannot meet: APB transfers are sequential
read and write of one address in one cycle of a two-port SRAM the read returns the old data
alarm event and its clearing write in one cycle               the status bit stays set, a counter becomes 1
credit pulse and a new request of one link in one cycle       independent, a request uses only a credit that arrived in an earlier cycle
MBIST start while a run is in progress                        ignored
APB access during a core reset                                ``apb_pslverr`` = 1
============================================================= ================================================================================
