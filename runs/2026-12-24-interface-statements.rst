Statements of the specification and interface checked against the RTL
======================================================================

The pipeline, selection, refresh, commit check, low-power, request and
completion paragraphs of the specification and the interface specification
were corrected and completed on commit cef9521. The RTL and the testbench are
unchanged. Each new statement was checked by reading the RTL unit that makes
it true (``dmc_command_gen``, ``dmc_backfill_select``, ``dmc_refresh``,
``dmc_slot_sequencer``, ``dmc_slot_timer``, ``dmc_slot_table``,
``dmc_dfi_control``, ``dmc_ingress``, ``dmc_tracker``, ``dmc_tap``). Four of
them were also seen in runs of the top-level bench (``tools/bench_one.sh``).
Those runs used local changes to ``tb/`` that print the lines below and are not
kept.

Commit check length
-------------------

A task committed six tables at the reset timing and one with ``t_rfc`` = 0,
and the bench timed ``commit_busy`` in the slot table unit:

====================================================== ============ ===========
table                                                  busy cycles  result
====================================================== ============ ===========
runs of 3 slots every 52 slots from slot 0             1,866        commit_ok
runs of 3 slots every 52 slots from slot 49            1,846        commit_ok
run 255 to 1, runs of 3 slots every 52 from slot 50    1,854        commit_ok
channel 0 with no refresh slot                         3,090        commit_error
channel 0 all refresh                                  3,090        commit_error
channels 1 to 3 each one run of 255 slots, 0 none      3,610        commit_error
runs of 3 slots every 52 from slot 0, ``t_rfc`` = 0    not ended    busy
====================================================== ============ ===========

The first five match 6 cycles per entry read, 2 per repaid round and 2 at the
end (interface specification, STATUS). With ``t_rfc`` = 0 the last status read,
about 31,600 cycles after the commit, still showed ``commit_busy`` = 1
(``STATUS`` = ``0x0000_0012``). In the RTL a round subtracts ``t_rfc`` from the
run's cycles and repeats while the result is not negative, so at 0 it never
ends. This fault of the RTL is mended in commit 635d01d
(record 2026-12-24-commit-check.rst). The
all-refresh channel fails because the check finds no run start on it.

Idle latency
------------

The four probes of ``test=latency`` gave these cycles, ``lat`` and ``column``
counted from the request's sampling cycle to its first command and to its
column command::

  PROBE channel 0 start 18410 sent 18411 first 18416 lat 5 column 21
  PROBE channel 1 start 19782 sent 19784 first 19790 lat 6 column 22
  PROBE channel 2 start 21154 sent 21157 first 21163 lat 6 column 22
  PROBE channel 3 start 22526 sent 22530 first 22536 lat 6 column 22

Each column command comes 16 cycles after the first command, so every probe
opens a closed bank and none is a row hit. ``FIGURE idle_latency_cycles`` 6 is
therefore a first ``ACT`` in the seventh cycle. The row hit sampled after
window cycle 0, 7 by this count, is not measured.

Low power and stop
------------------

In ``test=refresh`` channel 0 entered low power six times. Each time,
``dfi0_lp_ctrl_req`` rose and ``dfi0_wck_en`` fell at the same edge, and after
a wake for an owed refresh the commands were ``CAS``, ``PREab``, ``REFab``,
and then low power again two cycles after the ``REFab``. The interface
therefore says that ``dfiC_wck_en`` falls at the edge at which
``dfiC_lp_ctrl_req`` rises, and not one cycle later.

After ``run`` was cleared in ``test=refresh``, the stopped channel's ``PREab``
came three cycles after the last window ended in the partition, and no refresh
command began inside that window. In ``dmc_refresh`` the stopped context needs
``window_active`` low, so the refresh of a stopped schedule begins only after
the last window. The specification does not say that it may begin in the last
window.

Not changed
-----------

The interface does not describe a completion for an uncorrectable request,
because such a request has none (``cliN_req_error``). The write bit that a
completion carries as received is stated for ``DROPPED_ADDRESS`` completions.
The 27 listed misses of the command selection bench stay as they are.
