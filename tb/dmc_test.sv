import dmc_pkg::*;
import dmc_tb_pkg::*;

class dmc_test;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_TIMING = 12'h00C;
  localparam logic [11:0] ADDRESS_LATENCY_BOUND = 12'h020;
  localparam logic [11:0] ADDRESS_SLOT_ADDR = 12'h040;
  localparam logic [11:0] ADDRESS_SLOT_DATA = 12'h044;
  localparam logic [11:0] ADDRESS_ALARM_STATUS = 12'h050;
  localparam logic [11:0] ADDRESS_ALARM_MASK = 12'h054;
  localparam logic [11:0] ADDRESS_ERROR_COUNT = 12'h058;
  localparam logic [11:0] ADDRESS_WARNING_COUNT = 12'h05C;
  localparam logic [11:0] ADDRESS_INFO_COUNT = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h0CA4_D001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA4_D001;
  localparam logic [31:0] ALARM_BITS = 32'h0007_071F;

  localparam int ALARM_DESCRIPTOR_UNCORRECTABLE = 0;
  localparam int ALARM_SLOT_UNCORRECTABLE = 1;
  localparam int ALARM_REFRESH_FORCED = 2;
  localparam int ALARM_MBIST_FAIL = 3;
  localparam int ALARM_LATENCY_BOUND = 8;
  localparam int ALARM_REQUEST_UNCORRECTABLE = 9;
  localparam int ALARM_ADDRESS_ERROR = 10;
  localparam int ALARM_REQUEST_CORRECTED = 16;
  localparam int ALARM_DESCRIPTOR_CORRECTED = 17;
  localparam int ALARM_SLOT_CORRECTED = 18;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;

  // from Run-Test/Idle through Capture-IR, Pause-IR, Exit2-IR, Shift-IR, Update-IR, Capture-DR,
  // Pause-DR, Exit2-DR, Shift-DR and Update-DR, and on to Pause-DR
  localparam bit TAP_WALK[28] = '{1, 1, 0, 1, 0, 0, 1, 0, 1, 0, 1, 1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 0};

  localparam int LATENCY_GOAL = 8;
  localparam int RECOVERY_WAIT = 224;
  localparam logic [31:0] LATENCY_BOUND_RESET = 32'h0003_FFFF;
  localparam logic [4:0][31:0] TIMING_RESET_WORDS = {32'h0000_0008, 32'h030C_00E0, 32'h1004_0E14, 32'h0408_2833,
                                                     32'h2211_0F62};
  localparam int FIGURE_CYCLES = 50;
  localparam int MBIST_CYCLES = 10 * 256 + 40;
  localparam int LATE_READ_OFFSETS[8] = '{18, 20, 21, 22, 23, 24, 26, 28};
  localparam int LONE_REQUESTS = 192;
  localparam int LONE_CREDIT_DELAY = 4;
  localparam real CLOCK_PERIOD_NS = 1.25;
  localparam int COMMIT_SHIFTS = 48;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int COMMIT_SHIFT_PCLK = 16;
  localparam int COMMIT_SHIFT_CYCLES = 128;
  localparam int REFUSED_CHECK_CYCLES = 3080;
  localparam int REFUSED_RFC[2] = '{0, 1};

  virtual dmc_bench_if bench;
  dmc_apb_master apb;
  dmc_tap_driver tap;

  function new(virtual dmc_bench_if bench);
    this.bench = bench;
    apb = new(bench);
    tap = new(bench);
    for (int slot = 0; slot < SLOT_ENTRIES; slot++)
      table_known[slot] = 1'b0;
  endfunction

  function void request(int client, int channel, int bank, int row, int column, bit write, bit best_effort,
                        longint not_before = 0);
    send_request(client, channel, bank, row, column, write, best_effort, not_before);
  endfunction

  // register helpers
  bit run_bit = 1'b0;
  bit lp_bit = 1'b0;
  logic [3:0] candidate[SLOT_ENTRIES][NUM_CHANNELS];
  bit table_known[SLOT_ENTRIES];
  logic [15:0] table_held[SLOT_ENTRIES];

  task wait_cycles(input int count);
    repeat (count)
      @(posedge bench.clk);
  endtask

  function logic [31:0] control_word(bit commit, int inject_channel, int inject_kind, int slot_inject);
    logic [31:0] value;
    value = '0;
    value[0] = run_bit;
    value[1] = commit;
    value[2] = lp_bit;
    value[5:4] = inject_channel[1:0];
    value[7:6] = inject_kind[1:0];
    value[9:8] = slot_inject[1:0];
    return value;
  endfunction

  task write_control(input bit commit = 1'b0, input int inject_channel = 0, input int inject_kind = 0,
                               input int slot_inject = 0);
    apb.write(ADDRESS_CONTROL, control_word(commit, inject_channel, inject_kind, slot_inject));
  endtask

  function logic [4:0][31:0] timing_words(dram_timing_t t);
    logic [4:0][31:0] words;
    words = '0;
    words[0][7:0] = t.window_length;
    words[0][13:8] = t.t_rcd;
    words[0][21:16] = t.t_rp;
    words[0][29:24] = t.t_ras;
    words[1][6:0] = t.t_rc;
    words[1][13:8] = t.t_wr;
    words[1][21:16] = t.t_rtp;
    words[1][29:24] = t.t_ccd;
    words[2][5:0] = t.t_wtr;
    words[2][13:8] = t.t_rtw;
    words[2][21:16] = t.t_rrd;
    words[2][29:24] = t.t_faw;
    words[3][8:0] = t.t_rfc;
    words[3][28:16] = t.t_refi;
    words[4][3:0] = t.refresh_postpone_limit;
    return words;
  endfunction

  function dram_timing_t timing_from_words(logic [4:0][31:0] words);
    dram_timing_t t;
    t.window_length = words[0][7:0];
    t.t_rcd = words[0][13:8];
    t.t_rp = words[0][21:16];
    t.t_ras = words[0][29:24];
    t.t_rc = words[1][6:0];
    t.t_wr = words[1][13:8];
    t.t_rtp = words[1][21:16];
    t.t_ccd = words[1][29:24];
    t.t_wtr = words[2][5:0];
    t.t_rtw = words[2][13:8];
    t.t_rrd = words[2][21:16];
    t.t_faw = words[2][29:24];
    t.t_rfc = words[3][8:0];
    t.t_refi = words[3][28:16];
    t.refresh_postpone_limit = words[4][3:0];
    return t;
  endfunction

  // only the words that differ from the staged ones
  dram_timing_t staged = RESET_TIMING;

  task write_timing(input dram_timing_t t);
    logic [4:0][31:0] words;
    words = timing_words(t);
    for (int i = 0; i < 5; i++)
      if (words[i] != timing_words(staged)[i])
        apb.write(ADDRESS_TIMING + 12'(4 * i), words[i]);
    staged = t;
  endtask

  function dram_timing_t short_timing();
    dram_timing_t t;
    t.window_length = 8'd48;
    t.t_rcd = 6'd5;
    t.t_rp = 6'd5;
    t.t_ras = 6'd10;
    t.t_rc = 7'd15;
    t.t_wr = 6'd7;
    t.t_rtp = 6'd3;
    t.t_ccd = 6'd4;
    t.t_wtr = 6'd5;
    t.t_rtw = 6'd4;
    t.t_rrd = 6'd3;
    t.t_faw = 6'd16;
    t.t_rfc = 9'd72;
    t.t_refi = 13'd900;
    t.refresh_postpone_limit = 4'd8;
    return t;
  endfunction

  // slot tables
  function int refreshes_repaid(dram_timing_t t, int length);
    int cycles;
    cycles = length * int'(t.window_length) - REFRESH_RUN_LEAD - precharge_gap(t);
    return cycles < 0 ? 0 : cycles / int'(t.t_rfc);
  endfunction

  function int refresh_run_length(dram_timing_t t);
    for (int k = 1; k <= SLOT_ENTRIES; k++)
      if (refreshes_repaid(t, k) >= 1)
        return k;
    return SLOT_ENTRIES;
  endfunction

  // owners in turn over the slots that are not refresh, shifted per channel
  function void build_table(dram_timing_t t, bit [NUM_CLIENTS-1:0] owners, int run_length = 0,
                                      int spacing = 0);
    int k;
    int repaid;
    int runs;
    int count;
    int owner;
    k = run_length > 0 ? run_length : refresh_run_length(t);
    repaid = refreshes_repaid(t, k);
    if (spacing == 0)
      spacing = (repaid * int'(t.t_refi)) / int'(t.window_length);
    runs = (SLOT_ENTRIES + spacing - 1) / spacing;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int s = 0; s < SLOT_ENTRIES; s++)
        candidate[s][c] = 4'b0000;
      for (int i = 0; i < runs; i++)
        for (int j = 0; j < k; j++)
          candidate[(i * SLOT_ENTRIES / runs + j) % SLOT_ENTRIES][c] = 4'b1000;
      count = c;
      for (int s = 0; s < SLOT_ENTRIES; s++) begin
        if (candidate[s][c][3])
          continue;
        owner = count % NUM_CLIENTS;
        while (!owners[owner]) begin
          count++;
          owner = count % NUM_CLIENTS;
        end
        candidate[s][c] = {1'b0, 3'(owner)};
        count++;
      end
    end
  endfunction

  // the commit check, per channel
  function int minimum_window(dram_timing_t t);
    int recovery;
    recovery = int'(t.t_wr);
    if (int'(t.t_rtp) > recovery)
      recovery = int'(t.t_rtp);
    if (int'(t.t_ras) - activate_gap(t) > recovery)
      recovery = int'(t.t_ras) - activate_gap(t);
    return owner_column_limit(t) + recovery + int'(t.t_rp);
  endfunction

  function bit table_acceptable(dram_timing_t t);
    if (int'(t.window_length) < minimum_window(t) || t.t_ccd < 6'd4 || t.t_rtw < 6'd4 || t.t_wtr < 6'd4
        || int'(t.t_rfc) < REFRESH_CYCLE_MINIMUM)
      return 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int starts[$];
      int lengths[$];
      bit all_refresh;
      all_refresh = 1'b1;
      for (int s = 0; s < SLOT_ENTRIES; s++)
        if (!candidate[s][c][3])
          all_refresh = 1'b0;
      if (all_refresh) begin
        starts.push_back(0);
        lengths.push_back(SLOT_ENTRIES);
      end else begin
        for (int s = 0; s < SLOT_ENTRIES; s++) begin
          if (candidate[s][c][3] && !candidate[(s + SLOT_ENTRIES - 1) % SLOT_ENTRIES][c][3]) begin
            int length;
            length = 0;
            while (candidate[(s + length) % SLOT_ENTRIES][c][3])
              length++;
            starts.push_back(s);
            lengths.push_back(length);
          end
        end
      end
      if (starts.size() == 0)
        return 1'b0;
      for (int i = 0; i < starts.size(); i++) begin
        int repaid;
        int distance;
        repaid = refreshes_repaid(t, lengths[i]);
        if (repaid < 1)
          return 1'b0;
        distance = (i + 1 < starts.size()) ? starts[i + 1] - starts[i] : starts[0] + SLOT_ENTRIES - starts[i];
        if (longint'(distance) * longint'(t.window_length) > longint'(repaid) * longint'(t.t_refi))
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // only the entries that differ from what the table is known to hold
  task write_table();
    int next_address;
    next_address = -1;
    for (int slot = 0; slot < SLOT_ENTRIES; slot++) begin
      logic [15:0] fields;
      fields = {candidate[slot][3], candidate[slot][2], candidate[slot][1], candidate[slot][0]};
      if (table_known[slot] && table_held[slot] == fields)
        continue;
      if (next_address != slot)
        apb.write(ADDRESS_SLOT_ADDR, 32'(slot));
      apb.write(ADDRESS_SLOT_DATA, {16'd0, fields});
      next_address = (slot + 1) % SLOT_ENTRIES;
      table_known[slot] = 1'b1;
      table_held[slot] = fields;
    end
  endtask

  task read_status(output logic [31:0] status);
    apb.read(ADDRESS_STATUS, status);
  endtask

  int commit_polls = 0;

  task commit(input bit expect_ok, input string what, output bit accepted);
    logic [31:0] status;
    int polls;
    write_control(1'b1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1] && polls < 200);
    commit_polls = polls;
    if (status[1])
      fail($sformatf("%s: commit still busy after %0d status reads", what, polls));
    else if (status[2] == status[3])
      fail($sformatf("%s: commit ended with commit_ok %0b and commit_error %0b", what, status[2], status[3]));
    else if (status[2] != expect_ok)
      fail($sformatf("%s: commit %s, expected it to be %s", what, status[2] ? "accepted" : "refused",
                     expect_ok ? "accepted" : "refused"));
    accepted = status[2] && !status[1];
  endtask

  // the bench follows the block's verdict, so a wrong verdict is reported once
  // each gap at the looser of two timings, for the cycles in which the block may use either
  function dram_timing_t looser_timing(dram_timing_t a, dram_timing_t b);
    dram_timing_t t;
    t = a;
    t.t_rfc = a.t_rfc < b.t_rfc ? a.t_rfc : b.t_rfc;
    t.t_faw = a.t_faw < b.t_faw ? a.t_faw : b.t_faw;
    t.t_rrd = a.t_rrd < b.t_rrd ? a.t_rrd : b.t_rrd;
    t.t_rtw = a.t_rtw < b.t_rtw ? a.t_rtw : b.t_rtw;
    t.t_wtr = a.t_wtr < b.t_wtr ? a.t_wtr : b.t_wtr;
    t.t_ccd = a.t_ccd < b.t_ccd ? a.t_ccd : b.t_ccd;
    t.t_rtp = a.t_rtp < b.t_rtp ? a.t_rtp : b.t_rtp;
    t.t_wr = a.t_wr < b.t_wr ? a.t_wr : b.t_wr;
    t.t_rc = a.t_rc < b.t_rc ? a.t_rc : b.t_rc;
    t.t_ras = a.t_ras < b.t_ras ? a.t_ras : b.t_ras;
    t.t_rp = a.t_rp < b.t_rp ? a.t_rp : b.t_rp;
    t.t_rcd = a.t_rcd < b.t_rcd ? a.t_rcd : b.t_rcd;
    return t;
  endfunction

  // the block takes the new timing some cycles before the status read that reports the commit
  task configure(input dram_timing_t t, input string what);
    bit accepted;
    dram_timing_t previous;
    write_timing(t);
    write_table();
    previous = timing;
    if (table_acceptable(t))
      timing = looser_timing(previous, t);
    commit(table_acceptable(t), what, accepted);
    timing = previous;
    note($sformatf("%s: %s at cycle %0d after %0d status reads", what, accepted ? "committed" : "refused", bench.cycle,
                   commit_polls));
    if (!accepted && table_acceptable(t))
      give_up = 1'b1;
    if (accepted) begin
      timing = t;
      for (int slot = 0; slot < SLOT_ENTRIES; slot++)
        for (int c = 0; c < NUM_CHANNELS; c++)
          slot_fields[slot][c] = candidate[slot][c];
    end
  endtask

  task start_schedule();
    longint written;
    written = bench.cycle;
    run_bit = 1'b1;
    write_control();
    restart_epoch(written);
    running = 1'b1;
  endtask

  // the current window runs to its end before running falls
  task stop_schedule();
    logic [31:0] status;
    int polls;
    running = 1'b0;
    run_bit = 1'b0;
    write_control();
    restart_epoch(bench.cycle);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] && polls < 50);
    if (status[0])
      fail("STATUS.running still 1 long after run was cleared");
  endtask

  task set_latency_bounds(input int bound);
    for (int n = 0; n < NUM_CLIENTS; n++)
      apb.write(ADDRESS_LATENCY_BOUND + 12'(4 * n), 32'(bound));
  endtask

  task expect_alarms(input logic [31:0] expected, input logic [31:0] mask, input string what);
    apb.expect_read(ADDRESS_ALARM_STATUS, expected, mask, {what, ": alarm status"});
  endtask

  task clear_alarms();
    apb.write(ADDRESS_ALARM_STATUS, ALARM_BITS);
    apb.write(ADDRESS_ERROR_COUNT, 32'd0);
    apb.write(ADDRESS_WARNING_COUNT, 32'd0);
    apb.write(ADDRESS_INFO_COUNT, 32'd0);
  endtask

  task wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = outstanding_total() != 0;
      for (int n = 0; n < NUM_CLIENTS; n++)
        if (queued(n) != 0)
          busy = 1'b1;
      if (!busy)
        break;
      wait_cycles(16);
      waited += 16;
    end
    wait_cycles(32);
    expect_drained(what);
    for (int n = 0; n < NUM_CLIENTS; n++) begin
      if (queued(n) != 0)
        fail($sformatf("%s: client %0d still holds %0d requests it could not send", what, n, queued(n)));
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (link_credits[n][c] != CREDITS_PER_CHANNEL)
          fail($sformatf("%s: client %0d holds %0d credits for channel %0d when idle, expected %0d", what, n,
                         link_credits[n][c], c, CREDITS_PER_CHANNEL));
    end
  endtask

  task wait_link_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (bench.link_ready != '1 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (bench.link_ready != '1)
      fail($sformatf("%s: link_ready not high on every link after %0d cycles", what, limit));
    wait_cycles(2 * NUM_CHANNELS + 4);
  endtask

  // power-on: every domain in reset, released at unrelated times
  task bring_up();
    logic [31:0] data;
    core_in_reset = 1'b1;
    bench.power_on_n = 1'b0;
    bench.rst_n = 1'b0;
    bench.presetn = 1'b0;
    bench.trst_n = 1'b0;
    #53;
    outputs_valid = 1'b1;
    bench.power_on_n = 1'b1;
    #17.3;
    bench.presetn = 1'b1;
    #11.1;
    bench.trst_n = 1'b1;
    #7.7;
    bench.rst_n = 1'b1;
    wait_link_ready(40000, "power-on");
    note($sformatf("links ready at cycle %0d", bench.cycle));
    for (int n = 0; n < NUM_CLIENTS; n++)
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (link_credits[n][c] != CREDITS_PER_CHANNEL)
          fail($sformatf("power-on: client %0d received %0d credits for channel %0d, expected %0d", n,
                         link_credits[n][c], c, CREDITS_PER_CHANNEL));

    apb.expect_read(ADDRESS_ID, ID_VALUE, '1, "ID");
    apb.expect_read(ADDRESS_STATUS, 32'h0000_0010, '1, "STATUS after power-on");
    if (test_name inside {"workload", "apb_reset"})
      expect_reset_values("power-on");
    timing = RESET_TIMING;
    if (bench.alarm_error || bench.alarm_warning || bench.alarm_info)
      fail("an alarm output is high after power-on");
  endtask

  // register reset values, after power-on and after a core reset
  task expect_reset_values(input string what);
    apb.expect_read(ADDRESS_CONTROL, 32'd0, '1, {what, ": CONTROL reset value"});
    for (int i = 0; i < 5; i++)
      apb.expect_read(ADDRESS_TIMING + 12'(4 * i), TIMING_RESET_WORDS[i], '1, {what, ": TIMING reset value"});
    for (int n = 0; n < NUM_CLIENTS; n++)
      apb.expect_read(ADDRESS_LATENCY_BOUND + 12'(4 * n), LATENCY_BOUND_RESET, '1, {what, ": LATENCY_BOUND reset value"});
    apb.expect_read(ADDRESS_ALARM_STATUS, 32'd0, ALARM_BITS, {what, ": ALARM_STATUS reset value"});
    apb.expect_read(ADDRESS_ALARM_MASK, ALARM_BITS, '1, {what, ": ALARM_MASK reset value"});
    apb.expect_read(ADDRESS_ERROR_COUNT, 32'd0, 32'h0000_FFFF, {what, ": ERROR_COUNT reset value"});
    apb.expect_read(ADDRESS_WARNING_COUNT, 32'd0, 32'h0000_FFFF, {what, ": WARNING_COUNT reset value"});
    apb.expect_read(ADDRESS_INFO_COUNT, 32'd0, 32'h0000_FFFF, {what, ": INFO_COUNT reset value"});
  endtask

  // scheduling helpers
  function longint first_command_after(int channel, longint from);
    foreach (command_cycles[channel][i])
      if (command_cycles[channel][i] >= from)
        return command_cycles[channel][i];
    return -1;
  endfunction

  function int slot_of(longint start);
    longint window;
    window = longint'(timing.window_length);
    return int'((((start - phase_high) / window) % SLOT_ENTRIES + SLOT_ENTRIES) % SLOT_ENTRIES);
  endfunction

  // start of a client's next window on a channel, at or after a cycle
  function longint next_window(int client, int channel, longint after);
    longint window;
    longint start;
    window = longint'(timing.window_length);
    start = phase_high + ((after - phase_high + window - 1) / window) * window;
    if (after < phase_high)
      start = phase_high - ((phase_high - after) / window) * window;
    for (int i = 0; i < 2 * SLOT_ENTRIES; i++) begin
      if (!slot_refresh(slot_of(start), channel) && slot_owner(slot_of(start), channel) == client)
        return start;
      start += window;
    end
    return -1;
  endfunction

  task wait_until_cycle(input longint target);
    while (bench.cycle < target)
      wait_cycles(1);
  endtask

  // one request, waited for by its tag
  task serve(input int client, input int channel, input int bank, input int row, input int column,
             input bit write, input bit best_effort, input longint not_before, input string what,
             output retire_event_t retired, output bit ok);
    int tag;
    int waited;
    tag = next_tag[client] % 256;
    retired_by_tag[client].delete(tag);
    request(client, channel, bank, row, column, write, best_effort, not_before);
    waited = 0;
    while (!retired_by_tag[client].exists(tag) && waited < 2 * int'(table_period()) + 4000) begin
      wait_cycles(1);
      waited++;
    end
    ok = retired_by_tag[client].exists(tag);
    if (ok)
      retired = retired_by_tag[client][tag];
    else
      fail($sformatf("%s: client %0d's request tag 0x%02h not served within %0d cycles", what, client, tag, waited));
  endtask

  // the first command of an owner access that waited for its window fixes the window phase
  task anchor_phase(input int channel, input int client);
    retire_event_t retired;
    bit ok;
    for (int attempt = 0; attempt < 6; attempt++) begin
      longint first;
      serve(client, channel, NUM_BANKS - 1, 4000 + attempt, attempt, 1'b0, 1'b0, bench.cycle + 1, "phase probe", retired,
            ok);
      if (!ok)
        return;
      first = -1;
      foreach (command_log[channel][i])
        if (command_log[channel][i].bank == NUM_BANKS - 1 && command_log[channel][i].cycle >= retired.sent
            && command_log[channel][i].cycle <= retired.column
            && command_log[channel][i].kind inside {COMMAND_PRECHARGE, COMMAND_ACTIVATE_1}
            && (first < 0 || command_log[channel][i].cycle < first))
          first = command_log[channel][i].cycle;
      if (first < 0) begin
        fail($sformatf("phase probe on channel %0d: no PRE or ACT before its column command", channel));
        return;
      end
      if (first - retired.sent >= 16) begin
        anchor_phase_at(retired.slot, first);
        note($sformatf("channel %0d: slot %0d begins at cycle %0d", channel, retired.slot, first));
        return;
      end
    end
    fail($sformatf("phase probe on channel %0d: every probe arrived inside its own window", channel));
  endtask

  function void traffic(bit [NUM_CLIENTS-1:0] clients, bit [NUM_CHANNELS-1:0] channels);
    for (int n = 0; n < NUM_CLIENTS; n++) begin
      traffic_channels[n] = channels;
      traffic_next_channel[n] = n % NUM_CHANNELS;
    end
    traffic_on = clients;
  endfunction

  function int credits_between(int channel, longint from, longint to);
    int count;
    count = 0;
    for (int n = 0; n < NUM_CLIENTS; n++)
      foreach (credit_log[n][i])
        if (credit_log[n][i].channel == channel && credit_log[n][i].cycle >= from && credit_log[n][i].cycle < to)
          count++;
    return count;
  endfunction

  function longint first_credit(int channel, longint from);
    longint first;
    first = -1;
    for (int n = 0; n < NUM_CLIENTS; n++)
      foreach (credit_log[n][i])
        if (credit_log[n][i].channel == channel && credit_log[n][i].cycle >= from
            && (first < 0 || credit_log[n][i].cycle < first))
          first = credit_log[n][i].cycle;
    return first;
  endfunction

  function void clear_credit_log();
    for (int n = 0; n < NUM_CLIENTS; n++)
      credit_log[n].delete();
  endfunction

  // sustained workload at the reset timing
  task test_workload();
    longint start;
    int lowest;
    build_table(RESET_TIMING, '1);
    configure(RESET_TIMING, "workload table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    anchor_phase(0, 1);
    wait_drained(4000, "workload probe");

    // the sustained traffic is the window over which sign-off prices the commanding load
    clear_credit_log();
    log_credits = 1'b1;
    $display("FIGURE workload_from_ns %0d", $time);
    traffic_best_effort_percent = 50;
    traffic_write_percent = 30;
    traffic_rows = 4;
    traffic_limit = 40;
    start = bench.cycle;
    traffic('1, '1);
    wait_cycles(400);

    lowest = FIGURE_CYCLES;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      longint first;
      int count;
      first = first_credit(c, start);
      count = first < 0 ? 0 : credits_between(c, first, first + FIGURE_CYCLES);
      note($sformatf("channel %0d: first accept at cycle %0d, %0d accepts in %0d cycles", c, first - start, count,
                     FIGURE_CYCLES));
      if (count < lowest)
        lowest = count;
    end
    $display("FIGURE accept_per_kcycle %0d", lowest * 1000 / FIGURE_CYCLES);
    log_credits = 1'b0;
    $display("FIGURE workload_to_ns %0d", $time);

    // one grant per channel and cycle, and no drops in this traffic
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (longint at = start; at < start + 400; at++)
        if (credits_between(c, at, at + 1) > 1)
          fail($sformatf("channel %0d returned %0d credits in cycle %0d", c, credits_between(c, at, at + 1), at));

    traffic_limit = 12;
    wait_cycles(600);
    traffic_on = '0;
    wait_drained(60000, "workload");
    expect_alarms(32'd0, ALARM_BITS, "workload");
  endtask

  // port to first DFI command on an idle channel, then the owner's window under a flood
  task test_latency();
    int largest;
    retire_event_t retired;
    bit ok;
    build_table(RESET_TIMING, '1);
    configure(RESET_TIMING, "latency table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    anchor_phase(0, 2);
    wait_drained(4000, "latency probes");

    // reads on channels 0 and 1, writes on 2 and 3, sampled 0 to 3 cycles into the window
    largest = 0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      longint start;
      longint first;
      start = next_window(c, c, bench.cycle + 40);
      serve(c, c, (c == 3) ? 3 : 1, (c == 2) ? 101 : 100, 0, c >= 2, 1'b0, start + c - 1, "idle latency", retired,
            ok);
      if (!ok)
        continue;
      first = first_command_after(c, retired.sent);
      if (first - retired.sent > largest)
        largest = int'(first - retired.sent);
      if (first - retired.sent > LATENCY_GOAL)
        fail($sformatf("channel %0d: client %0d's request at cycle %0d reached DFI after %0d cycles", c, c,
                       retired.sent, first - retired.sent));
      if (retired.slot != slot_of(start) || retired.backfill)
        fail($sformatf("channel %0d: client %0d's request sent in its window at slot %0d was served in slot %0d", c, c,
                       slot_of(start), retired.slot));
    end
    $display("FIGURE idle_latency_cycles %0d", largest);

    // A best-effort row miss behind the owner's write hit on bank 12 waits out tWR. The row is
    // opened by a backfill in the window before, which must not be a refresh slot.
    begin
      longint start;
      start = next_window(1, 0, bench.cycle + 3 * timing.window_length);
      while (slot_refresh(slot_of(start - timing.window_length), 0))
        start = next_window(1, 0, start + 1);
      request(5, 0, 12, 30, 0, 1'b0, 1'b1, start - timing.window_length - 12);
      request(1, 0, 12, 30, 1, 1'b1, 1'b0, start - 12);
      request(3, 0, 12, 31, 2, 1'b0, 1'b1, start - 7);
      wait_drained(20000, "row miss behind a write");
    end

    // every client floods channel 0 while client 0 sends at its window starts
    traffic_best_effort_percent = 70;
    traffic_rows = 6;
    traffic_limit = 8;
    traffic(8'hFE, 4'b0001);
    wait_cycles(200);
    for (int w = 0; w < 2; w++) begin
      longint start;
      longint first;
      start = next_window(0, 0, bench.cycle + 20);
      serve(0, 0, w % NUM_BANKS, 300 + w, w, w % 3 == 0, 1'b0, start - 1, "owner under flood", retired, ok);
      if (!ok)
        continue;
      first = first_command_after(0, retired.sent);
      if (retired.slot != slot_of(start) || retired.backfill || retired.column >= start + timing.window_length)
        fail($sformatf("channel 0: client 0's request sent at its window start %0d (slot %0d) was served at cycle %0d in slot %0d",
                       start, slot_of(start), retired.column, retired.slot));
      if (first - retired.sent > LATENCY_GOAL)
        fail($sformatf("channel 0: client 0's request at its window start reached DFI after %0d cycles under the flood",
                       first - retired.sent));
    end
    traffic_on = '0;
    wait_drained(40000, "latency flood");
    expect_alarms(32'd0, ALARM_BITS, "latency");

    // Short tRP and tRAS leave a window 65 cycles longer than the cost of a read to a closed
    // bank. An owner read to a closed bank waiting at its window start fits, so its ACT-1 is on
    // DFI at window cycle 0 on every channel. The phase comes from a row miss on channel 0, which
    // starts with PRE, and the table stays as it is.
    stop_schedule();
    begin
      dram_timing_t t;
      longint start;
      int tags[NUM_CHANNELS];
      t = RESET_TIMING;
      t.t_rp = 6'd11;
      t.t_ras = 6'd23;
      build_table(t, '1);
      configure(t, "latency table with short tRP and tRAS");
      start_schedule();
      serve(2, 0, NUM_BANKS - 1, 3999, 0, 1'b0, 1'b1, bench.cycle + 1, "open the phase probe bank", retired, ok);
      anchor_phase(0, 2);
      start = next_window(0, 0, bench.cycle + 40);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (next_window(c, c, bench.cycle + 40) != start)
          fail($sformatf("closed bank at the window start: client %0d does not own slot %0d on channel %0d", c,
                         slot_of(start), c));
        tags[c] = next_tag[c] % 256;
        retired_by_tag[c].delete(tags[c]);
        request(c, c, 11, 500 + c, 0, 1'b0, 1'b0, start - 12);
      end
      wait_drained(4000, "closed bank at the window start");
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        longint first;
        if (!retired_by_tag[c].exists(tags[c]))
          continue;
        first = first_command_after(c, start);
        if (first != start)
          fail($sformatf("closed bank at the window start: channel %0d's owner read waiting for slot %0d reached DFI at window cycle %0d, expected 0",
                         c, slot_of(start), first - start));
      end
    end
    expect_alarms(32'd0, ALARM_BITS, "closed bank at the window start");

    // A tRP of 40 sets bit 5 of the activate counter that a PRE loads. The owners of three
    // consecutive windows on channel 0 take rows 200 to 202 of bank 0, so the bank closes and
    // opens again twice, and each ACT must keep tRP after its PRE.
    stop_schedule();
    begin
      dram_timing_t t;
      longint start;
      int reopened;
      t = RESET_TIMING;
      t.t_rp = 6'd40;
      t.t_rc = 7'd80;
      t.window_length = 8'(minimum_window(t));
      build_table(t, '1);
      configure(t, "latency table with long tRP");
      start_schedule();
      anchor_phase(0, 2);
      start = next_window(0, 0, bench.cycle + 40);
      for (int i = 0; i < SLOT_ENTRIES; i++) begin
        if (!slot_refresh(slot_of(start + longint'(timing.window_length)), 0)
            && !slot_refresh(slot_of(start + 2 * longint'(timing.window_length)), 0))
          break;
        start = next_window(0, 0, start + 1);
      end
      for (int n = 0; n < 3; n++)
        request(slot_owner(slot_of(start + n * longint'(timing.window_length)), 0), 0, 0, 200 + n, n, 1'b0, 1'b0,
                start + n * longint'(timing.window_length) - 12);
      wait_drained(8000, "long tRP");
      reopened = 0;
      foreach (command_log[0][i])
        if (command_log[0][i].kind == COMMAND_PRECHARGE && command_log[0][i].bank == 0 && command_log[0][i].cycle >= start)
          reopened++;
      if (reopened < 2)
        fail($sformatf("long tRP: bank 0 of channel 0 was precharged %0d times, expected 2", reopened));
    end
    expect_alarms(32'd0, ALARM_BITS, "long tRP");
  endtask

  // requests placed around one window, each sampled at a given offset from the window start
  typedef struct {
    int client;
    int bank;
    int row;
    int column;
    bit write;
    bit best_effort;
    int offset;
  } scripted_t;

  task window_case(input string name, input int channel, input int window_owner, input scripted_t items[$],
                   output longint start, output retire_event_t results[$]);
    start = next_window(window_owner, channel, bench.cycle + 3 * timing.window_length);
    scripted_window(name, channel, start, items, results);
  endtask

  task scripted_window(input string name, input int channel, input longint start, input scripted_t items[$],
                       output retire_event_t results[$]);
    int tags[$];
    foreach (items[i]) begin
      tags.push_back(next_tag[items[i].client] % 256);
      retired_by_tag[items[i].client].delete(tags[i]);
      request(items[i].client, channel, items[i].bank, items[i].row, items[i].column, items[i].write,
              items[i].best_effort, start + items[i].offset - 1);
    end
    results.delete();
    foreach (items[i]) begin
      int waited;
      waited = 0;
      while (!retired_by_tag[items[i].client].exists(tags[i]) && waited < 4 * int'(table_period())) begin
        wait_cycles(1);
        waited++;
      end
      if (!retired_by_tag[items[i].client].exists(tags[i])) begin
        fail($sformatf("%s: client %0d's request %0d was not served", name, items[i].client, i));
        results.push_back('{default: 0});
      end else begin
        results.push_back(retired_by_tag[items[i].client][tags[i]]);
      end
    end
    wait_drained(2 * int'(table_period()), name);
  endtask

  // an owner access with best-effort requests waiting for its leftover cycles, where a row hit surely fits
  task reclaim_case(input string name, input int channel, input scripted_t items[$], input bit hit_follows = 1'b0);
    longint start;
    retire_event_t results[$];
    window_case(name, channel, items[0].client, items, start, results);
    if (results[0].slot != slot_of(start) || results[0].backfill)
      fail($sformatf("%s: owner %0d's request sampled by its window start (slot %0d) was served in slot %0d", name,
                     items[0].client, slot_of(start), results[0].slot));
    if (hit_follows && (results[1].slot != slot_of(start) || !results[1].backfill))
      fail($sformatf("%s: client %0d's best-effort request was not backfilled in slot %0d (slot %0d, backfill %0b)",
                     name, items[1].client, slot_of(start), results[1].slot, results[1].backfill));
  endtask

  // the second ACT on a bank in a window comes exactly when tRP and tRC allow it
  task expect_prompt_activate(input int channel, input int bank, input longint start, input string what);
    longint activates[$];
    longint precharge;
    longint expected;
    precharge = -1;
    foreach (command_log[channel][i])
      if (command_log[channel][i].cycle >= start && command_log[channel][i].cycle < start + timing.window_length
          && command_log[channel][i].bank == bank) begin
        if (command_log[channel][i].kind == COMMAND_ACTIVATE_1)
          activates.push_back(command_log[channel][i].cycle);
        else if (command_log[channel][i].kind == COMMAND_PRECHARGE)
          precharge = command_log[channel][i].cycle;
      end
    if (activates.size() < 2 || precharge < activates[0]) begin
      fail($sformatf("%s: bank %0d was not activated twice with a PRE between in the window from %0d", what, bank,
                     start));
      return;
    end
    expected = precharge + longint'(precharge_gap(timing));
    if (activates[0] + 1 + longint'(timing.t_rc) > expected)
      expected = activates[0] + 1 + longint'(timing.t_rc);
    if (activates[1] != expected)
      fail($sformatf("%s: second ACT on bank %0d at cycle %0d, expected %0d from tRP and tRC", what, bank,
                     activates[1], expected));
  endtask

  task reclaim_cases(input int channel, input int owner);
    retire_event_t retired;
    retire_event_t results[$];
    bit ok;
    longint start;
    longint first;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    a = (owner + 1) % NUM_CLIENTS;
    b = (owner + 2) % NUM_CLIENTS;
    c = (owner + 3) % NUM_CLIENTS;
    d = (owner + 4) % NUM_CLIENTS;
    e = (owner + 5) % NUM_CLIENTS;
    f = (owner + 6) % NUM_CLIENTS;

    // rows left open for the hits
    serve(owner, channel, 3, 10, 0, 1'b0, 1'b0, bench.cycle + 1, "open bank 3", retired, ok);
    serve(owner, channel, 7, 20, 0, 1'b0, 1'b0, bench.cycle + 1, "open bank 7", retired, ok);

    // the owner's hit, then a backfill of each class
    reclaim_case("read after read", channel, '{'{owner, 3, 10, 1, 0, 0, -12}, '{a, 7, 20, 2, 0, 1, -7}}, 1'b1);
    reclaim_case("write after read", channel, '{'{owner, 3, 10, 1, 0, 0, -12}, '{b, 7, 20, 2, 1, 1, -7}}, 1'b1);
    reclaim_case("read after write", channel, '{'{owner, 3, 10, 1, 1, 0, -12}, '{c, 7, 20, 2, 0, 1, -7}}, 1'b1);
    reclaim_case("write after write", channel, '{'{owner, 3, 10, 1, 1, 0, -12}, '{d, 7, 20, 2, 1, 1, -7}}, 1'b1);
    reclaim_case("activate after activate", channel,
                 '{'{owner, 3, 10, 1, 0, 0, -12}, '{a, 7, 20, 2, 0, 1, -7}, '{b, 8, 40, 3, 0, 1, -7},
                   '{c, 9, 41, 4, 0, 1, -7}});
    reclaim_case("five activates", channel,
                 '{'{owner, 3, 10, 1, 0, 0, -12}, '{a, 7, 20, 2, 1, 1, -7}, '{b, 10, 42, 3, 0, 1, -7},
                   '{c, 11, 43, 4, 1, 1, -7}, '{d, 12, 44, 5, 0, 1, -7}, '{e, 13, 45, 6, 0, 1, -7},
                   '{f, 14, 46, 7, 1, 1, -7}});
    reclaim_case("precharge of the owner's bank", channel,
                 '{'{owner, 3, 10, 1, 0, 0, -12}, '{a, 7, 20, 2, 0, 1, -7}, '{b, 3, 11, 3, 0, 1, -7}});

    // the owner sampled at its window start with a best-effort head to its bank waiting
    reclaim_case("owner miss at the window start", channel,
                 '{'{owner, 3, 12, 1, 0, 0, 0}, '{a, 3, 13, 2, 0, 1, -7}, '{b, 9, 47, 3, 1, 1, -7}});

    // an owner row-miss write while its precharge sits in the command register
    reclaim_case("owner miss write", channel, '{'{owner, 7, 21, 1, 1, 0, 0}, '{c, 9, 48, 2, 0, 1, -7}});

    // the owner arrives after backfill has started, behind a backfill column command
    window_case("owner after backfill", channel, owner,
                '{'{a, 7, 21, 2, 1, 1, -7}, '{b, 9, 48, 3, 0, 1, -7}, '{owner, 7, 21, 1, 0, 0, 4}}, start, results);

    // two heads that both need a precharge, in a window with no owner request
    serve(owner, channel, 3, 15, 0, 1'b0, 1'b0, bench.cycle + 1, "open bank 3", retired, ok);
    window_case("two precharges", channel, f, '{'{a, 3, 16, 1, 0, 1, -7}, '{b, 7, 22, 2, 0, 1, -7}}, start, results);

    // an issued head and a new head of one client in quick succession
    window_case("head refilled as the first leaves", channel, owner,
                '{'{owner, 3, 16, 1, 0, 0, -12}, '{owner, 3, 16, 2, 0, 0, 1}, '{owner, 3, 16, 3, 1, 0, 3}}, start,
                results);

    // a younger request to one address must not pass the older row miss
    window_case("same address behind a row miss", channel, owner,
                '{'{owner, 3, 17, 5, 0, 1, -12}, '{owner, 7, 22, 6, 0, 1, -11}, '{owner, 3, 17, 5, 1, 1, -10}}, start,
                results);

    // the older of two best-effort heads of different clients is backfilled first
    window_case("age order", channel, f, '{'{c, 9, 49, 1, 0, 1, -9}, '{e, 10, 50, 2, 0, 1, -7}}, start, results);
    if (results[0].column > results[1].column)
      fail($sformatf("age order: client %0d's request sent first was served at cycle %0d, after client %0d's at %0d", c,
                     results[0].column, e, results[1].column));

    // a second owner row miss on one bank activates as soon as tRC and tRP allow
    window_case("two row misses on one bank", channel, owner,
                '{'{owner, NUM_BANKS - 1, 70, 1, 0, 0, -12}, '{owner, NUM_BANKS - 1, 71, 2, 0, 0, -11}}, start, results);
    expect_prompt_activate(channel, NUM_BANKS - 1, start, "two row misses on one bank");

    // no owner request within the intake allowance
    start = next_window(f, channel, bench.cycle + 3 * timing.window_length);
    serve(a, channel, 7, 22, 5, 1'b0, 1'b1, start - 7, "idle owner", retired, ok);
    first = first_command_after(channel, start);
    if (ok && (retired.slot != slot_of(start) || !retired.backfill))
      fail($sformatf("idle owner: best-effort request waiting at slot %0d was served in slot %0d (backfill %0b)",
                     slot_of(start), retired.slot, retired.backfill));
    if (ok && first < start + 8)
      fail($sformatf("idle owner: backfill command at cycle %0d, %0d cycles into the window", first, first - start));

    // A best-effort read hit follows a late owner read hit by tCCD when it fits. Offsets 26 and
    // 28 put the owner's read at window cycles 34 and 36 of 48, where the hit has two cycles to
    // spare and none. Offsets 21 to 24 leave it seven down to four cycles to spare.
    foreach (LATE_READ_OFFSETS[k]) begin
      int offset;
      int issue;
      int recovery;
      bit fits;
      offset = LATE_READ_OFFSETS[k];
      window_case("late owner read", channel, owner,
                  '{'{owner, 7, 20, 0, 0, 0, -12}, '{owner, 3, 10, 0, 0, 0, -11}, '{owner, 3, 10, 1, 0, 0, offset},
                    '{a, 7, 20, 2, 0, 1, offset + 1}}, start, results);
      issue = int'(results[2].column - start) + int'(timing.t_ccd);
      recovery = int'(timing.t_rtp);
      foreach (command_log[channel][i])
        if (command_log[channel][i].kind == COMMAND_ACTIVATE_1 && command_log[channel][i].bank == 7
            && command_log[channel][i].cycle >= start && command_log[channel][i].cycle < start + issue
            && int'(command_log[channel][i].cycle - start) + 1 + int'(timing.t_ras) - issue > recovery)
          recovery = int'(command_log[channel][i].cycle - start) + 1 + int'(timing.t_ras) - issue;
      fits = issue + recovery + int'(timing.t_rp) <= int'(timing.window_length);
      note($sformatf("late owner read at window cycle %0d: best-effort read hit at cycle %0d with need %0d %s, served at window cycle %0d in slot %0d (window slot %0d)",
                     results[2].column - start, issue, recovery + int'(timing.t_rp), fits ? "fits" : "does not fit",
                     results[3].column - start, results[3].slot, slot_of(start)));
      if (results[2].slot != slot_of(start) || results[2].backfill)
        fail($sformatf("late owner read: owner %0d's read hit sampled at window cycle %0d was served in slot %0d, not %0d",
                       owner, offset, results[2].slot, slot_of(start)));
      if (offset == 26 && results[2].column - start != 34)
        fail($sformatf("fit-rule probe: owner's read at window cycle %0d, expected 34", results[2].column - start));
      if (fits && (results[3].slot != slot_of(start) || !results[3].backfill
                   || results[3].column - results[2].column != longint'(timing.t_ccd)))
        fail($sformatf("late owner read: client %0d's read hit fits at window cycle %0d but was served at cycle %0d in slot %0d (backfill %0b), owner's read at %0d in slot %0d",
                       a, issue, results[3].column, results[3].slot, results[3].backfill, results[2].column,
                       slot_of(start)));
      if (!fits && results[3].slot == slot_of(start))
        fail($sformatf("late owner read: client %0d's read hit does not fit at window cycle %0d but was served in slot %0d at cycle %0d",
                       a, issue, results[3].slot, results[3].column));
    end

    // a late owner row miss waits for its next window, and the next owner still meets its bound on that bank
    window_case("late owner", channel, owner,
                '{'{owner, 5, 60, 1, 1, 0, int'(timing.window_length) - 12},
                  '{a, 5, 61, 2, 0, 0, int'(timing.window_length)}}, start, results);
    if (results[0].slot == slot_of(start))
      fail($sformatf("late owner: a row miss sampled 12 cycles before the end of slot %0d was served in it",
                     slot_of(start)));
  endtask

  // A best-effort request that finds an older request of its client to the same address among
  // the heads, that one not best effort, is not backfilled ahead of it in another client's window
  // (specification, Ordering). A second older head to another bank sits between the two, so the
  // younger one holds the client's third head entry.
  task same_address_backfill(input int channel, input int client, input int window_owner);
    retire_event_t results[$];
    longint start;
    window_case("best effort behind its own address", channel, window_owner,
                '{'{client, 5, 30, 7, 0, 0, 0}, '{client, 6, 31, 8, 0, 0, 1}, '{client, 5, 30, 7, 0, 1, 2}}, start,
                results);
    if (results[2].column <= results[0].column)
      fail($sformatf("best effort behind its own address: client %0d's best-effort read was served at cycle %0d in slot %0d, ahead of its older read to that address at cycle %0d",
                     client, results[2].column, results[2].slot, results[0].column));
    else
      note($sformatf("best effort behind its own address: client %0d's reads served at cycles %0d and %0d, the second in slot %0d",
                     client, results[0].column, results[2].column, results[2].slot));
  endtask

  task test_reclaim();
    build_table(short_timing(), '1);
    configure(short_timing(), "reclaim table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    anchor_phase(0, 1);
    reclaim_cases(0, 1);
    same_address_backfill(0, 3, 1);
    expect_alarms(32'd0, ALARM_BITS, "reclaim");

    // A read-to-write turnaround longer than the leftover keeps a best-effort write hit to the
    // owner's row out of the window. The owner opens the row in that window and the next window
    // is not a refresh slot, so no refresh run can turn the write into a row miss.
    stop_schedule();
    begin
      dram_timing_t t;
      retire_event_t results[$];
      longint start;
      longint window;
      longint last_read;
      bit hit;
      t = short_timing();
      t.t_rtw = 6'd40;
      configure(t, "reclaim table with a long tRTW");
      start_schedule();
      anchor_phase(0, 1);
      window = longint'(timing.window_length);
      start = next_window(1, 0, bench.cycle + 3 * window);
      while (slot_refresh(slot_of(start + window), 0))
        start = next_window(1, 0, start + 1);
      scripted_window("write after a long turnaround", 0, start, '{'{1, 3, 12, 1, 0, 0, 10}, '{3, 3, 12, 2, 1, 1, 11}},
                      results);
      if (results[1].slot == slot_of(start))
        fail($sformatf("long tRTW: client 3's write hit was backfilled in slot %0d at cycle %0d, %0d cycles after the owner's read",
                       results[1].slot, results[1].column, results[1].column - results[0].column));
      last_read = -1;
      hit = 1'b0;
      foreach (command_log[0][i]) begin
        if (command_log[0][i].kind == COMMAND_READ && command_log[0][i].cycle < results[1].column)
          last_read = command_log[0][i].cycle;
        if (command_log[0][i].kind == COMMAND_WRITE && command_log[0][i].cycle == results[1].column)
          hit = !command_log[0][i].opened;
      end
      note($sformatf("long tRTW: owner's read at window cycle %0d, write hit %0b at cycle %0d of the next slot, %0d cycles after the last read",
                     results[0].column - start, hit, results[1].column - start - window, results[1].column - last_read));
      if (!hit || last_read < 0 || results[1].column - last_read < longint'(t.t_rtw)
          || results[1].column - last_read > longint'(t.t_rtw) + 2)
        fail($sformatf("long tRTW: the write (row hit %0b) at cycle %0d came %0d cycles after the last read at %0d, so tRTW %0d did not hold it",
                       hit, results[1].column, results[1].column - last_read, last_read, t.t_rtw));

      // the same window on channel 1
      start = next_window(1, 1, bench.cycle + 3 * window);
      while (slot_refresh(slot_of(start + window), 1))
        start = next_window(1, 1, start + 1);
      scripted_window("write after a long turnaround on channel 1", 1, start,
                      '{'{1, 3, 12, 1, 0, 0, 10}, '{3, 3, 12, 2, 1, 1, 11}}, results);
      if (results[1].slot == slot_of(start))
        fail($sformatf("long tRTW on channel 1: client 3's write hit was backfilled in slot %0d at cycle %0d, %0d cycles after the owner's read",
                       results[1].slot, results[1].column, results[1].column - results[0].column));
    end

    // The same turnaround after an owner read at the window start. The write hit cannot fit
    // however early the read, so it must wait for the next window, which is not a refresh slot.
    // A best-effort read in the window before opens the row, and the write is sampled too late
    // to fit in that window.
    begin
      retire_event_t results[$];
      longint start;
      longint window;
      window = longint'(timing.window_length);
      start = next_window(1, 0, bench.cycle + 3 * window);
      while (slot_refresh(slot_of(start - window), 0) || slot_refresh(slot_of(start + window), 0))
        start = next_window(1, 0, start + 1);
      scripted_window("write after a long turnaround, early read", 0, start,
                      '{'{3, 3, 12, 3, 0, 1, -int'(window)}, '{1, 3, 12, 1, 0, 0, -12}, '{3, 3, 12, 2, 1, 1, -3}},
                      results);
      note($sformatf("long tRTW, early read: owner's read at window cycle %0d in slot %0d, write hit at window cycle %0d of slot %0d",
                     results[1].column - start, slot_of(start), (results[2].column - start) % window, results[2].slot));
      if (results[1].slot != slot_of(start) || results[1].backfill || results[1].column - start >= LATENCY_GOAL)
        fail($sformatf("long tRTW, early read: owner's read waiting at the start of slot %0d was served at window cycle %0d in slot %0d",
                       slot_of(start), results[1].column - start, results[1].slot));
      if (results[2].slot == slot_of(start))
        fail($sformatf("long tRTW, early read: client 3's write hit cannot fit after the read at window cycle %0d but was served in slot %0d at window cycle %0d",
                       results[1].column - start, results[2].slot, results[2].column - start));
      else if (results[2].slot != slot_of(start + window) || !results[2].backfill)
        fail($sformatf("long tRTW, early read: client 3's write hit fits in slot %0d but was served in slot %0d (backfill %0b)",
                       slot_of(start + window), results[2].slot, results[2].backfill));
    end
    expect_alarms(32'd0, ALARM_BITS, "reclaim with a long tRTW");

    // tRC well above tRAS + tRP: a row miss activated late in one window, then a row miss to the
    // same bank at the start of the next window, of another owner and of the same owner
    stop_schedule();
    begin
      dram_timing_t t;
      int shared;
      int mixed;
      dram_timing_t short_window;
      logic [31:0] data;
      logic [31:0] written;
      bit error;
      t = short_timing();
      t.t_rc = 7'(int'(t.t_ras) + 2 * int'(t.t_rp) + 10);
      t.window_length = 8'(minimum_window(t));

      // one cycle below the minimum: the timing write is taken, the commit is refused
      short_window = t;
      short_window.window_length = t.window_length - 8'd1;
      build_table(short_window, '1);
      written = timing_words(short_window)[0];
      apb.transfer(1'b1, ADDRESS_TIMING, written, data, error);
      if (error)
        fail("tRC: a timing write with a window one cycle short ended with pslverr");
      staged.window_length = short_window.window_length;
      configure(short_window, $sformatf("tRC %0d with a window of %0d, one cycle short", t.t_rc,
                                        short_window.window_length));
      apb.expect_read(ADDRESS_TIMING, written, '1, "tRC: TIMING0 after the refused commit");
      expect_alarms(32'd0, ALARM_BITS, "tRC: refused commit");

      // the table was rewritten since the last commit that passed, so run starts nothing
      run_bit = 1'b1;
      write_control();
      wait_cycles(FIRST_WINDOW_DELAY + 2 * int'(timing.window_length));
      apb.expect_read(ADDRESS_STATUS, 32'h0000_0008, 32'h0000_000F, "tRC: STATUS with run set after the refused commit");
      run_bit = 1'b0;
      write_control();

      build_table(t, '1);
      shared = -1;
      mixed = -1;
      for (int s = 100; s < SLOT_ENTRIES - 2 && (shared < 0 || mixed < 0); s++)
        if (!candidate[s][0][3] && !candidate[s + 1][0][3] && !candidate[s + 2][0][3]) begin
          if (shared < 0 && mixed >= 0 && s > mixed + 2) begin
            shared = s;
            candidate[s + 1][0] = candidate[s][0];
          end else if (mixed < 0) begin
            mixed = s;
          end
        end
      configure(t, $sformatf("tRC %0d with tRAS %0d and tRP %0d", t.t_rc, t.t_ras, t.t_rp));
      start_schedule();
      anchor_phase(0, 1);
      activate_pair("tRC, two owners", 0, mixed, 2, 80);
      activate_pair("tRC, one owner", 0, shared, 4, 90);
      activate_pair_next("tRC on channel 1", 1, 1, 100);
    end
    expect_alarms(32'd0, ALARM_BITS, "tRC");
  endtask

  // first cycle of a slot at or after a cycle
  function longint next_slot_start(int slot, longint after);
    longint window;
    longint start;
    window = longint'(timing.window_length);
    start = phase_high + ((after - phase_high + window - 1) / window) * window;
    for (int i = 0; i < SLOT_ENTRIES && slot_of(start) != slot; i++)
      start += window;
    return start;
  endfunction

  // row misses to one closed bank in a slot and the next: the first as late as it fits, the second
  // waiting for its window
  task activate_pair(input string name, input int channel, input int slot, input int bank, input int row);
    longint start;
    longint window;
    longint bound;
    longint activates[$];
    retire_event_t results[$];
    int first;
    int second;
    int need;
    window = longint'(timing.window_length);
    first = slot_owner(slot, channel);
    second = slot_owner(slot + 1, channel);
    start = next_slot_start(slot, bench.cycle + 3 * window);
    need = 1 + activate_gap(timing) + int'(timing.t_rp)
           + (int'(timing.t_rtp) > int'(timing.t_ras) - activate_gap(timing) ? int'(timing.t_rtp)
                                                                             : int'(timing.t_ras) - activate_gap(timing));
    scripted_window(name, channel, start,
                    '{'{first, bank, row, 1, 0, 0, int'(window) - need - 7},
                      '{second, bank, row + 1, 2, 0, 0, int'(window) - 12}}, results);
    foreach (command_log[channel][i])
      if (command_log[channel][i].kind == COMMAND_ACTIVATE_1 && command_log[channel][i].bank == bank
          && command_log[channel][i].cycle >= start && command_log[channel][i].cycle < start + 2 * window)
        activates.push_back(command_log[channel][i].cycle);
    if (activates.size() >= 2)
      note($sformatf("%s: clients %0d and %0d, ACT at window cycles %0d and %0d of slots %0d and %0d (ACT-2 to ACT-1 %0d cycles, tRC %0d), column commands at %0d and %0d",
                     name, first, second, activates[0] - start, activates[1] - start - window, slot, slot + 1,
                     activates[1] - activates[0] - 1, timing.t_rc, results[0].column - start,
                     results[1].column - start - window));
    else
      note($sformatf("%s: %0d ACT to bank %0d in slots %0d and %0d", name, activates.size(), bank, slot, slot + 1));

    // the first request, sampled so that its ACT comes at the last cycles that fit
    if (results[0].slot != slot || results[0].backfill)
      fail($sformatf("%s: client %0d's row miss sampled at window cycle %0d of slot %0d fits but was served in slot %0d",
                     name, first, int'(window) - need - 7, slot, results[0].slot));
    bound = start + window + longint'(owner_column_limit(timing));
    if (results[1].slot != (slot + 1) % SLOT_ENTRIES || results[1].backfill || results[1].column > bound)
      fail($sformatf("%s: client %0d's row miss waiting for slot %0d was served at cycle %0d in slot %0d (backfill %0b), bound %0d (window cycle %0d)",
                     name, second, slot + 1, results[1].column, results[1].slot, results[1].backfill, bound,
                     bound - start - window));
  endtask

  // the same pair in the next two slots that are not refresh slots
  task activate_pair_next(input string name, input int channel, input int bank, input int row);
    int slot;
    slot = slot_of(bench.cycle + 4 * longint'(timing.window_length));
    while (slot == SLOT_ENTRIES - 1 || slot_refresh(slot, channel) || slot_refresh(slot + 1, channel))
      slot = (slot + 1) % SLOT_ENTRIES;
    activate_pair(name, channel, slot, bank, row);
  endtask

  // tracker records: floods, 256 outstanding on one channel, reuse after out-of-order retirement
  task test_tracker();
    retire_event_t retired;
    bit ok;
    longint start;
    int accepted;
    int bound;
    int held[NUM_CLIENTS];

    build_table(short_timing(), '1, 5);
    configure(short_timing(), "tracker table with five-slot refresh runs");
    for (int n = 0; n < NUM_CLIENTS; n++)
      apb.write(ADDRESS_LATENCY_BOUND + 12'(4 * n), 32'h3FFFF - 32'(n));
    for (int n = 0; n < NUM_CLIENTS; n++)
      apb.expect_read(ADDRESS_LATENCY_BOUND + 12'(4 * n), 32'h3FFFF - 32'(n), '1, "LATENCY_BOUND");
    start_schedule();
    anchor_phase(0, 3);
    wait_drained(4000, "tracker probe");

    // clients 1 and 2 hold every record they can while client 0's bound is watched
    bound = int'(table_bound(0, 0)) + 16;
    apb.write(ADDRESS_LATENCY_BOUND, 32'(bound));
    traffic_best_effort_percent = 100;
    traffic_write_percent = 0;
    traffic_limit = 64;
    traffic(8'b0000_0110, '1);
    wait_cycles(300);
    for (int i = 0; i < 3; i++) begin
      start = next_window(0, 0, bench.cycle + 10);
      serve(0, 0, i % NUM_BANKS, 500 + i, i, 1'b0, 1'b0, start + (i % 4), "client 0 under the flood", retired, ok);
      if (outstanding[1].size() < TRACKER_CREDITS - 2 || outstanding[2].size() < TRACKER_CREDITS - 2)
        fail($sformatf("flood: clients 1 and 2 hold only %0d and %0d requests", outstanding[1].size(),
                       outstanding[2].size()));
    end
    expect_alarms(32'd0, 32'(1) << ALARM_LATENCY_BOUND, "client 0 within its bound");
    apb.write(ADDRESS_LATENCY_BOUND + 12'd4, 32'd20);
    wait_cycles(400);
    expect_alarms(32'(1) << ALARM_LATENCY_BOUND, 32'(1) << ALARM_LATENCY_BOUND, "client 1 past a short bound");
    if (!bench.alarm_warning)
      fail("alarm_warning low with the latency status set");
    traffic_on = '0;
    set_latency_bounds(32'h3FFFF);
    wait_drained(30000, "flood");
    clear_alarms();

    // 256 outstanding on channel 0 while stopped
    stop_schedule();
    clear_credit_log();
    log_credits = 1'b1;
    for (int n = 0; n < NUM_CLIENTS; n++)
      for (int i = 0; i < TRACKER_CREDITS + 4; i++)
        request(n, 0, (n + i) % NUM_BANKS, i % 3, i, i % 5 == 0, i % 2 == 0);
    wait_cycles(500);
    accepted = 0;
    for (int n = 0; n < NUM_CLIENTS; n++) begin
      int count;
      count = 0;
      foreach (credit_log[n][i])
        if (credit_log[n][i].channel == 0)
          count++;
      accepted += count;
      if (count != TRACKER_CREDITS)
        fail($sformatf("stopped: client %0d had %0d requests taken on channel 0, expected %0d", n, count,
                       TRACKER_CREDITS));
    end
    note($sformatf("%0d requests outstanding on channel 0", accepted));
    start_schedule();
    wait_drained(60000, "256 outstanding");

    // records freed out of order, then both channels of a pair taking requests in the same cycles
    stop_schedule();
    for (int n = 0; n < NUM_CLIENTS; n++)
      for (int i = 0; i < TRACKER_CREDITS; i++)
        request(n, i % 2, (n + i) % NUM_BANKS, i % 4, i, 1'b0, i % 3 != 0);
    wait_cycles(500);
    start_schedule();
    wait_cycles(700);
    stop_schedule();
    note($sformatf("%0d of 256 outstanding after partial retirement", outstanding_total()));
    for (int n = 0; n < NUM_CLIENTS; n++)
      held[n] = outstanding[n].size();
    clear_credit_log();
    for (int n = 0; n < NUM_CLIENTS; n++)
      for (int i = 0; i < TRACKER_CREDITS; i++)
        request(n, i % 2, (n + 2 * i) % NUM_BANKS, 5 + i % 4, i, i % 4 == 0, 1'b1);
    wait_cycles(800);
    for (int n = 0; n < NUM_CLIENTS; n++) begin
      int count;
      count = 0;
      foreach (credit_log[n][i])
        count++;
      if (held[n] + count != TRACKER_CREDITS)
        fail($sformatf("refill: client %0d holds %0d records after %0d more were taken, expected %0d", n,
                       held[n] + count, count, TRACKER_CREDITS));
    end
    begin
      int same_cycle;
      same_cycle = 0;
      for (int a = 0; a < NUM_CLIENTS; a++)
        foreach (credit_log[a][i])
          if (credit_log[a][i].channel == 0)
            for (int b = 0; b < NUM_CLIENTS; b++)
              foreach (credit_log[b][j])
                if (credit_log[b][j].channel == 1 && credit_log[b][j].cycle == credit_log[a][i].cycle)
                  same_cycle++;
      note($sformatf("refill: %0d cycles with accepts on channels 0 and 1 together", same_cycle));
    end
    log_credits = 1'b0;
    start_schedule();
    wait_drained(60000, "record reuse");
    expect_alarms(32'd0, ALARM_BITS, "tracker");

    // Five-slot runs repay three refreshes, so a postponement limit of two is reached between
    // runs and forces a refresh into an owned window.
    stop_schedule();
    begin
      dram_timing_t forced;
      forced = short_timing();
      forced.refresh_postpone_limit = 4'd2;
      configure(forced, "postponement limit 2");
    end
    refresh_forced_expected = 1'b1;
    start_schedule();
    anchor_phase(0, 3);
    wait_cycles(3 * int'(timing.t_refi) + 200);
    check_forced_places(bench.cycle);
    stop_schedule();
    expect_alarms(32'(1) << ALARM_REFRESH_FORCED, ALARM_BITS, "postponement limit 2");
    if (!bench.alarm_error)
      fail("forced refresh: alarm_error low");
  endtask

  // A forced refresh takes the next windows whoever owns them (specification, Refresh), so its
  // sequence begins at the edge S of a window, where window cycle 0 begins on DFI: its PREab goes
  // out no later than a run's, at S + 3, and its REFab P later. The specification gives no nearer
  // edge; the RTL issues it at S + 2. A PREab outside the refresh slots, from the first window of
  // the schedule to the cycle given, is taken as forced and checked, and each channel must show one.
  task check_forced_places(input longint stop_at);
    longint window;
    longint from;
    window = longint'(timing.window_length);
    if (!phase_known || phase_low != phase_high) begin
      fail("forced refresh: the window phase is not fixed, so no forced PREab was placed");
      return;
    end
    from = epoch_start + longint'(FIRST_WINDOW_DELAY);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int forced;
      string line;
      forced = 0;
      line = $sformatf("channel %0d: forced PREab at window cycle", c);
      foreach (command_log[c][i]) begin
        longint offset;
        longint begin_at;
        longint refresh;
        int slot;
        if (command_log[c][i].kind != COMMAND_PRECHARGE_ALL || command_log[c][i].cycle < from
            || command_log[c][i].cycle >= stop_at)
          continue;
        offset = ((command_log[c][i].cycle - phase_low) % window + window) % window;
        begin_at = command_log[c][i].cycle - offset;
        slot = slot_of(begin_at);
        if (slot_refresh(slot, c))
          continue;
        forced++;
        line = {line, $sformatf(" %0d (slot %0d)", offset, slot)};
        if (offset > longint'(REFRESH_RUN_LEAD))
          fail($sformatf("channel %0d: forced PREab at cycle %0d, window cycle %0d of slot %0d, expected window cycle %0d or earlier",
                         c, command_log[c][i].cycle, offset, slot, REFRESH_RUN_LEAD));
        refresh = logged_command(c, COMMAND_REFRESH_ALL, -1, command_log[c][i].cycle, begin_at + window);
        if (refresh != command_log[c][i].cycle + longint'(precharge_gap(timing)))
          fail($sformatf("channel %0d: forced PREab at cycle %0d followed by REFab at %0d, expected %0d", c,
                         command_log[c][i].cycle, refresh, command_log[c][i].cycle + longint'(precharge_gap(timing))));
      end
      note(line);
      if (forced == 0)
        fail($sformatf("forced refresh: channel %0d issued no PREab outside its refresh slots", c));
    end
  endtask

  // requests to a stopped channel: the heads fill first and the next one is written to the queue SRAM
  task descriptor_error(input int channel, input int kind, input int client, input int expected);
    logic [7:0] tag;
    logic [31:0] control;
    write_control(1'b0, channel, kind, 0);
    apb.read(ADDRESS_CONTROL, control);
    if (control[7:4] != {2'(kind), 2'(channel)})
      fail($sformatf("CONTROL reads 0x%08h before the injection, expected inject kind %0d channel %0d", control, kind,
                     channel));
    for (int i = 0; i <= HEAD_ENTRIES; i++) begin
      tag = take_tag(client);
      if (i == HEAD_ENTRIES)
        status_override[client * 256 + int'(tag)] = expected;
      send(client, request_word(make_address(channel, 6, 70 + i, i), 1'b0, 1'b0, tag, '0));
    end
    wait_cycles(100);
    apb.read(ADDRESS_CONTROL, control);
    if (control[7:6] != 2'b00)
      fail($sformatf("CONTROL reads 0x%08h after the injection was made", control));
  endtask

  // stored descriptors of clients 0 and 1 on every channel, read back from queue SRAM 0 with one bit inverted
  task descriptor_read_flip(input int flip_bit);
    logic [7:0] tag;
    logic [31:0] count;
    string what;
    what = $sformatf("descriptors read with bit %0d inverted", flip_bit);

    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int client = 0; client < 2; client++) begin
        for (int i = 0; i <= HEAD_ENTRIES; i++) begin
          tag = take_tag(client);
          if (i == HEAD_ENTRIES)
            status_override[client * 256 + int'(tag)] = STATUS_DONE_CORRECTED_DESCRIPTOR;
          send(client, request_word(make_address(channel, 4 + client, 'hD0 + i, i), 1'b0, 1'b0, tag, '0));
        end
      end
    end
    wait_cycles(100);

    dmc_macro_fault_pkg::read_flip_bit = 6'(flip_bit);
    dmc_macro_fault_pkg::read_flip_enable = 1'b1;
    start_schedule();
    wait_drained(20000, what);
    stop_schedule();
    dmc_macro_fault_pkg::read_flip_enable = 1'b0;

    expect_alarms(32'(1) << ALARM_DESCRIPTOR_CORRECTED, ALARM_BITS, what);
    if (!bench.alarm_info || bench.alarm_warning || bench.alarm_error)
      fail({what, ": expected alarm_info alone"});
    apb.expect_read(ADDRESS_ERROR_COUNT, 32'd0, 32'h0000_FFFF, {what, ": error count"});
    apb.expect_read(ADDRESS_WARNING_COUNT, 32'd0, 32'h0000_FFFF, {what, ": warning count"});
    apb.read(ADDRESS_INFO_COUNT, count);
    if (count[15:0] == 0 || count[15:0] > 2 * NUM_CHANNELS)
      fail($sformatf("%s: info count %0d, expected 1 to %0d", what, count[15:0], 2 * NUM_CHANNELS));
    clear_alarms();
  endtask

  task pulse_checks(input longint from, input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      wait_cycles(1);
      if (bench.cycle - from > longint'(RESET_GRACE)) begin
        if (bench.link_ready != '0)
          fail($sformatf("%s: link_ready high during the core reset", what));
        if (bench.dfi_cs != '0)
          fail($sformatf("%s: DFI command during the core reset", what));
        if (bench.cpl_valid != '0)
          fail($sformatf("%s: completion during the core reset", what));
        if (bench.dfi_wck_en != '0 || bench.rdbus_out_valid)
          fail($sformatf("%s: dfi_wck_en or rdbus_out_valid high during the core reset", what));
      end
    end
  endtask

  task pulse_core_reset(input int cycles, input string what);
    longint reset_at;
    @(negedge bench.clk);
    #0.2;
    bench.rst_n = 1'b0;
    reset_at = bench.cycle;
    reset_asserted = bench.cycle;
    core_in_reset = 1'b1;
    traffic_on = '0;
    running = 1'b0;
    run_bit = 1'b0;
    for (int n = 0; n < NUM_CLIENTS; n++)
      send_queue[n].delete();
    discard_outstanding();
    restart_epoch(bench.cycle);
    pulse_checks(reset_at, cycles, what);
    #0.3;
    bench.rst_n = 1'b1;
    timing = RESET_TIMING;
    staged = RESET_TIMING;
    wait_link_ready(40000, what);
  endtask

  // core reset alone with seven links full and one idle
  task test_core_reset();
    longint reset_at;
    longint reset_release;
    longint ready_at;
    logic [31:0] data;
    bit error;

    build_table(short_timing(), '1);
    configure(short_timing(), "core reset table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    traffic_limit = 64;
    traffic_best_effort_percent = 50;
    traffic(8'hFE, '1);
    wait_cycles(600);
    for (int n = 1; n < NUM_CLIENTS; n++) begin
      int held;
      held = 0;
      for (int c = 0; c < NUM_CHANNELS; c++)
        held += link_credits[n][c];
      if (held != 0)
        note($sformatf("client %0d still holds %0d credits before the reset", n, held));
    end

    @(negedge bench.clk);
    #0.2;
    bench.rst_n = 1'b0;
    reset_at = bench.cycle;
    reset_asserted = bench.cycle;
    core_in_reset = 1'b1;
    traffic_on = '0;
    running = 1'b0;
    run_bit = 1'b0;
    for (int n = 0; n < NUM_CLIENTS; n++)
      send_queue[n].delete();
    discard_outstanding();
    restart_epoch(bench.cycle);
    fork
      pulse_checks(reset_at, 60, "core reset");
      begin
        wait_cycles(12);
        apb.transfer(1'b0, ADDRESS_STATUS, '0, data, error);
        if (!error)
          fail("core reset: STATUS read during the core reset ended without pslverr");
        apb.transfer(1'b0, ADDRESS_ID, '0, data, error);
        if (!error)
          fail("core reset: ID read during the core reset ended without pslverr");
      end
    join
    clear_credit_log();
    log_credits = 1'b1;
    request(0, 0, 2, 9, 1, 1'b0, 1'b0);
    request(5, 1, 4, 9, 2, 1'b1, 1'b1);
    #0.3;
    bench.rst_n = 1'b1;
    reset_release = bench.cycle;
    timing = RESET_TIMING;
    staged = RESET_TIMING;

    while (bench.link_ready != '1 && bench.cycle - reset_at < 40000)
      wait_cycles(1);
    ready_at = bench.cycle;
    wait_cycles(2 * NUM_CHANNELS + 6);
    if (bench.link_ready != '1)
      fail("core reset: link_ready did not return");
    for (int n = 0; n < NUM_CLIENTS; n++) begin
      if (credit_log[n].size() < 2 * NUM_CHANNELS) begin
        fail($sformatf("core reset: client %0d received %0d credits, expected %0d", n, credit_log[n].size(),
                       2 * NUM_CHANNELS));
        continue;
      end
      for (int i = 0; i < 2 * NUM_CHANNELS; i++) begin
        bit found;
        found = 1'b0;
        foreach (credit_log[n][j])
          if (credit_log[n][j].channel == i % NUM_CHANNELS && credit_log[n][j].cycle == credit_log[n][0].cycle + i)
            found = 1'b1;
        if (!found)
          fail($sformatf("core reset: client %0d has no credit for channel %0d at cycle %0d, %0d cycles into the return",
                         n, i % NUM_CHANNELS, credit_log[n][0].cycle + i, i));
      end
      if (credit_log[n][0].cycle < ready_at - 1)
        fail($sformatf("core reset: client %0d's first credit at cycle %0d, before link_ready at %0d", n,
                       credit_log[n][0].cycle, ready_at));
    end

    // the credit is seen at the edge after its pulse, and the request sampled at the next one
    if (last_sent[0] != credit_log[0][0].cycle + 2)
      fail($sformatf("core reset: client 0's request sampled at edge %0d, not in the first cycle after its credit at %0d",
                     last_sent[0], credit_log[0][0].cycle));
    log_credits = 1'b0;

    // after the reset: PREab, the postponement limit of REFab and CAS, before the links are ready
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      command_event_t after[$];
      int limit;
      foreach (command_log[c][i])
        if (command_log[c][i].cycle > reset_at + longint'(RESET_GRACE))
          after.push_back(command_log[c][i]);
      if (after.size() < 2 + int'(RESET_TIMING.refresh_postpone_limit)) begin
        fail($sformatf("core reset: channel %0d issued %0d commands after the reset, expected PREab, %0d REFab and CAS",
                       c, after.size(), RESET_TIMING.refresh_postpone_limit));
        continue;
      end
      if (after[0].kind != COMMAND_PRECHARGE_ALL || after[0].cycle - reset_release < longint'(RECOVERY_WAIT))
        fail($sformatf("core reset: channel %0d's first command after the reset is %s, %0d cycles after the release",
                       c, after[0].kind.name(), after[0].cycle - reset_release));
      for (int i = 1; i <= int'(RESET_TIMING.refresh_postpone_limit); i++)
        if (after[i].kind != COMMAND_REFRESH_ALL)
          fail($sformatf("core reset: channel %0d's command %0d after the reset is %s at cycle %0d", c, i,
                         after[i].kind.name(), after[i].cycle));
      limit = int'(RESET_TIMING.refresh_postpone_limit);
      if (ready_at < after[limit].cycle + longint'(RESET_TIMING.t_rfc))
        fail($sformatf("core reset: channel %0d's last REFab at cycle %0d, link_ready at %0d", c, after[limit].cycle,
                       ready_at));
      if (after[limit + 1].kind != COMMAND_CAS)
        fail($sformatf("core reset: channel %0d starts with %s after the refreshes instead of CAS", c,
                       after[limit + 1].kind.name()));
    end

    expect_reset_values("after the core reset");
    build_table(short_timing(), '1);
    configure(short_timing(), "table after the core reset");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    wait_drained(20000, "first requests after the core reset");
    traffic_limit = 16;
    traffic('1, '1);
    wait_cycles(600);
    traffic_on = '0;
    wait_drained(30000, "after the core reset");
    expect_alarms(32'd0, ALARM_BITS, "core reset");
  endtask

  // APB reset alone with alarm_error set and a double error during the pulse
  task test_apb_reset();
    logic [31:0] mask;
    logic [31:0] errors_before;
    logic [31:0] warnings_before;
    logic [31:0] data;
    int completions;
    bit error;

    build_table(short_timing(), '1);
    configure(short_timing(), "apb reset table");
    set_latency_bounds(32'h3FFFF);
    descriptor_error(1, 2, 5, -1);
    start_schedule();
    wait_drained(4 * int'(table_period()), "uncorrectable descriptor");
    if (!bench.alarm_error)
      fail("apb reset: alarm_error low after an uncorrectable descriptor");
    mask = ALARM_BITS & ~(32'(1) << ALARM_REQUEST_CORRECTED);
    apb.write(ADDRESS_ALARM_MASK, mask);
    apb.read(ADDRESS_ERROR_COUNT, errors_before);
    apb.read(ADDRESS_WARNING_COUNT, warnings_before);
    traffic_limit = 16;
    traffic('1, '1);
    wait_cycles(800);

    completions = completion_total;
    @(posedge bench.pclk);
    #3.1;
    bench.presetn = 1'b0;
    send(4, request_word(make_address(2, 3, 5, 7), 1'b0, 1'b0, take_tag(4), '0) ^ 80'h10_0008);
    for (int i = 0; i < 320; i++) begin
      wait_cycles(1);
      if (!bench.alarm_error)
        fail("apb reset: alarm_error fell during the APB reset");
    end
    if (!bench.alarm_warning)
      fail("apb reset: alarm_warning low after a double error during the APB reset");
    if (completion_total == completions)
      fail("apb reset: no completion while the APB side was in reset");
    @(posedge bench.pclk);
    #1;
    bench.presetn = 1'b1;
    apb.transfer(1'b0, ADDRESS_ALARM_STATUS, '0, data, error);
    if (error)
      fail("apb reset: the first access after the reset ended with pslverr");
    if ((data & ALARM_BITS) != ((32'(1) << ALARM_DESCRIPTOR_UNCORRECTABLE) | (32'(1) << ALARM_REQUEST_UNCORRECTABLE)))
      fail($sformatf("apb reset: alarm status 0x%08h after the reset", data));
    apb.expect_read(ADDRESS_ALARM_MASK, mask, ALARM_BITS, "alarm mask kept");
    apb.expect_read(ADDRESS_ERROR_COUNT, errors_before, 32'h0000_FFFF, "error count kept");
    apb.expect_read(ADDRESS_WARNING_COUNT, warnings_before + 1, 32'h0000_FFFF, "warning count with the new error");
    apb.expect_read(ADDRESS_STATUS, 32'h0000_0011, 32'h0000_0011, "running after the APB reset");
    traffic_on = '0;
    wait_drained(30000, "apb reset");
  endtask

  // commit checks and refresh while running, stopped and restarted
  task test_refresh();
    dram_timing_t t;
    dram_timing_t refused;

    // refused commits, each one rule away from a valid table whose runs are 384 cycles apart and just hold a REFab
    t = short_timing();
    t.t_refi = 13'd384;
    build_table(t, '1);
    t.t_rfc = 9'(refresh_run_length(t) * int'(t.window_length) - REFRESH_RUN_LEAD - precharge_gap(t));

    refused = t;
    refused.t_rfc = 9'(REFRESH_CYCLE_MINIMUM - 1);
    configure(refused, "tRFC one below the update allowance");
    refused.t_rfc = t.t_rfc + 9'd1;
    configure(refused, "refresh run one cycle short of its REFab");

    refused = t;
    refused.t_refi = t.t_refi - 13'd1;
    configure(refused, "tREFI one below the run interval");
    refused = t;
    refused.window_length = 8'(minimum_window(t) - 1);
    configure(refused, "window one cycle short");
    refused = t;
    refused.t_ccd = 6'd3;
    configure(refused, "tCCD of 3");
    refused = t;
    refused.t_rtw = 6'd3;
    configure(refused, "tRTW of 3");
    refused = t;
    refused.t_wtr = 6'd3;
    configure(refused, "tWTR of 3");

    // the valid table at a short tREFI, with the longest tRFC its runs allow
    configure(t, "short tREFI");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    anchor_phase(0, 2);
    traffic_limit = 16;
    traffic('1, '1);
    bench.phy_update[1] = 1'b1;
    wait_cycles(500);
    bench.phy_update[1] = 1'b0;
    traffic_on = '0;
    wait_drained(20000, "refresh traffic");
    stop_schedule();
    wait_cycles(300);

    // a PHY update while stopped is granted once the command in progress ends
    begin
      int grants;
      grants = phy_grants[2];
      bench.phy_update[2] = 1'b1;
      wait_cycles(int'(t.t_rfc) + 8);
      bench.phy_update[2] = 1'b0;
      if (phy_grants[2] == grants)
        fail($sformatf("stopped: channel 2's PHY update not granted within %0d cycles", int'(t.t_rfc) + 8));
      wait_cycles(UPDATE_HOLD_MAXIMUM);
    end

    // low power while stopped, left for each owed refresh
    lp_bit = 1'b1;
    write_control();
    begin
      int entries[NUM_CHANNELS];
      bit [NUM_CHANNELS-1:0] previous;
      previous = '0;
      for (int c = 0; c < NUM_CHANNELS; c++)
        entries[c] = 0;
      for (int i = 0; i < 900; i++) begin
        wait_cycles(1);
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (bench.dfi_lp_ctrl_req[c] && !previous[c])
            entries[c]++;
        previous = bench.dfi_lp_ctrl_req;
      end
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (entries[c] < 2)
          fail($sformatf("low power: channel %0d entered low power %0d times in 900 cycles with tREFI 384", c,
                         entries[c]));
    end
    lp_bit = 1'b0;
    write_control();
    wait_cycles(50);
    if (bench.dfi_lp_ctrl_req != '0)
      fail("low power: dfi_lp_ctrl_req still high after lp_request was cleared");
    wait_cycles(300);
    low_power_after_refresh(1);
    start_schedule();
    anchor_phase(0, 3);
    traffic('1, '1);
    wait_cycles(500);
    traffic_on = '0;
    wait_drained(30000, "after the restart");
    expect_alarms(32'd0, ALARM_BITS, "refresh");

    // last, because restoring the table would cost a rewrite
    stop_schedule();
    for (int slot = 0; slot < SLOT_ENTRIES; slot++)
      if (candidate[slot][2][3])
        candidate[slot][2] = 4'b0011;
    configure(t, "no refresh run on channel 2");

    // Every channel idle while refresh runs pass with nothing owed, so each run holds only its
    // controller update. One update is then withheld from the slot monitor, which must name
    // that run and nothing else.
    begin
      dram_timing_t idle;
      int updates[NUM_CHANNELS];
      int refreshes[NUM_CHANNELS];
      int spacing;
      idle = short_timing();
      idle.t_refi = 13'd8000;
      spacing = 16;
      build_table(idle, '1, 0, spacing);
      configure(idle, "refresh runs with nothing owed");
      start_schedule();
      anchor_phase(0, 2);
      wait_drained(4000, "idle probe");
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        updates[c] = controller_updates[c];
        refreshes[c] = refresh_count[c];
      end
      planted_update_caught = 0;
      planted_update_drop[1] = 1'b1;
      wait_cycles(5 * spacing * int'(idle.window_length));
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        note($sformatf("idle channel %0d: %0d controller updates and %0d REFab in %0d cycles", c,
                       controller_updates[c] - updates[c], refresh_count[c] - refreshes[c],
                       5 * spacing * int'(idle.window_length)));
        if (controller_updates[c] - updates[c] < 4)
          fail($sformatf("idle channel %0d: %0d controller updates in five refresh intervals", c,
                         controller_updates[c] - updates[c]));
        if (refresh_count[c] - refreshes[c] > 1)
          fail($sformatf("idle channel %0d: %0d REFab with tREFI %0d", c, refresh_count[c] - refreshes[c],
                         idle.t_refi));
      end
      traffic_limit = 8;
      traffic('1, '1);
      wait_cycles(300);
      traffic_on = '0;
      wait_drained(20000, "after the idle channels");
      if (planted_update_drop[1])
        fail("idle channels: no controller update on channel 1 to withhold");
      if (planted_update_caught != 1)
        fail($sformatf("idle channels: the slot monitor reported the withheld controller update of the run from %0d %0d times",
                       planted_update_run[1], planted_update_caught));
      expect_alarms(32'd0, ALARM_BITS, "idle channels");
    end
  endtask

  // Low power is entered again right after the REFab that interrupted it and left at once, so
  // the CAS that restarts the WCK falls due inside that REFab's tRFC.
  task low_power_after_refresh(input int channel);
    int refreshes;
    int waited;
    longint refreshed;
    longint left;
    longint restarted;
    lp_bit = 1'b1;
    write_control();
    refreshes = refresh_count[channel];
    waited = 0;
    while (!(refresh_count[channel] != refreshes && bench.dfi_lp_ctrl_req[channel])
           && waited < 2 * int'(timing.t_refi)) begin
      wait_cycles(1);
      waited++;
    end
    lp_bit = 1'b0;
    fork
      write_control();
      begin
        waited = 0;
        while (bench.dfi_lp_ctrl_req[channel] && waited < 200) begin
          wait_cycles(1);
          waited++;
        end
        left = bench.cycle;
      end
    join
    wait_cycles(int'(timing.t_rfc) + 20);

    refreshed = -1;
    restarted = -1;
    foreach (command_log[channel][i])
      if (command_log[channel][i].kind == COMMAND_REFRESH_ALL && command_log[channel][i].cycle < left)
        refreshed = command_log[channel][i].cycle;
      else if (command_log[channel][i].kind == COMMAND_CAS && command_log[channel][i].cycle >= left && restarted < 0)
        restarted = command_log[channel][i].cycle;
    if (refreshed < 0 || restarted < 0) begin
      fail($sformatf("low power after a refresh: channel %0d shows no REFab before cycle %0d or no CAS after it", channel,
                     left));
      return;
    end
    note($sformatf("low power after a refresh: channel %0d REFab at cycle %0d, low power left %0d cycles later, CAS %0d cycles after the REFab (tRFC %0d)",
                   channel, refreshed, left - refreshed, restarted - refreshed, timing.t_rfc));
    if (left - refreshed >= longint'(timing.t_rfc))
      fail($sformatf("low power after a refresh: channel %0d left low power %0d cycles after its REFab, outside tRFC %0d",
                     channel, left - refreshed, timing.t_rfc));
  endtask

  task expect_counts(input int errors_expected, input int warnings_expected, input int infos_expected,
                     input string what);
    apb.expect_read(ADDRESS_ERROR_COUNT, 32'(errors_expected), 32'h0000_FFFF, {what, ": error count"});
    apb.expect_read(ADDRESS_WARNING_COUNT, 32'(warnings_expected), 32'h0000_FFFF, {what, ": warning count"});
    apb.expect_read(ADDRESS_INFO_COUNT, 32'(infos_expected), 32'h0000_FFFF, {what, ": info count"});
  endtask

  // single and double errors in requests, descriptors and the slot table
  task test_ecc();
    bit accepted;
    int singles[$];
    logic [31:0] data;
    logic [79:0] word;

    build_table(short_timing(), '1);
    configure(short_timing(), "ecc table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();

    // register accesses refused while running
    begin
      logic [31:0] value;
      bit error;
      apb.transfer(1'b1, ADDRESS_TIMING, 32'h1111_1111, value, error);
      if (!error)
        fail("TIMING0 write while running ended without pslverr");
      apb.transfer(1'b1, ADDRESS_SLOT_DATA, 32'h0000_1111, value, error);
      if (!error)
        fail("SLOT_DATA write while running ended without pslverr");
      apb.transfer(1'b0, 12'h0FC, '0, value, error);
      if (!error || value != '0)
        fail($sformatf("read of an unmapped address returned 0x%08h with pslverr %0b", value, error));
      apb.expect_read(ADDRESS_TIMING, timing_words(timing)[0], '1, "TIMING0 kept");
      apb.write(ADDRESS_ID, 32'h0);
      apb.expect_read(ADDRESS_ID, ID_VALUE, '1, "ID after a write");
    end

    // requests
    singles = '{0, 5, 10, 13, 20, 34, 39, 40, 41, 42, 49, 50, 71, 72, 75, 78, 79};
    foreach (singles[i]) begin
      word = request_word(make_address(i % NUM_CHANNELS, i % NUM_BANKS, 3, i), i % 2, 1'b1, take_tag(2), '0);
      word[singles[i]] ^= 1'b1;
      send(2, word);
    end
    wait_drained(20000, "corrected requests");
    expect_alarms(32'(1) << ALARM_REQUEST_CORRECTED, ALARM_BITS, "corrected requests");
    if (!bench.alarm_info || bench.alarm_warning || bench.alarm_error)
      fail("corrected requests: expected alarm_info alone");
    expect_counts(0, 0, singles.size(), "corrected requests");
    clear_alarms();
    wait_cycles(20);
    if (bench.alarm_info)
      fail("alarm_info still high after its status was cleared");

    // six corrected requests to channel 1 at once, each marked in its own record
    for (int i = 0; i < 6; i++) begin
      word = request_word(make_address(1, i, 5, i), 1'b0, 1'b1, take_tag(3 + i % 3), '0);
      word[3 * i + 1] ^= 1'b1;
      send(3 + i % 3, word);
    end
    wait_drained(20000, "corrected requests on channel 1");
    expect_alarms(32'(1) << ALARM_REQUEST_CORRECTED, ALARM_BITS, "corrected requests on channel 1");
    clear_alarms();

    // dropped requests, one per cycle from one client, then two in one cycle
    send(3, request_word(make_address(1, 2, 3, 4), 1'b0, 1'b0, take_tag(3), '0) ^ 80'h3);
    send(3, request_word(make_address(2, 2, 3, 4), 1'b1, 1'b0, take_tag(3), '0) ^ (80'h1 << 79 | 80'h1 << 30));
    send(3, request_word(make_address(3, 2, 3, 4), 1'b0, 1'b1, take_tag(3), '0) ^ (80'h1 << 72 | 80'h1 << 73));
    send(3, request_word(make_address(0, 1, 1, 1) | (40'h1 << 37), 1'b0, 1'b0, take_tag(3), '0));
    send(3, request_word(make_address(1, 1, 1, 1), 1'b0, 1'b0, take_tag(3), 22'h000040));
    wait_drained(20000, "dropped requests");
    expect_alarms((32'(1) << ALARM_REQUEST_UNCORRECTABLE) | (32'(1) << ALARM_ADDRESS_ERROR), ALARM_BITS,
                  "dropped requests");
    if (!bench.alarm_warning || bench.alarm_error)
      fail("dropped requests: expected alarm_warning alone");
    expect_counts(0, 5, 0, "dropped requests");
    send(4, request_word(make_address(2, 5, 5, 5), 1'b0, 1'b0, take_tag(4), '0) ^ 80'h300, bench.cycle + 40);
    send(5, request_word(make_address(3, 5, 5, 5) | (40'h1 << 39), 1'b0, 1'b0, take_tag(5), '0), bench.cycle + 40);
    wait_drained(20000, "two drops in one cycle");
    expect_counts(0, 6, 0, "two drops in one cycle");

    // a masked source sets its status but not its output
    apb.write(ADDRESS_ALARM_MASK, ALARM_BITS & ~(32'(1) << ALARM_REQUEST_UNCORRECTABLE)
                & ~(32'(1) << ALARM_ADDRESS_ERROR));
    clear_alarms();
    send(3, request_word(make_address(1, 2, 3, 4), 1'b0, 1'b0, take_tag(3), '0) ^ 80'h30);
    wait_drained(20000, "masked double error");
    expect_alarms(32'(1) << ALARM_REQUEST_UNCORRECTABLE, ALARM_BITS, "masked double error");
    if (bench.alarm_warning)
      fail("alarm_warning high for a masked source");
    apb.write(ADDRESS_ALARM_MASK, ALARM_BITS);
    wait_cycles(20);
    if (!bench.alarm_warning)
      fail("alarm_warning low after its source was unmasked");
    clear_alarms();

    // descriptors
    stop_schedule();
    descriptor_error(2, 1, 3, STATUS_DONE_CORRECTED_DESCRIPTOR);
    start_schedule();
    wait_drained(20000, "corrected descriptor");
    expect_alarms(32'(1) << ALARM_DESCRIPTOR_CORRECTED, ALARM_BITS, "corrected descriptor");
    stop_schedule();
    clear_alarms();
    for (int client = 1; client < NUM_CLIENTS; client += 2) begin
      descriptor_error(0, 1, client, STATUS_DONE_CORRECTED_DESCRIPTOR);
      start_schedule();
      wait_drained(20000, "corrected descriptor on channel 0");
      stop_schedule();
    end
    expect_alarms(32'(1) << ALARM_DESCRIPTOR_CORRECTED, ALARM_BITS, "corrected descriptors on channel 0");
    clear_alarms();
    apb.write(ADDRESS_ALARM_MASK, ALARM_BITS & ~(32'(1) << ALARM_DESCRIPTOR_CORRECTED));
    descriptor_error(3, 1, 6, STATUS_DONE_CORRECTED_DESCRIPTOR);
    start_schedule();
    wait_drained(20000, "masked corrected descriptor");
    expect_alarms(32'(1) << ALARM_DESCRIPTOR_CORRECTED, ALARM_BITS, "masked corrected descriptor");
    if (bench.alarm_info)
      fail("alarm_info high for a masked corrected descriptor");
    apb.write(ADDRESS_ALARM_MASK, ALARM_BITS);
    wait_cycles(20);
    if (!bench.alarm_info)
      fail("alarm_info low after the corrected descriptor was unmasked");
    stop_schedule();
    clear_alarms();
    descriptor_error(3, 2, 6, -1);
    start_schedule();
    wait_drained(20000, "uncorrectable descriptor");
    expect_alarms(32'(1) << ALARM_DESCRIPTOR_UNCORRECTABLE, ALARM_BITS, "uncorrectable descriptor");
    if (!bench.alarm_error)
      fail("uncorrectable descriptor: alarm_error low");
    expect_counts(1, 0, 0, "uncorrectable descriptor");
    stop_schedule();
    clear_alarms();

    // single errors read from the queue SRAMs: row bits 2 and 17, check bit 0 and the overall parity
    descriptor_read_flip(12);
    descriptor_read_flip(27);
    descriptor_read_flip(57);
    descriptor_read_flip(63);

    // slot table
    apb.write(ADDRESS_SLOT_ADDR, 32'd5);
    write_control(1'b0, 0, 0, 1);
    table_known[5] = 1'b0;
    apb.write(ADDRESS_SLOT_DATA, {16'd0, candidate[5][3], candidate[5][2], candidate[5][1], candidate[5][0]});
    apb.write(ADDRESS_SLOT_ADDR, 32'd5);
    apb.read(ADDRESS_SLOT_DATA, data);
    if (data[15:0] != {candidate[5][3], candidate[5][2], candidate[5][1], candidate[5][0]} || !data[16])
      fail($sformatf("slot table: entry 5 with a single error read back as 0x%05h", data[16:0]));
    apb.write(ADDRESS_SLOT_ADDR, 32'd6);
    apb.read(ADDRESS_SLOT_DATA, data);
    if (data[15:0] != {candidate[6][3], candidate[6][2], candidate[6][1], candidate[6][0]} || data[16])
      fail($sformatf("slot table: clean entry 6 read back as 0x%05h", data[16:0]));
    commit(1'b1, "table with a corrected entry", accepted);
    start_schedule();
    wait_cycles(12 * int'(timing.window_length) + FIRST_WINDOW_DELAY);
    expect_alarms(32'(1) << ALARM_SLOT_CORRECTED, 32'(1) << ALARM_SLOT_CORRECTED, "corrected slot entry");
    stop_schedule();
    clear_alarms();

    apb.write(ADDRESS_SLOT_ADDR, 32'd9);
    write_control(1'b0, 0, 0, 2);
    table_known[9] = 1'b0;
    apb.write(ADDRESS_SLOT_DATA, {16'd0, candidate[9][3], candidate[9][2], candidate[9][1], candidate[9][0]});
    apb.write(ADDRESS_SLOT_ADDR, 32'd9);
    apb.read(ADDRESS_SLOT_DATA, data);
    if (data[15:0] != ({candidate[9][3], candidate[9][2], candidate[9][1], candidate[9][0]} ^ 16'h0003))
      fail($sformatf("slot table: entry 9 with a double error read back as 0x%05h", data[16:0]));
    wait_cycles(20);
    expect_alarms(32'(1) << ALARM_SLOT_UNCORRECTABLE, 32'(1) << ALARM_SLOT_UNCORRECTABLE, "uncorrectable slot entry");
    if (!bench.alarm_error)
      fail("uncorrectable slot entry: alarm_error low");
    clear_alarms();

    build_table(short_timing(), '1);
    configure(short_timing(), "clean table");
    start_schedule();
    traffic_limit = 12;
    traffic('1, '1);
    wait_cycles(300);
    traffic_on = '0;
    wait_drained(20000, "after the ecc cases");
    expect_alarms(32'd0, ALARM_BITS, "ecc");
  endtask

  // test access port
  task read_mbist_status(output logic [20:0] status);
    logic [3:0] captured;
    logic [63:0] data;
    tap.shift_ir(INSTRUCTION_MBIST_STATUS, captured);
    tap.shift_dr('0, 21, data);
    status = data[20:0];
  endtask

  task start_mbist();
    logic [3:0] captured;
    logic [63:0] data;
    tap.shift_ir(INSTRUCTION_MBIST_CONTROL, captured);
    tap.shift_dr(64'd1, 1, data);
    for (int slot = 0; slot < SLOT_ENTRIES; slot++)
      table_known[slot] = 1'b0;
  endtask

  // With window set, the run's span from the start instruction to the first status read is printed
  // as the figures mbist_from_ns and mbist_to_ns: the window over which sign-off prices the MBIST load.
  task run_mbist(output logic [20:0] status, input bit window);
    start_mbist();
    if (window)
      $display("FIGURE mbist_from_ns %0d", $time);
    wait_cycles(MBIST_CYCLES);
    if (window)
      $display("FIGURE mbist_to_ns %0d", $time);
    status = '0;
    for (int i = 0; i < 40 && !status[0]; i++)
      read_mbist_status(status);
    if (!status[0])
      fail("mbist: no done after 40 status reads");
  endtask

  // trst_n is released 2 ns after a rising tck edge, far outside the recovery time
  task hold_tap_reset();
    @(negedge bench.tck);
    #3;
    bench.tms = 1'b1;
    bench.trst_n = 1'b0;
    repeat (3)
      @(posedge bench.tck);
    #2;
    bench.trst_n = 1'b1;
  endtask

  // tms stays high for three rising edges after the release, as the SoC must hold it
  task pulse_tap_reset();
    hold_tap_reset();
    repeat (3)
      tap.step(1'b1);
    tap.step(1'b0);
  endtask

  // The TAP ignores tms at the first two rising edges after the release and follows it from the
  // third. The first pattern reaches Shift-DR only if those two edges are ignored, the second
  // only if the third is followed.
  task check_tap_release();
    logic [63:0] data;
    hold_tap_reset();
    tap.step(1'b0);
    tap.step(1'b0);
    tap.step(1'b1);
    tap.step(1'b0);
    tap.shift_dr('0, 32, data);
    if (data[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: tms 0 at the first two edges after the TAP reset was followed (IDCODE read 0x%08h)",
                     data[31:0]));

    hold_tap_reset();
    tap.step(1'b1);
    tap.step(1'b1);
    tap.step(1'b0);
    tap.shift_dr('0, 32, data);
    if (data[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: tms 0 at the third edge after the TAP reset was not followed (IDCODE read 0x%08h)",
                     data[31:0]));
  endtask

  task expect_idcode(input string what);
    logic [3:0] captured;
    logic [63:0] data;
    tap.shift_ir(INSTRUCTION_IDCODE, captured);
    if (captured != 4'b0001)
      fail($sformatf("%s: instruction register captured %04b", what, captured));
    tap.shift_dr('0, 32, data);
    if (data[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE 0x%08h", what, data[31:0]));
  endtask

  task test_mbist();
    logic [3:0] captured;
    logic [63:0] data;
    logic [20:0] status;

    tap.reset_by_tms();
    tap.shift_dr('0, 32, data);
    if (data[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: data register after reset read 0x%08h, expected IDCODE", data[31:0]));
    tap.shift_ir(INSTRUCTION_BYPASS, captured);
    if (captured != 4'b0001)
      fail($sformatf("tap: instruction register captured %04b", captured));
    tap.shift_dr(64'h1A5, 9, data);
    if (data[0] != 1'b0 || data[8:1] != 8'hA5)
      fail($sformatf("tap: bypass returned 0x%03h", data[8:0]));
    tap.shift_ir(4'b0110, captured);
    tap.shift_dr(64'h13C, 9, data);
    if (data[0] != 1'b0 || data[8:1] != 8'h3C)
      fail($sformatf("tap: an unused instruction did not select bypass (0x%03h)", data[8:0]));
    expect_idcode("tap");
    check_tap_release();

    // a TAP reset in Shift-DR, where tdo_en must fall with trst_n and not at the next tck edge
    tap.step(1'b1);
    tap.step(1'b0);
    tap.step(1'b0);
    tap.step(1'b0);
    pulse_tap_reset();
    expect_idcode("TAP reset in Shift-DR");

    // clean run on every SRAM
    run_mbist(status, 1'b1);
    if (status != 21'b11)
      fail($sformatf("mbist: clean run ended with status 0x%06h", status));
    expect_alarms(32'd0, ALARM_BITS, "clean mbist");

    // through both pause states with tdi low, which leaves BYPASS selected, then a TAP reset
    // in Pause-DR that clears done and returns to Test-Logic-Reset
    bench.tdi = 1'b0;
    foreach (TAP_WALK[i])
      tap.step(TAP_WALK[i]);
    pulse_tap_reset();
    expect_idcode("TAP reset in Pause-DR");
    read_mbist_status(status);
    if (status[0])
      fail($sformatf("mbist: status 0x%06h after a TAP reset still reports done", status));

    // a TAP reset aborts a run, and the TAP answers in the first cycle after it
    start_mbist();
    tap.idle(4);
    pulse_tap_reset();
    expect_idcode("first access after the TAP reset");
    wait_cycles(MBIST_CYCLES);
    read_mbist_status(status);
    if (status[0])
      fail($sformatf("mbist: a run aborted by the TAP reset reports done (status 0x%06h)", status));

    // a core reset aborts a run too
    start_mbist();
    tap.idle(4);
    pulse_core_reset(20, "core reset during mbist");
    read_mbist_status(status);
    if (status[0])
      fail($sformatf("mbist: a run aborted by the core reset reports done (status 0x%06h)", status));

    // stuck bit in the slot table, which also shows that a run starts again after the aborts
    dmc_macro_fault_pkg::fault_address = 8'h5A;
    dmc_macro_fault_pkg::fault_bit = 5'd13;
    dmc_macro_fault_pkg::fault_value = 1'b1;
    dmc_macro_fault_pkg::fault_enable = 1'b1;
    run_mbist(status, 1'b0);
    if (status != {19'(1) << 16, 2'b01})
      fail($sformatf("mbist: run with a stuck slot table bit ended with status 0x%06h", status));
    wait_cycles(20);
    expect_alarms(32'(1) << ALARM_MBIST_FAIL, ALARM_BITS, "mbist failure");
    if (!bench.alarm_error)
      fail("mbist failure: alarm_error low");
    dmc_macro_fault_pkg::fault_enable = 1'b0;

    // tdo_en is checked at every rising tck edge against the state followed from tms
    bench.tdi = 1'b0;
    tap.reset_by_tms();
    foreach (TAP_WALK[i])
      tap.step(TAP_WALK[i]);
    pulse_tap_reset();
    for (int state = 0; state < 16; state++)
      if (!tap_states_checked[state])
        fail($sformatf("tap: tdo_en never checked in %s", tap_state_t'(state)));
  endtask

  // per-channel credits: a channel held up by the others does not hold back the link's other channels
  task test_credits();
    build_table(short_timing(), '1);
    configure(short_timing(), "credits table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    traffic_limit = 64;
    traffic_best_effort_percent = 80;
    traffic(8'b1111_0111, 4'b0001);
    for (int i = 0; i < 16; i++)
      request(3, 0, i % NUM_BANKS, 7, i, 1'b0, 1'b1);
    wait_cycles(400);

    clear_credit_log();
    log_credits = 1'b1;
    for (int i = 0; i < 10; i++) begin
      longint sent;
      longint returned;
      int count;
      if (link_credits[3][0] != 0)
        note($sformatf("credits: client 3 holds %0d channel 0 credits", link_credits[3][0]));
      count = sent_count[3];
      request(3, 2, i, 11, i, i % 2 == 1, 1'b0);
      while (sent_count[3] == count)
        wait_cycles(1);
      sent = last_sent[3];
      wait_cycles(24);
      returned = -1;
      foreach (credit_log[3][j])
        if (credit_log[3][j].channel == 2 && credit_log[3][j].cycle >= sent && returned < 0)
          returned = credit_log[3][j].cycle;
      if (returned < 0 || returned - sent > 8)
        fail($sformatf("credits: client 3's channel 2 request at cycle %0d returned its credit at %0d", sent, returned));
    end
    log_credits = 1'b0;
    traffic_on = '0;
    wait_drained(40000, "credits");
    expect_alarms(32'd0, ALARM_BITS, "credits");

    // One client owns every window of all four channels and reads open rows on all of them, so
    // its completions arrive at the rate its port drains them and the completion queues fill most.
    stop_schedule();
    build_table(short_timing(), 8'b0000_0001);
    configure(short_timing(), "one owner on every channel");
    start_schedule();
    traffic_best_effort_percent = 0;
    traffic_write_percent = 0;
    traffic_rows = 1;
    traffic_banks = NUM_BANKS;
    traffic_limit = TRACKER_CREDITS;
    traffic(8'b0000_0001, '1);
    wait_cycles(500);

    // dropped requests of the same client compete for its port with the queue heads
    for (int i = 0; i < 100; i++) begin
      send(0, request_word(make_address(i % NUM_CHANNELS, 1, 1, i) | (40'h1 << 37), 1'b0, 1'b0, take_tag(0), '0));
      wait_cycles(10);
    end
    traffic_on = '0;
    wait_drained(20000, "one owner on every channel");
    expect_alarms(32'(1) << ALARM_ADDRESS_ERROR, ALARM_BITS, "one owner on every channel");
    clear_alarms();

    // Lone requests of client 0 to channel 0, each granted at once. A request released at cycle
    // c is driven after the next edge and sampled at edge c + 2, and its credit must be high in
    // the cycle after edge c + 4 (interface specification, Credits and link ready). Gaps of 11 to 13 cycles move the arrivals against the 6-bit
    // queue-space count in the top, which wraps if credits come back unearned.
    begin
      longint sent_at[$];
      longint returned_at[$];
      longint at;
      int reported;
      clear_credit_log();
      log_credits = 1'b1;
      at = bench.cycle + 20;
      for (int i = 0; i < LONE_REQUESTS; i++) begin
        sent_at.push_back(at);
        request(0, 0, i % NUM_BANKS, 1, i % 64, 1'b0, 1'b0, at);
        at += 11 + i % 3;
      end
      wait_until_cycle(at + 16);
      log_credits = 1'b0;
      foreach (credit_log[0][j])
        if (credit_log[0][j].channel == 0)
          returned_at.push_back(credit_log[0][j].cycle);
      if (returned_at.size() != LONE_REQUESTS) begin
        fail($sformatf("lone requests: %0d channel 0 credits returned for %0d requests", returned_at.size(),
                       LONE_REQUESTS));
      end else begin
        reported = 0;
        foreach (sent_at[i])
          if (returned_at[i] - sent_at[i] != LONE_CREDIT_DELAY) begin
            if (reported < 4)
              fail($sformatf("lone requests: request %0d sampled at edge %0d returned its credit in cycle %0d, expected %0d",
                             i, sent_at[i] + 2, returned_at[i], sent_at[i] + LONE_CREDIT_DELAY));
            reported++;
          end
        if (reported == 0)
          note($sformatf("lone requests: every credit returned %0d cycles after its request", LONE_CREDIT_DELAY));
        else
          note($sformatf("lone requests: %0d of %0d credits returned off that cycle", reported, LONE_REQUESTS));
      end
      wait_drained(20000, "lone requests");
    end

    // Client 0 reads open rows on channels 0 and 2 alone, so its heads often wait on two
    // opposite channels, where a drop that has waited one cycle must pass the second head.
    // The drops go to channel 1 at gaps of 11 to 13 cycles to meet every phase of the reads.
    traffic_rows = 1;
    traffic_limit = TRACKER_CREDITS;
    traffic(8'b0000_0001, 4'b0101);
    wait_cycles(200);
    for (int i = 0; i < 60; i++) begin
      send(0, request_word(make_address(1, 2, 1, i) | (40'h1 << 37), 1'b0, 1'b0, take_tag(0), '0));
      wait_cycles(11 + i % 3);
    end
    traffic_on = '0;
    wait_drained(20000, "drops beside two channels");
    expect_alarms(32'(1) << ALARM_ADDRESS_ERROR, ALARM_BITS, "drops beside two channels");
    clear_alarms();
  endtask

  function dram_timing_t random_timing();
    dram_timing_t t;
    t.window_length = 8'($urandom_range(52, 64));
    t.t_rcd = 6'($urandom_range(3, 7));
    t.t_rp = 6'($urandom_range(3, 7));
    t.t_ras = 6'($urandom_range(6, 12));
    t.t_rc = 7'(int'(t.t_ras) + int'(t.t_rp) + $urandom_range(0, 3));
    t.t_wr = 6'($urandom_range(4, 8));
    t.t_rtp = 6'($urandom_range(2, 4));
    t.t_ccd = 6'($urandom_range(4, 6));
    t.t_wtr = 6'($urandom_range(4, 6));
    t.t_rtw = 6'($urandom_range(4, 6));
    t.t_rrd = 6'($urandom_range(2, 4));
    t.t_faw = 6'($urandom_range(4 * int'(t.t_rrd), 20));
    t.t_rfc = 9'($urandom_range(REFRESH_CYCLE_MINIMUM, 90));
    t.t_refi = 13'($urandom_range(500, 1200));
    t.refresh_postpone_limit = 4'd8;
    return t;
  endfunction

  // random traffic over random timing, with a stop and a restart
  task test_random(input int seed);
    dram_timing_t t;
    int channel;
    t = random_timing();
    note($sformatf("timing W %0d tRCD %0d tRP %0d tRAS %0d tRC %0d tWR %0d tRTP %0d tCCD %0d tWTR %0d tRTW %0d tRRD %0d tFAW %0d tRFC %0d tREFI %0d",
                   t.window_length, t.t_rcd, t.t_rp, t.t_ras, t.t_rc, t.t_wr, t.t_rtp, t.t_ccd, t.t_wtr, t.t_rtw, t.t_rrd,
                   t.t_faw, t.t_rfc, t.t_refi));
    build_table(t, '1);
    configure(t, "random table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    channel = $urandom_range(0, NUM_CHANNELS - 1);
    anchor_phase(channel, $urandom_range(0, NUM_CLIENTS - 1));
    traffic_best_effort_percent = $urandom_range(20, 80);
    traffic_write_percent = $urandom_range(10, 60);
    traffic_rows = $urandom_range(1, 8);
    traffic_banks = $urandom_range(2, NUM_BANKS);
    traffic_limit = $urandom_range(8, 40);
    traffic_single_error_percent = 2;
    bench.controller_update_cycles = $urandom_range(4, UPDATE_HOLD_MAXIMUM + 6);
    note($sformatf("controller update acknowledged for %0d cycles", bench.controller_update_cycles));
    traffic('1, '1);
    wait_cycles(900);
    bench.phy_update[channel] = 1'b1;
    wait_cycles(300);
    bench.phy_update[channel] = 1'b0;
    wait_cycles(500);
    stop_schedule();
    wait_cycles(300);
    start_schedule();
    wait_cycles(900);
    traffic_on = '0;
    wait_drained(60000, "random");
    expect_alarms(32'd0, ALARM_BITS & ~(32'(1) << ALARM_REQUEST_CORRECTED), "random");
  endtask

  // selection, admission and link error cases
  localparam int STAMP_SPREAD = 358;
  localparam int STAMP_RANGE = 1024;
  localparam int STAMP_ORDER_SPREAD = 150;
  localparam int LONE_SLOT = 101;
  localparam int LOW_CREDIT_RECORDS = 25;
  localparam int LOW_CREDIT_TRIALS = 16;

  function dram_timing_t sparse_refresh_timing();
    dram_timing_t t;
    t = RESET_TIMING;
    t.t_refi = 13'd3124;
    return t;
  endfunction

  function dram_timing_t least_timing();
    dram_timing_t t;
    t = RESET_TIMING;
    t.t_rcd = 6'd1;
    t.t_rp = 6'd1;
    t.t_ras = 6'd1;
    t.t_rc = 7'd1;
    t.t_wr = 6'd1;
    t.t_rtp = 6'd1;
    t.t_rrd = 6'd1;
    t.t_faw = 6'd1;
    t.t_ccd = 6'd4;
    t.t_wtr = 6'd4;
    t.t_rtw = 6'd4;
    t.t_rfc = 9'(REFRESH_CYCLE_MINIMUM);
    t.window_length = 8'(minimum_window(t));
    return t;
  endfunction

  // the slots of a channel that are not refresh, given to the owners in turn
  function void assign_owners(int channel, int owners[$]);
    int count;
    count = 0;
    for (int s = 0; s < SLOT_ENTRIES; s++)
      if (!candidate[s][channel][3]) begin
        candidate[s][channel] = {1'b0, 3'(owners[count % owners.size()])};
        count++;
      end
  endfunction

  // channel 0 belongs to client 5 but for one slot of client 2, channel 1 is refresh but for slot 0 of client 7
  function void admission_table(dram_timing_t t);
    int lone;
    build_table(t, '1);
    assign_owners(0, '{5});
    lone = LONE_SLOT;
    while (candidate[lone][0][3])
      lone++;
    candidate[lone][0] = 4'd2;
    for (int s = 0; s < SLOT_ENTRIES; s++)
      candidate[s][1] = 4'b1000;
    candidate[0][1] = 4'd7;
  endfunction

  // largest distance in slots between two windows of a client, cyclic, refresh slots counted
  function int largest_gap(int client, int channel);
    int first;
    int previous;
    int worst;
    first = -1;
    previous = -1;
    worst = 0;
    for (int s = 0; s < SLOT_ENTRIES; s++)
      if (!slot_refresh(s, channel) && slot_owner(s, channel) == client) begin
        if (first < 0)
          first = s;
        if (previous >= 0 && s - previous > worst)
          worst = s - previous;
        previous = s;
      end
    if (first >= 0 && first + SLOT_ENTRIES - previous > worst)
      worst = first + SLOT_ENTRIES - previous;
    return worst;
  endfunction

  function longint sampled_at(int client, logic [7:0] tag);
    foreach (outstanding[client][i])
      if (outstanding[client][i].tag == tag)
        return outstanding[client][i].sent;
    return -1;
  endfunction

  // An owner write that arrives after backfill has started is loaded as soon as it is legal,
  // ahead of a best-effort read that waits out tWTR. The first owner opens the row in the
  // window before, and two best-effort requests to that row arrive too late to fit there.
  task owner_after_backfill(input int channel, input int first_owner, input int second_owner, input int reader,
                            input int writer);
    longint window;
    longint start;
    retire_event_t results[$];
    window = longint'(timing.window_length);
    start = next_window(second_owner, channel, bench.cycle + 3 * window);
    while (slot_refresh(slot_of(start - window), channel) || slot_owner(slot_of(start - window), channel) != first_owner)
      start = next_window(second_owner, channel, start + 1);
    scripted_window("owner after backfill has started", channel, start,
                    '{'{first_owner, 9, 77, 1, 0, 0, -int'(window) - 12}, '{writer, 9, 77, 2, 1, 1, -int'(window) + 90},
                      '{reader, 9, 77, 3, 0, 1, -int'(window) + 91}, '{second_owner, 9, 77, 0, 1, 0, 12}}, results);
    note($sformatf("owner after backfill has started: backfill write at window cycle %0d, owner write sampled at %0d served at %0d, backfill read at %0d",
                   results[1].column - start, results[3].sent - start, results[3].column - start,
                   results[2].column - start));
    if (results[3].slot != slot_of(start) || results[3].backfill || results[3].column > results[2].column
        || results[3].column - results[3].sent > LATENCY_GOAL)
      fail($sformatf("owner after backfill has started: client %0d's write hit sampled at window cycle %0d of slot %0d was served at cycle %0d from that window start in slot %0d (backfill %0b), client %0d's best-effort read at window cycle %0d",
                     second_owner, results[3].sent - start, slot_of(start), results[3].column - start,
                     results[3].slot, results[3].backfill, reader, results[2].column - start));
  endtask

  // best-effort heads whose stamps lie more than half the stamp range apart
  task wrapped_stamps(input int channel);
    longint first;
    stop_schedule();
    first = bench.cycle + 20;
    request(3, channel, 2, 50, 1, 1'b0, 1'b1, first);
    request(4, channel, 4, 51, 2, 1'b0, 1'b1, first + STAMP_SPREAD);
    request(5, channel, 6, 52, 3, 1'b0, 1'b1, first + 2 * STAMP_SPREAD);
    wait_until_cycle(first + 2 * STAMP_SPREAD + 20);
    start_schedule();
    wait_drained(FIRST_WINDOW_DELAY + 40 * int'(timing.window_length), "best-effort stamps 358 cycles apart");

    traffic_best_effort_percent = 100;
    traffic_write_percent = 30;
    traffic_rows = 4;
    traffic_banks = 1;
    traffic_limit = TRACKER_CREDITS;
    traffic(8'b1101_0100, 4'(1 << channel));
    wait_cycles(3000);
    traffic_on = '0;
    wait_drained(20000, "best-effort queues full on one bank");
  endtask

  // Best-effort heads of three clients that own no window wait on every channel while the
  // schedule is stopped, and the oldest must take the first command. The four trials lie a
  // quarter of the stamp range apart in phase, so that the stamps of one of them span a wrap
  // of the stamp counter.
  task stamp_order();
    longint first_trial;
    first_trial = 0;
    for (int trial = 0; trial < 4; trial++) begin
      longint first;
      longint begun[NUM_CHANNELS][3];
      stop_schedule();
      first = bench.cycle + 20;
      if (trial == 0)
        first_trial = first;
      else
        first = first_trial + ((first - first_trial) / STAMP_RANGE + 1) * STAMP_RANGE + trial * STAMP_RANGE / 4;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        request(3, c, 2, 50, 1, 1'b0, 1'b1, first);
        request(4, c, 4, 51, 2, 1'b0, 1'b1, first + STAMP_ORDER_SPREAD);
        request(5, c, 6, 52, 3, 1'b0, 1'b1, first + 2 * STAMP_ORDER_SPREAD);
      end
      wait_until_cycle(first + 2 * STAMP_ORDER_SPREAD + 20);
      start_schedule();
      wait_drained(FIRST_WINDOW_DELAY + 40 * int'(timing.window_length), "best-effort stamps in age order");

      // first command of each access
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        foreach (begun[c][k]) begin
          begun[c][k] = -1;
          foreach (command_log[c][i])
            if (begun[c][k] < 0 && command_log[c][i].cycle > first && command_log[c][i].bank == 2 + 2 * k
                && command_log[c][i].kind inside {COMMAND_PRECHARGE, COMMAND_ACTIVATE_1, COMMAND_READ})
              begun[c][k] = command_log[c][i].cycle;
        end
        if (!(begun[c][0] >= 0 && begun[c][0] < begun[c][1] && begun[c][1] < begun[c][2]))
          fail($sformatf("best-effort stamps, trial %0d: channel %0d began the accesses of clients 3, 4 and 5, sent in that order %0d cycles apart from cycle %0d, at cycles %0d, %0d and %0d",
                         trial, c, STAMP_ORDER_SPREAD, first, begun[c][0], begun[c][1], begun[c][2]));
      end
      note($sformatf("best-effort stamps, trial %0d: sent from cycle %0d, oldest begun %0d cycles after it on channel 0",
                     trial, first, begun[0][0] - first));
    end
  endtask

  task test_selection();
    dram_timing_t t;

    // the commit check refuses a window one cycle below the least that the window rule allows
    t = least_timing();
    begin
      dram_timing_t short_window;
      short_window = t;
      short_window.window_length = t.window_length - 8'd1;
      build_table(short_window, '1);
      configure(short_window, $sformatf("least timing, window %0d, one cycle short", short_window.window_length));
    end

    // columns at the least gaps, each in a window where it fits
    build_table(t, '1);
    configure(t, $sformatf("least timing, window %0d", t.window_length));
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    anchor_phase(0, 1);
    traffic_best_effort_percent = 60;
    traffic_write_percent = 40;
    traffic_rows = 4;
    traffic_banks = 8;
    traffic_limit = 24;
    traffic('1, '1);
    wait_cycles(3000);
    traffic_on = '0;
    wait_drained(20000, "least timing");
    expect_alarms(32'd0, ALARM_BITS, "least timing");
    stop_schedule();

    t = sparse_refresh_timing();
    build_table(t, '1);
    assign_owners(0, '{0, 1});
    for (int c = 1; c < NUM_CHANNELS; c++)
      assign_owners(c, '{0, 1, 2});
    configure(t, "clients 0 and 1 in turn on channel 0, 0 to 2 on the others");
    start_schedule();
    anchor_phase(2, 2);
    owner_after_backfill(0, 0, 1, 6, 7);
    wrapped_stamps(0);
    stamp_order();
    expect_alarms(32'd0, ALARM_BITS, "selection");
  endtask

  // A request whose channel bits are uncorrectable, sent with a channel-C credit while the
  // client's records are all held on another channel, so its entries stay taken. Some requests
  // to the channel of the received bits wait in its entries first.
  task uncorrectable_channel(input int client, input int channel, input int waiting);
    int other;
    int held;
    string what;
    logic [79:0] word;
    other = channel ^ 1;
    held = channel ^ 2;
    what = waiting == 0 ? "uncorrectable channel bits" : "uncorrectable channel bits behind full entries";
    stop_schedule();
    for (int i = 0; i < TRACKER_CREDITS; i++)
      request(client, held, i % NUM_BANKS, 7, i, 1'b0, 1'b1);
    wait_cycles(200);
    if (outstanding_on(client, held) != TRACKER_CREDITS)
      fail($sformatf("%s: client %0d holds %0d records on channel %0d, expected %0d", what, client,
                     outstanding_on(client, held), held, TRACKER_CREDITS));
    for (int i = 0; i < waiting; i++)
      request(client, other, 3, 8, i, 1'b0, 1'b1);
    wait_cycles(40);

    word = request_word(make_address(channel, 5, 9, 1), 1'b0, 1'b0, take_tag(client), '0)
           ^ ((80'h1 << 11) | (80'h1 << 60));
    send(client, word, 0, channel);
    wait_cycles(40);
    if (link_credits[client][channel] != CREDITS_PER_CHANNEL
        || link_credits[client][other] != CREDITS_PER_CHANNEL - waiting)
      fail($sformatf("%s: client %0d holds %0d channel %0d and %0d channel %0d credits after the uncorrectable request, expected %0d and %0d",
                     what, client, link_credits[client][channel], channel, link_credits[client][other], other,
                     CREDITS_PER_CHANNEL, CREDITS_PER_CHANNEL - waiting));

    for (int i = 0; i < 3; i++)
      request(client, other, 3, 8, 10 + i, 1'b0, 1'b1);
    wait_cycles(40);
    start_schedule();
    wait_drained(8000, what);
  endtask

  // Four corrected requests of client 2 wait for its one window on channel 0, and client 5,
  // which owns the other windows, sends a corrected read of its own.
  task corrected_grants();
    longint window;
    longint lone;
    longint sent;
    longint limit;
    int gap;
    int tag;
    logic [79:0] word;
    window = longint'(timing.window_length);
    gap = largest_gap(5, 0);
    lone = next_window(2, 0, bench.cycle);
    if (lone - bench.cycle < longint'(gap + 8) * window)
      wait_until_cycle(lone + window);
    for (int i = 0; i < 4; i++) begin
      word = request_word(make_address(0, 8 + i, 20, i), 1'b0, 1'b0, take_tag(2), '0);
      word[15 + 3 * i] ^= 1'b1;
      send(2, word);
    end
    wait_cycles(40);

    tag = next_tag[5] % 256;
    retired_by_tag[5].delete(tag);
    word = request_word(make_address(0, 12, 21, 5), 1'b0, 1'b0, take_tag(5), '0);
    word[30] ^= 1'b1;
    send(5, word);
    wait_cycles(8);
    sent = sampled_at(5, 8'(tag));
    if (sent < 0) begin
      fail("corrected requests: client 5's corrected read was not taken at the port");
      return;
    end
    limit = sent + longint'(gap) * window + longint'(owner_column_limit(timing)) - 1;
    wait_until_cycle(limit + 16);
    if (!retired_by_tag[5].exists(tag))
      fail($sformatf("corrected requests: client 5's corrected read sampled at cycle %0d on channel 0 was not served by cycle %0d, its bound with n 1 and G %0d is cycle %0d",
                     sent, bench.cycle, gap, limit));
    else if (retired_by_tag[5][tag].column > limit)
      fail($sformatf("corrected requests: client 5's corrected read sampled at cycle %0d was served at cycle %0d, after its bound at cycle %0d",
                     sent, retired_by_tag[5][tag].column, limit));
    else
      note($sformatf("corrected requests: client 5's corrected read served %0d cycles after the port, bound %0d",
                     retired_by_tag[5][tag].column - sent, limit - sent));
  endtask

  task test_link_errors();
    dram_timing_t t;
    t = sparse_refresh_timing();
    admission_table(t);
    configure(t, "admission table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    uncorrectable_channel(6, 2, 0);
    uncorrectable_channel(4, 2, 2);
    expect_alarms(32'(1) << ALARM_REQUEST_UNCORRECTABLE, ALARM_BITS, "uncorrectable channel bits");
    clear_alarms();
    anchor_phase(2, 2);
    corrected_grants();
    expect_alarms(32'(1) << ALARM_REQUEST_CORRECTED, ALARM_BITS, "corrected requests");

    // client 2's reads wait for its next window a rotation away, so the reset discards them
    pulse_core_reset(20, "end of the link error cases");
  endtask

  // Client 5 owns channel 0 and keeps 25 records waiting on channel 2, so it holds fewer than
  // eight tracker credits when it sends each read to the idle channel 0.
  task prompt_grants(input int client, input int channel);
    int held;
    int largest;
    retire_event_t retired;
    bit ok;
    held = channel ^ 2;
    largest = 0;
    for (int trial = 0; trial < LOW_CREDIT_TRIALS; trial++) begin
      longint start;
      longint first;
      int offset;
      int credits;
      while (outstanding_on(client, held) + queued(client) < LOW_CREDIT_RECORDS)
        request(client, held, trial % NUM_BANKS, 30 + trial, trial, 1'b0, 1'b0);
      wait_cycles(60);
      credits = TRACKER_CREDITS - outstanding_held(client);
      offset = trial % 12;
      start = next_window(client, channel, bench.cycle + 40);
      serve(client, channel, trial % NUM_BANKS, 700 + trial, trial, 1'b0, 1'b0, start + offset - 1, "low tracker credits",
            retired, ok);
      if (!ok)
        continue;
      first = first_command_after(channel, retired.sent);
      if (first - retired.sent > largest)
        largest = int'(first - retired.sent);
      if (first - retired.sent > LATENCY_GOAL || retired.slot != slot_of(start) || retired.backfill)
        fail($sformatf("low tracker credits: client %0d's read sampled at window cycle %0d of slot %0d with %0d tracker credits reached DFI after %0d cycles (goal %0d) and was served in slot %0d",
                       client, retired.sent - start, slot_of(start), credits, first - retired.sent, LATENCY_GOAL,
                       retired.slot));
    end
    note($sformatf("low tracker credits: first command at most %0d cycles after the port in %0d trials", largest,
                   LOW_CREDIT_TRIALS));
  endtask

  // Every client holds 16 records on channel 1, which serves none of them, and then four clients
  // send to each of channels 0 and 1 while stopped, falling below eight credits on the way.
  task low_credit_throughput();
    longint first;
    int waited;
    stop_schedule();
    first = bench.cycle + 20;
    for (int k = 0; k < 128; k++) begin
      request(k % NUM_CLIENTS, 0, 4, 9, k % 64, 1'b0, 1'b1, first + k);
      request((k + 4) % NUM_CLIENTS, 1, k % NUM_BANKS, 3, k % 64, 1'b0, 1'b0, first + k);
    end
    wait_until_cycle(first + 128 + 60);
    for (int n = 0; n < NUM_CLIENTS; n++)
      for (int c = 0; c < 2; c++)
        if (outstanding_on(n, c) != 16)
          fail($sformatf("low credits: client %0d holds %0d records on channel %0d, expected 16", n, outstanding_on(n, c),
                         c));
    start_schedule();
    waited = 0;
    for (int n = 0; n < NUM_CLIENTS; n++)
      while (outstanding_on(n, 0) != 0 && waited < 20000) begin
        wait_cycles(16);
        waited += 16;
      end
    stop_schedule();
    for (int n = 0; n < NUM_CLIENTS; n++)
      if (outstanding_on(n, 0) != 0)
        fail($sformatf("low credits: client %0d still holds %0d records on channel 0", n, outstanding_on(n, 0)));

    clear_credit_log();
    log_credits = 1'b1;
    first = bench.cycle + 20;
    for (int n = 0; n < NUM_CLIENTS; n++)
      for (int i = 0; i < 16; i++)
        if (n < 4)
          request(n, 0, 4, 9, i, 1'b0, 1'b1, first);
        else
          request(n, 1, i, 3, 16 + i, 1'b0, 1'b0, first);
    wait_until_cycle(first + 200);
    log_credits = 1'b0;
    for (int c = 0; c < 2; c++) begin
      longint accepted;
      int count;
      accepted = first_credit(c, first);
      count = accepted < 0 ? 0 : credits_between(c, accepted, accepted + FIGURE_CYCLES);
      note($sformatf("low credits: channel %0d took %0d requests in the %0d cycles from its first accept", c, count,
                     FIGURE_CYCLES));
      if (count < FIGURE_CYCLES)
        fail($sformatf("low credits: channel %0d took %0d requests in the %0d cycles from its first accept at cycle %0d, expected %0d",
                       c, count, FIGURE_CYCLES, accepted, FIGURE_CYCLES));
    end
  endtask

  task test_grant_rate();
    dram_timing_t t;
    t = sparse_refresh_timing();
    admission_table(t);
    configure(t, "admission table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    anchor_phase(2, 2);
    prompt_grants(5, 0);

    // client 5's records on channel 2 wait for its windows there, so the reset discards them
    pulse_core_reset(20, "after the low-credit reads");
    configure(t, "admission table after the reset");
    low_credit_throughput();
    expect_alarms(32'd0, ALARM_BITS, "grant rate");

    // channel 1 serves only client 7, once a rotation, so the reset discards its records
    pulse_core_reset(20, "end of the grant cases");
  endtask

  // first cycle of the next refresh run of a channel, at or after a cycle
  function longint next_run_start(int channel, longint after);
    longint window;
    longint start;
    window = longint'(timing.window_length);
    start = phase_high + ((after - phase_high + window - 1) / window) * window;
    for (int i = 0; i < 2 * SLOT_ENTRIES; i++) begin
      if (slot_refresh(slot_of(start), channel) && !slot_refresh(slot_of(start) + SLOT_ENTRIES - 1, channel))
        return start;
      start += window;
    end
    return -1;
  endfunction

  function longint logged_command(int channel, command_kind_t kind, int bank, longint from, longint to);
    foreach (command_log[channel][i])
      if (command_log[channel][i].kind == kind && command_log[channel][i].cycle >= from
          && command_log[channel][i].cycle < to && (bank < 0 || command_log[channel][i].bank == bank))
        return command_log[channel][i].cycle;
    return -1;
  endfunction

  // run cleared and set again inside one window, low power after a stop, commit results, and APB
  // reads refused during a core reset
  task test_run_control();
    dram_timing_t t;
    longint window;
    t = RESET_TIMING;
    t.window_length = 8'd200;
    t.t_refi = 13'd8000;
    window = longint'(t.window_length);
    build_table(t, '1, 5);
    configure(t, "run control table");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    anchor_phase(0, 1);
    wait_drained(4000, "run control probe");

    // the probe's row is left open, so the next probe would be a row hit
    request(2, 0, NUM_BANKS - 1, 4100, 0, 1'b0, 1'b1);
    wait_drained(4000, "probe row closed");

    // STATUS.running stays 1 until the window in which run was cleared ends, and the new
    // schedule's slot 0 follows that window
    begin
      logic [31:0] status;
      longint start;
      longint set_again;
      start = next_window(2, 0, bench.cycle + 2 * window);
      wait_until_cycle(start);
      running = 1'b0;
      run_bit = 1'b0;
      write_control();
      restart_epoch(bench.cycle);
      note($sformatf("run cleared by cycle %0d, window cycle %0d of slot %0d", bench.cycle, bench.cycle - start,
                     slot_of(start)));
      do begin
        read_status(status);
        if (bench.cycle < start + window && !status[0])
          fail($sformatf("run cleared: STATUS read 0x%08h at cycle %0d, window cycle %0d, running 0 before the window ends at %0d",
                         status, bench.cycle, bench.cycle - start, start + window));
      end while (bench.cycle < start + 60);
      start_schedule();
      set_again = bench.cycle;
      if (set_again >= start + window)
        fail($sformatf("run cleared: run set again at cycle %0d, after the window end at %0d, so the case was not reached",
                       set_again, start + window));
      anchor_phase(0, 3);
      note($sformatf("run set again by window cycle %0d, new slot 0 at cycle %0d, window cycle %0d of the old window",
                     set_again - start, phase_high, phase_high - start));
      if (phase_known && phase_high < start + window)
        fail($sformatf("run set again: slot 0 began at cycle %0d, %0d cycles into the window from %0d in which run was cleared, expected from its end at %0d",
                       phase_high, phase_high - start, start, start + window));
      wait_drained(8000, "after run was set again");
    end

    // Stopped, a REFab is issued as soon as one is owed, so the next is a whole tREFI away while
    // one request per client opens a row on each channel and the channel is stopped again.
    begin
      int refreshes[NUM_CHANNELS];
      int waited;
      int activates[NUM_CHANNELS];
      longint opened;
      longint requested;
      stop_schedule();

      // repay what was owed at the stop, then wait for the next refresh to fall due
      for (int i = 0; i < 16; i++) begin
        bit quiet;
        for (int c = 0; c < NUM_CHANNELS; c++)
          refreshes[c] = refresh_count[c];
        wait_cycles(int'(t.t_rfc) + 50);
        quiet = 1'b1;
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (refresh_count[c] != refreshes[c])
            quiet = 1'b0;
        if (quiet)
          break;
      end
      waited = 0;
      while (waited < int'(t.t_refi) + 600) begin
        bit all_refreshed;
        all_refreshed = 1'b1;
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (refresh_count[c] == refreshes[c])
            all_refreshed = 1'b0;
        if (all_refreshed)
          break;
        wait_cycles(1);
        waited++;
      end
      wait_cycles(int'(t.t_rfc));
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (refresh_count[c] == refreshes[c])
          fail($sformatf("low power: channel %0d issued no REFab within %0d cycles while stopped", c, waited));
        refreshes[c] = refresh_count[c];
      end
      opened = bench.cycle;
      start_schedule();
      for (int n = 0; n < NUM_CLIENTS; n++)
        for (int c = 0; c < NUM_CHANNELS; c++)
          request(n, c, n, 300 + n, n, 1'b0, 1'b1);
      wait_drained(8000, "rows opened before low power");
      stop_schedule();
      wait_cycles(3 * int'(window));
      lp_bit = 1'b1;
      write_control();
      requested = bench.cycle;
      waited = 0;
      while (bench.dfi_lp_ctrl_req != '1 && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        activates[c] = 0;
        foreach (command_log[c][i])
          if (command_log[c][i].kind == COMMAND_ACTIVATE_1 && command_log[c][i].cycle >= opened)
            activates[c]++;
        note($sformatf("low power: channel %0d opened %0d rows after cycle %0d, lp_request by cycle %0d, dfi_lp_ctrl_req %0b",
                       c, activates[c], opened, requested, bench.dfi_lp_ctrl_req[c]));
        if (!bench.dfi_lp_ctrl_req[c])
          fail($sformatf("low power: channel %0d did not raise dfi_lp_ctrl_req within %0d cycles of lp_request", c,
                         waited));
        if (refresh_count[c] != refreshes[c] || activates[c] == 0)
          fail($sformatf("low power: channel %0d had %0d REFab and %0d ACT since cycle %0d, so no row was open when low power was requested",
                         c, refresh_count[c] - refreshes[c], activates[c], opened));
      end
      lp_bit = 1'b0;
      write_control();
      wait_cycles(100);
    end

    // a refused read returns 0: from idle while the core is in reset, and when the reset arrives
    // while the access waits for the core
    begin
      logic [31:0] data;
      bit error;
      apb.write(ADDRESS_LATENCY_BOUND + 12'd4, 32'h4D2);
      apb.expect_read(ADDRESS_LATENCY_BOUND + 12'd4, 32'h4D2, '1, "LATENCY_BOUND1 before the core reset");
      fork
        pulse_core_reset(400, "core reset with an ID read");
        begin
          wait_cycles(100);
          apb.transfer(1'b0, ADDRESS_ID, '0, data, error);
          if (!error || data != '0)
            fail($sformatf("core reset: ID read during the reset ended with pslverr %0b and data 0x%08h, expected pslverr 1 and data 0",
                           error, data));
        end
      join

      apb.write(ADDRESS_LATENCY_BOUND + 12'd4, 32'h4D2);
      apb.expect_read(ADDRESS_LATENCY_BOUND + 12'd4, 32'h4D2, '1, "LATENCY_BOUND1 after the core reset");
      fork
        apb.transfer(1'b0, ADDRESS_LATENCY_BOUND + 12'd4, '0, data, error);
        begin
          wait (bench.apb_psel);
          pulse_core_reset(400, "core reset as an APB read starts");
        end
      join
      if (!error || data != '0)
        fail($sformatf("core reset: LATENCY_BOUND1 read started with the reset ended with pslverr %0b and data 0x%08h, expected pslverr 1 and data 0",
                       error, data));
    end
  endtask

  // STATUS polled back to back through passing and refused commits. In the first pclk cycles of
  // check i, clk runs slow enough to lose i cycles against pclk, so that over all checks the
  // polls, six pclk cycles apart, meet every clk cycle around the end of the check.
  task test_commit_status();
    dram_timing_t t;
    dram_timing_t refused;
    int run_starts[$];
    int run_length;
    int pairs;
    t = short_timing();
    refused = t;
    refused.t_ccd = 6'd3;
    build_table(t, '1);
    configure(t, "commit status table");
    for (int i = 0; i < COMMIT_SHIFTS; i++) begin
      logic [31:0] status;
      int polls;
      int busy_reads;
      string what;
      what = $sformatf("commit %0d of %0d", i + 1, COMMIT_SHIFTS);
      write_timing(i % 2 == 0 ? t : refused);
      write_control(1'b1);
      bench.clock_stretch_ns = real'(COMMIT_SHIFT_PCLK) * APB_PERIOD_NS / real'(COMMIT_SHIFT_CYCLES - i) - CLOCK_PERIOD_NS;
      repeat (COMMIT_SHIFT_PCLK)
        @(posedge bench.pclk);
      bench.clock_stretch_ns = 0.0;
      polls = 0;
      busy_reads = 0;
      do begin
        read_status(status);
        polls++;
        if (status[1])
          busy_reads++;
      end while (status[1] && polls < 200);
      if (status[1])
        fail($sformatf("%s: commit still busy after %0d status reads", what, polls));
      else if (busy_reads == 0)
        fail($sformatf("%s: commit_busy already 0 at the first status read", what));
      else if (status[2] == status[3])
        fail($sformatf("%s: first STATUS read with commit_busy 0 after %0d busy reads gave 0x%08h, commit_ok %0b and commit_error %0b",
                       what, busy_reads, status, status[2], status[3]));
      else if (status[2] != (i % 2 == 0))
        fail($sformatf("%s: commit %s, expected it to be %s", what, status[2] ? "accepted" : "refused",
                       i % 2 == 0 ? "accepted" : "refused"));
    end
    write_timing(t);

    // Every other refresh run is doubled and the rest go to owners, so that runs repay two
    // refreshes and the committed t_rfc shows as the gap between their REFab commands.
    run_length = refresh_run_length(t);
    for (int s = 0; s < SLOT_ENTRIES; s++)
      if (candidate[s][0][3] && !candidate[(s + SLOT_ENTRIES - 1) % SLOT_ENTRIES][0][3])
        run_starts.push_back(s);
    foreach (run_starts[i])
      for (int j = 0; j < run_length; j++)
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (i % 2 == 0)
            candidate[(run_starts[i] + run_length + j) % SLOT_ENTRIES][c] = 4'b1000;
          else
            candidate[(run_starts[i] + j) % SLOT_ENTRIES][c] = {1'b0, 3'((run_starts[i] + j + c) % NUM_CLIENTS)};
    if (run_starts.size() < 5 || !table_acceptable(t))
      fail("commit status: the table with doubled refresh runs does not pass the commit rules");
    configure(t, "doubled refresh runs");

    // t_rfc below the minimum, all else as committed
    foreach (REFUSED_RFC[k]) begin
      dram_timing_t short_refresh;
      logic [31:0] status;
      longint written;
      longint taken;
      longint asked;
      longint last_busy;
      string what;
      short_refresh = t;
      short_refresh.t_rfc = 9'(REFUSED_RFC[k]);
      what = $sformatf("commit at t_rfc %0d", REFUSED_RFC[k]);
      write_timing(short_refresh);
      written = bench.cycle;
      write_control(1'b1);
      taken = bench.cycle;

      // The core holds the commit when the CONTROL write ends, and a status read samples after
      // it starts, so a read begun REFUSED_CHECK_CYCLES after that write must find the check over.
      last_busy = taken;
      do begin
        asked = bench.cycle;
        read_status(status);
        if (status[1])
          last_busy = asked;
      end while (status[1] && asked < taken + longint'(REFUSED_CHECK_CYCLES));

      if (status[1]) begin
        fail($sformatf("%s: commit_busy still 1 in the status read from cycle %0d, %0d cycles after the CONTROL write, beyond the %0d of a refused timing (STATUS 0x%08h)",
                       what, asked, asked - taken, REFUSED_CHECK_CYCLES, status));

        // only a core reset ends a check that hangs
        pulse_core_reset(20, what);
        for (int slot = 0; slot < SLOT_ENTRIES; slot++)
          table_known[slot] = 1'b0;
        configure(t, {what, ", after the core reset"});
      end else begin
        note($sformatf("%s: commit_busy for %0d to %0d cycles", what, last_busy - taken, bench.cycle - written));
        if (status[3] != 1'b1 || status[2] != 1'b0)
          fail($sformatf("%s: ended with STATUS 0x%08h, commit_ok %0b and commit_error %0b, expected a refusal", what,
                         status, status[2], status[3]));
      end
    end

    // committed t_rfc between REFab commands of one run
    start_schedule();
    wait_cycles(FIRST_WINDOW_DELAY + (run_starts[4] + 2 * run_length) * int'(t.window_length));
    pairs = 0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      longint previous;
      previous = -1;
      foreach (command_log[c][i]) begin
        if (command_log[c][i].kind != COMMAND_REFRESH_ALL || command_log[c][i].cycle < epoch_start)
          continue;
        if (previous >= 0 && command_log[c][i].cycle - previous < longint'(2 * run_length * int'(t.window_length))) begin
          pairs++;
          if (command_log[c][i].cycle - previous != longint'(t.t_rfc))
            fail($sformatf("channel %0d: REFab at cycles %0d and %0d of one run, %0d apart, expected the committed t_rfc %0d",
                           c, previous, command_log[c][i].cycle, command_log[c][i].cycle - previous, t.t_rfc));
        end
        previous = command_log[c][i].cycle;
      end
    end
    note($sformatf("after the refused commits: %0d REFab pairs within a run", pairs));
    if (pairs == 0)
      fail("after the refused commits: no run repaid two refreshes, so the committed t_rfc was not seen");
    stop_schedule();
    write_timing(t);
  endtask

  // refresh against tRC and the postponement limit, and a tRC of 127
  task test_timing_limits();
    dram_timing_t t;

    // Owner reads open a closed bank late in the window before a refresh run, so that ACT-2 + tRC
    // falls after the run's first REFab edge.
    t = RESET_TIMING;
    t.t_rc = 7'd100;
    t.window_length = 8'd122;
    build_table(t, '1);
    configure(t, "tRC 100 at the shortest window");
    set_latency_bounds(32'h3FFFF);
    start_schedule();
    anchor_phase(0, 1);
    wait_drained(4000, "tRC 100 probe");
    begin
      int owed;
      owed = 0;
      for (int i = 0; i < 6; i++) begin
        longint run;
        longint window;
        longint activate;
        longint precharge;
        longint refresh;
        retire_event_t results[$];
        int owner;
        window = longint'(timing.window_length);
        run = next_run_start(0, bench.cycle + 3 * window);
        owner = slot_owner(slot_of(run - window), 0);
        scripted_window($sformatf("read before refresh run %0d", i), 0, run - window,
                        '{'{owner, 1 + i, 200 + i, i, 1'b0, 1'b0, 45}}, results);
        wait_until_cycle(run + 2 * window);
        activate = logged_command(0, COMMAND_ACTIVATE_1, 1 + i, run - window, run);
        precharge = logged_command(0, COMMAND_PRECHARGE_ALL, -1, run, run + window);
        refresh = logged_command(0, COMMAND_REFRESH_ALL, -1, run, run + 2 * window);
        note($sformatf("refresh run from cycle %0d: ACT-2 of bank %0d at window cycle %0d before it, PREab at run cycle %0d, REFab at %0d",
                       run, 1 + i, activate < 0 ? -1 : activate + 1 - run + window, precharge < 0 ? -1 : precharge - run,
                       refresh < 0 ? -1 : refresh - run));
        if (activate < 0 || activate + 1 + longint'(t.t_rc) <= run + REFRESH_RUN_LEAD + longint'(precharge_gap(t)))
          fail($sformatf("read before refresh run %0d: ACT of bank %0d not late enough for tRC to reach into the run",
                         i, 1 + i));
        if (precharge >= 0)
          owed++;
      end
      if (owed == 0)
        fail("tRC 100: no refresh run owed a refresh, so no REFab was checked against tRC");
    end
    stop_schedule();

    // A 50-slot run repays what it owes with its first REFab, and the refreshes that fall due
    // after that reach the postponement limit inside the run.
    t = RESET_TIMING;
    t.t_refi = 13'd500;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int count;
      count = c;
      for (int slot = 0; slot < SLOT_ENTRIES; slot++) begin
        if (slot < 4 || (slot >= 5 && slot < 55) || (slot >= 100 && slot < 172)) begin
          candidate[slot][c] = 4'b1000;
        end else begin
          candidate[slot][c] = {1'b0, 3'(count % NUM_CLIENTS)};
          count++;
        end
      end
    end
    configure(t, "tREFI 500 with a 50-slot refresh run");
    refresh_forced_expected = 1'b1;
    start_schedule();
    wait_cycles(FIRST_WINDOW_DELAY + 60 * int'(t.window_length));
    begin
      string line;
      line = "tREFI 500: REFab on channel 0 at";
      foreach (command_log[0][i])
        if (command_log[0][i].kind == COMMAND_REFRESH_ALL && command_log[0][i].cycle >= epoch_start)
          line = {line, $sformatf(" %0d", command_log[0][i].cycle)};
      note(line);
    end
    stop_schedule();
    refresh_forced_expected = 1'b0;
    clear_alarms();

    // The first owner writes to a closed bank as late as it fits, and the next window's owner
    // reads another row of that bank from its window start, held back by tRC alone.
    t.t_rcd = 6'd63;
    t.t_rp = 6'd1;
    t.t_ras = 6'd57;
    t.t_rc = 7'd127;
    t.t_wr = 6'd2;
    t.t_rtp = 6'd62;
    t.t_ccd = 6'd57;
    t.t_wtr = 6'd58;
    t.t_rtw = 6'd18;
    t.t_rrd = 6'd61;
    t.t_faw = 6'd57;
    t.t_rfc = 9'd75;
    t.t_refi = 13'd780;
    t.window_length = 8'd188;
    build_table(t, 8'b0000_0011);
    configure(t, "tRC 127");
    start_schedule();
    anchor_phase(0, 0);
    wait_drained(4000, "tRC 127 probe");
    for (int i = 0; i < 2 * NUM_CHANNELS; i++) begin
      int channel;
      int bank;
      int slot;
      longint start;
      longint window;
      longint activates[$];
      retire_event_t results[$];
      channel = i / 2;
      bank = 4 + i % 2;
      window = longint'(timing.window_length);
      slot = slot_of(bench.cycle + 4 * window);
      while (slot == SLOT_ENTRIES - 1 || slot_refresh(slot, channel) || slot_refresh(slot + 1, channel))
        slot = (slot + 1) % SLOT_ENTRIES;
      start = next_slot_start(slot, bench.cycle + 3 * window);
      scripted_window($sformatf("tRC 127 pair %0d", i), channel, start,
                      '{'{slot_owner(slot, channel), bank, 60, 1, 1'b1, 1'b0, 110},
                        '{slot_owner(slot + 1, channel), bank, 61, 2, 1'b0, 1'b0, int'(window) - 12}}, results);
      foreach (command_log[channel][j])
        if (command_log[channel][j].kind == COMMAND_ACTIVATE_1 && command_log[channel][j].bank == bank
            && command_log[channel][j].cycle >= start && command_log[channel][j].cycle < start + 2 * window)
          activates.push_back(command_log[channel][j].cycle);
      if (activates.size() != 2)
        fail($sformatf("tRC 127 pair %0d: %0d ACT to channel %0d bank %0d in slots %0d and %0d, expected 2", i,
                       activates.size(), channel, bank, slot, slot + 1));
      else
        note($sformatf("tRC 127 pair %0d: channel %0d bank %0d, ACT-1 at window cycles %0d and %0d of slots %0d and %0d, ACT-2 to ACT-1 %0d cycles",
                       i, channel, bank, activates[0] - start, activates[1] - start - window, slot, slot + 1,
                       activates[1] - activates[0] - 1));
    end
    stop_schedule();
  endtask

  // A run may name several tests, separated by commas, each from its own power-on, since
  // sign-off takes at most 12 runs of the bench.
  task run(input string name, input int seed);
    string tests[$];
    int start;
    start = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == ",") begin
        tests.push_back(name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[i]) begin
      test_name = tests[i];
      note($sformatf("test %s", test_name));
      if (i > 0) begin
        traffic_on = '0;
        running = 1'b0;
        run_bit = 1'b0;
        for (int n = 0; n < NUM_CLIENTS; n++)
          send_queue[n].delete();
        discard_outstanding();
        restart_epoch(bench.cycle);
        refresh_forced_expected = 1'b0;
        reset_asserted = bench.cycle;
        timing = RESET_TIMING;
        staged = RESET_TIMING;
      end
      bring_up();
      run_one(test_name, seed);
    end
  endtask

  task run_one(input string name, input int seed);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "reclaim": test_reclaim();
      "tracker": test_tracker();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "refresh": test_refresh();
      "ecc": test_ecc();
      "mbist": test_mbist();
      "credits": test_credits();
      "random": test_random(seed);
      "selection": test_selection();
      "link_errors": test_link_errors();
      "grant_rate": test_grant_rate();
      "run_control": test_run_control();
      "timing_limits": test_timing_limits();
      "commit_status": test_commit_status();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endclass
