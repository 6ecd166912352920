module dmc_slot_monitor
  import dmc_pkg::*;
  import dmc_tb_pkg::*;
(
  input  logic   clk,
  input  longint cycle
);

  localparam int INTAKE_MARGIN = 0;
  localparam int BACKFILL_FIRST_CYCLE = 8;
  localparam int CHECK_DELAY = 24;
  localparam int PHASE_SPREAD_MAX = 3;
  localparam longint NEVER = -1000000;

  typedef struct {
    retire_event_t retired;
    longint due;
  } pending_backfill_t;

  typedef struct {
    longint sent;
    longint column;
    bit prompt;
  } served_t;

  pending_backfill_t pending[$];
  served_t served[NUM_CLIENTS][NUM_CHANNELS][$];
  longint owner_columns[NUM_CHANNELS][$];

  longint epoch_first = -1;
  longint next_boundary = -1;
  longint last_applied = -1;

  bit bank_open[NUM_CHANNELS][NUM_BANKS];
  longint bank_activate[NUM_CHANNELS][NUM_BANKS];
  longint bank_read[NUM_CHANNELS][NUM_BANKS];
  longint bank_write[NUM_CHANNELS][NUM_BANKS];
  longint bank_precharge[NUM_CHANNELS][NUM_BANKS];
  longint last_refresh[NUM_CHANNELS];

  int serial_seen = 0;
  longint exact_from = -1;
  bit controller_runs[NUM_CHANNELS][longint];
  longint run_precharge[NUM_CHANNELS];

  function automatic void clear_banks();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_open[c][b] = 1'b0;
        bank_activate[c][b] = NEVER;
        bank_read[c][b] = NEVER;
        bank_write[c][b] = NEVER;
        bank_precharge[c][b] = NEVER;
      end
      last_refresh[c] = NEVER;
      run_precharge[c] = NEVER;
      controller_runs[c].delete();
      owner_columns[c].delete();
    end
  endfunction

  initial
    clear_banks();

  function automatic longint window_length();
    return longint'(timing.window_length);
  endfunction

  // start of the window that holds a cycle, for a given slot-0 base
  function automatic longint window_start(longint base, longint at);
    longint offset;
    offset = (at - base) % window_length();
    if (offset < 0)
      offset += window_length();
    return at - offset;
  endfunction

  function automatic int slot_at(longint base, longint at);
    longint index;
    index = ((at - base) / window_length()) % SLOT_ENTRIES;
    if (at < base)
      index = (SLOT_ENTRIES - 1 - ((base - at - 1) / window_length()) % SLOT_ENTRIES);
    return int'(index);
  endfunction

  // refresh run holding a cycle: its first cycle and its length in cycles
  function automatic longint run_start(int channel, longint at);
    longint start;
    start = window_start(phase_low, at);
    for (int i = 0; i < SLOT_ENTRIES && slot_refresh(slot_at(phase_low, start - window_length()), channel); i++)
      start -= window_length();
    return start;
  endfunction

  function automatic longint run_span(int channel, longint start);
    int length;
    length = 0;
    while (length < SLOT_ENTRIES && slot_refresh(slot_at(phase_low, start + longint'(length) * window_length()), channel))
      length++;
    return longint'(length) * window_length();
  endfunction

  function automatic void learn_phase(retire_event_t retired);
    longint low;
    longint high;
    longint shift;
    high = retired.column - longint'(retired.slot) * window_length();
    low = high - window_length() + 1;
    if (!phase_known) begin
      phase_known = 1'b1;
      phase_low = low;
      phase_high = high;
      return;
    end
    shift = period_shift(phase_low - low);
    low += shift;
    high += shift;
    if (high < phase_low || low > phase_high) begin
      fail($sformatf("channel %0d: client %0d served in slot %0d at cycle %0d, outside the windows fixed by earlier slots (slot 0 starts at %0d..%0d)",
                     retired.channel, retired.client, retired.slot, retired.column, phase_low, phase_high));
      return;
    end
    if (low > phase_low)
      phase_low = low;
    if (high < phase_high)
      phase_high = high;
  endfunction

  function automatic void check_retired(retire_event_t retired);
    int owner;
    owner = slot_owner(retired.slot, retired.channel);
    if (slot_refresh(retired.slot, retired.channel))
      fail($sformatf("channel %0d: client %0d served at cycle %0d in slot %0d, which is a refresh slot",
                     retired.channel, retired.client, retired.column, retired.slot));
    if (!retired.backfill) begin
      owner_accesses++;
      if (retired.client != owner)
        fail($sformatf("channel %0d: client %0d served as owner at cycle %0d in slot %0d owned by client %0d",
                       retired.channel, retired.client, retired.column, retired.slot, owner));
      owner_columns[retired.channel].push_back(retired.column);
      if (owner_columns[retired.channel].size() > 16)
        void'(owner_columns[retired.channel].pop_front());
    end else begin
      backfills++;
      if (retired.client == owner)
        fail($sformatf("channel %0d: client %0d backfilled at cycle %0d in slot %0d, which it owns",
                       retired.channel, retired.client, retired.column, retired.slot));
      if (!retired.best_effort)
        fail($sformatf("channel %0d: client %0d's request that is not best-effort was backfilled at cycle %0d",
                       retired.channel, retired.client, retired.column));
    end
    served[retired.client][retired.channel].push_back('{retired.sent, retired.column, retired.prompt});
    if (served[retired.client][retired.channel].size() > 64)
      void'(served[retired.client][retired.channel].pop_front());
  endfunction

  // a backfill must wait for the owner's access when the owner had a request in time for the window
  function automatic void check_backfill(retire_event_t retired);
    int owner;
    longint start;
    bit owner_done;
    owner = slot_owner(retired.slot, retired.channel);
    start = window_start(phase_low, retired.column);
    owner_done = 1'b0;
    foreach (owner_columns[retired.channel][i])
      if (owner_columns[retired.channel][i] >= start && owner_columns[retired.channel][i] < retired.column)
        owner_done = 1'b1;
    if (owner_done)
      return;
    if (phase_low == phase_high && retired.column - start < longint'(BACKFILL_FIRST_CYCLE))
      fail($sformatf("channel %0d: backfill for client %0d at window cycle %0d of slot %0d, before window cycle %0d with no owner column command",
                     retired.channel, retired.client, retired.column - start, retired.slot, BACKFILL_FIRST_CYCLE));
    foreach (served[owner][retired.channel][i])
      if (served[owner][retired.channel][i].prompt && served[owner][retired.channel][i].sent <= start - INTAKE_MARGIN
          && served[owner][retired.channel][i].column > retired.column)
        fail($sformatf("channel %0d: backfill for client %0d at cycle %0d before owner %0d's request sent at %0d (window from %0d)",
                       retired.channel, retired.client, retired.column, owner, served[owner][retired.channel][i].sent,
                       start));
    foreach (outstanding[owner][i])
      if (outstanding[owner][i].channel == retired.channel && !outstanding[owner][i].dropped
          && outstanding[owner][i].prompt && outstanding[owner][i].sent <= start - INTAKE_MARGIN)
        fail($sformatf("channel %0d: backfill for client %0d at cycle %0d while owner %0d's request sent at %0d waits (window from %0d)",
                       retired.channel, retired.client, retired.column, owner, outstanding[owner][i].sent, start));
  endfunction

  // every bank can take a row miss once the window ends
  function automatic void check_boundary(longint boundary);
    boundaries++;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (slot_refresh(slot_at(phase_high, boundary), c) || refresh_forced_expected)
        continue;
      for (int b = 0; b < NUM_BANKS; b++) begin
        longint ready;
        if (bank_open[c][b]) begin
          ready = bank_activate[c][b] + longint'(timing.t_ras);
          if (bank_write[c][b] + longint'(timing.t_wr) > ready)
            ready = bank_write[c][b] + longint'(timing.t_wr);
          if (bank_read[c][b] + longint'(timing.t_rtp) > ready)
            ready = bank_read[c][b] + longint'(timing.t_rtp);
          ready += longint'(timing.t_rp);
        end else begin
          ready = bank_precharge[c][b] + longint'(timing.t_rp);
        end
        if (last_refresh[c] + longint'(timing.t_rfc) > ready)
          ready = last_refresh[c] + longint'(timing.t_rfc);
        if (ready > boundary)
          fail($sformatf("channel %0d: bank %0d cannot take a row miss until cycle %0d, after the window end at %0d",
                         c, b, ready, boundary));
      end
    end
  endfunction

  function automatic void apply_command(command_event_t command);
    int c;
    c = command.channel;
    case (command.kind)
      COMMAND_ACTIVATE_1: begin
        bank_open[c][command.bank] = 1'b1;
        bank_activate[c][command.bank] = command.cycle + 1;
      end
      COMMAND_READ:
        bank_read[c][command.bank] = command.cycle;
      COMMAND_WRITE:
        bank_write[c][command.bank] = command.cycle;
      COMMAND_PRECHARGE: begin
        bank_open[c][command.bank] = 1'b0;
        bank_precharge[c][command.bank] = command.cycle;
      end
      COMMAND_PRECHARGE_ALL:
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (bank_open[c][b])
            bank_precharge[c][b] = command.cycle;
          bank_open[c][b] = 1'b0;
        end
      COMMAND_REFRESH_ALL:
        last_refresh[c] = command.cycle;
      default: ;
    endcase
  endfunction

  // commands against the table: nothing but refresh inside a refresh run
  function automatic void check_command(command_event_t command);
    int slot_low;
    int slot_high;
    bit refresh_slot;
    // a run's PREab means a refresh is owed, so the next command other than a CAS is its first REFab
    if (run_precharge[command.channel] != NEVER && command.kind != COMMAND_CAS) begin
      if (command.kind != COMMAND_REFRESH_ALL
          || command.cycle != run_precharge[command.channel] + longint'(precharge_gap(timing)))
        fail($sformatf("channel %0d: refresh run PREab at cycle %0d followed by %s at cycle %0d, expected REFab at %0d (max(tRP %0d, 2))",
                       command.channel, run_precharge[command.channel], command.kind.name(), command.cycle,
                       run_precharge[command.channel] + longint'(precharge_gap(timing)), timing.t_rp));
      run_precharge[command.channel] = NEVER;
    end

    slot_low = slot_at(phase_low, command.cycle);
    slot_high = slot_at(phase_high, command.cycle);
    if (slot_low != slot_high)
      return;
    refresh_slot = slot_refresh(slot_low, command.channel);
    if (refresh_slot && command.kind inside {COMMAND_ACTIVATE_1, COMMAND_READ, COMMAND_WRITE})
      fail($sformatf("channel %0d: %s at cycle %0d inside refresh slot %0d", command.channel, command.kind.name(),
                     command.cycle, slot_low));
    if (!refresh_slot && command.kind == COMMAND_REFRESH_ALL && !refresh_forced_expected)
      fail($sformatf("channel %0d: REFab at cycle %0d in slot %0d, which is not a refresh slot", command.channel,
                     command.cycle, slot_low));

    // PREab and REFab at their fixed places in the run
    if (refresh_slot && phase_low == phase_high && !refresh_forced_expected
        && command.kind inside {COMMAND_PRECHARGE_ALL, COMMAND_REFRESH_ALL}) begin
      longint start;
      longint span;
      longint offset;
      longint first;
      start = run_start(command.channel, command.cycle);
      span = run_span(command.channel, start);
      offset = command.cycle - start;
      first = longint'(REFRESH_RUN_LEAD) + longint'(precharge_gap(timing));
      if (command.kind == COMMAND_PRECHARGE_ALL && offset != longint'(REFRESH_RUN_LEAD))
        fail($sformatf("channel %0d: PREab at cycle %0d, %0d cycles into the refresh run from %0d, expected %0d",
                       command.channel, command.cycle, offset, start, REFRESH_RUN_LEAD));
      if (command.kind == COMMAND_PRECHARGE_ALL && offset == longint'(REFRESH_RUN_LEAD))
        run_precharge[command.channel] = command.cycle;
      if (command.kind == COMMAND_REFRESH_ALL
          && (offset < first || (offset - first) % longint'(timing.t_rfc) != 0
              || offset + longint'(timing.t_rfc) > span))
        fail($sformatf("channel %0d: REFab at cycle %0d, %0d cycles into the %0d-cycle refresh run from %0d, expected %0d + n x %0d",
                       command.channel, command.cycle, offset, span, start, first, timing.t_rfc));
    end
  endfunction

  // one controller update per run, and PHY updates only where they hold back nothing
  function automatic void check_update(update_event_t update);
    int c;
    longint start;
    longint span;
    longint offset;
    string name;
    c = update.channel;
    name = update.kind == UPDATE_CONTROLLER ? "controller update" : "PHY update grant";
    if (slot_at(phase_low, update.cycle) != slot_at(phase_high, update.cycle))
      return;
    if (!slot_refresh(slot_at(phase_low, update.cycle), c)) begin
      fail($sformatf("channel %0d: %s at cycle %0d in slot %0d, which is not a refresh slot", c, name, update.cycle,
                     slot_at(phase_low, update.cycle)));
      return;
    end
    if (phase_low != phase_high)
      return;
    start = run_start(c, update.cycle);
    span = run_span(c, start);
    offset = update.cycle - start;
    if (update.kind == UPDATE_CONTROLLER) begin
      if (controller_runs[c].exists(start))
        fail($sformatf("channel %0d: second controller update at cycle %0d in the refresh run from %0d", c,
                       update.cycle, start));
      if (offset != longint'(REFRESH_RUN_LEAD) && offset != longint'(REFRESH_RUN_LEAD) + longint'(precharge_gap(timing)) + 1)
        fail($sformatf("channel %0d: controller update at cycle %0d, %0d cycles into the refresh run from %0d, expected %0d or %0d",
                       c, update.cycle, offset, start, REFRESH_RUN_LEAD, REFRESH_RUN_LEAD + precharge_gap(timing) + 1));
      controller_runs[c][start] = 1'b1;
    end else begin
      if (!controller_runs[c].exists(start))
        fail($sformatf("channel %0d: PHY update granted at cycle %0d before the controller update of the run from %0d",
                       c, update.cycle, start));
      if (span - offset < longint'(PHY_GRANT_MARGIN))
        fail($sformatf("channel %0d: PHY update granted at cycle %0d, %0d cycles before the refresh run ends, minimum %0d",
                       c, update.cycle, span - offset, PHY_GRANT_MARGIN));
    end
  endfunction

  // a run that ended since the phase was exact had its controller update
  function automatic void check_run_end(longint boundary);
    if (exact_from < 0)
      return;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      longint start;
      if (!slot_refresh(slot_at(phase_low, boundary - 1), c) || slot_refresh(slot_at(phase_low, boundary), c))
        continue;
      start = run_start(c, boundary - 1);
      if (start >= exact_from && start >= epoch_first && !controller_runs[c].exists(start)) begin
        if (start == planted_update_run[c])
          planted_update_caught++;
        else
          fail($sformatf("channel %0d: no controller update in the refresh run from cycle %0d to %0d", c, start,
                         boundary));
      end

      // Runs are recorded one by one, because an idle channel issues no command that would move
      // the boundaries on, and several runs can pass before their ends are checked.
      begin
        longint ended[$];
        foreach (controller_runs[c][key])
          if (key <= start)
            ended.push_back(key);
        foreach (ended[i])
          controller_runs[c].delete(ended[i]);
      end
    end
  endfunction

  always @(negedge clk) begin
    bit narrow;

    if (serial_seen != epoch_serial) begin
      serial_seen = epoch_serial;
      epoch_first = -1;
      next_boundary = -1;
      exact_from = -1;
      pending.delete();
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        owner_columns[c].delete();
        controller_runs[c].delete();
        run_precharge[c] = NEVER;
      end
    end

    while (slot_retire_events.size() > 0) begin
      retire_event_t retired;
      retired = slot_retire_events.pop_front();
      if (!running || retired.column < epoch_start)
        continue;
      if (epoch_first < 0 || retired.column < epoch_first)
        epoch_first = retired.column;
      learn_phase(retired);
      check_retired(retired);
      if (retired.backfill)
        pending.push_back('{retired, cycle + CHECK_DELAY});
    end

    while (pending.size() > 0 && pending[0].due <= cycle) begin
      pending_backfill_t item;
      item = pending.pop_front();
      check_backfill(item.retired);
    end

    narrow = running && phase_known && phase_high - phase_low <= PHASE_SPREAD_MAX && epoch_first >= 0;
    if (narrow && next_boundary < 0) begin
      next_boundary = window_start(phase_high, last_applied > epoch_first ? last_applied : epoch_first)
                      + window_length();
    end

    if (narrow && phase_low == phase_high && exact_from < 0)
      exact_from = cycle;
    if (!(narrow && phase_low == phase_high))
      exact_from = -1;

    while (update_events.size() > 0 && update_events[0].cycle < cycle - CHECK_DELAY) begin
      update_event_t update;
      update = update_events.pop_front();
      if (narrow && next_boundary >= 0 && update.cycle >= epoch_first && !refresh_forced_expected) begin
        if (update.kind == UPDATE_CONTROLLER && planted_update_drop[update.channel]) begin
          planted_update_drop[update.channel] = 1'b0;
          planted_update_run[update.channel] = run_start(update.channel, update.cycle);
          continue;
        end
        check_update(update);
      end
    end

    while (window_command_events.size() > 0 && window_command_events[0].cycle < cycle - CHECK_DELAY) begin
      command_event_t command;
      command = window_command_events.pop_front();
      if (narrow && next_boundary >= 0) begin
        while (command.cycle >= next_boundary) begin
          check_boundary(next_boundary);
          if (!refresh_forced_expected)
            check_run_end(next_boundary);
          next_boundary += window_length();
        end
        if (command.cycle >= epoch_first)
          check_command(command);
      end
      apply_command(command);
      last_applied = command.cycle;
    end

    // windows that ended with no command after them, as on an idle channel
    while (narrow && next_boundary >= 0 && next_boundary < cycle - CHECK_DELAY) begin
      check_boundary(next_boundary);
      if (!refresh_forced_expected)
        check_run_end(next_boundary);
      next_boundary += window_length();
    end
  end

endmodule
