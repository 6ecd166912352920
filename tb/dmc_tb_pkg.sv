package dmc_tb_pkg;

  import dmc_pkg::*;

  localparam int CREDITS_PER_CHANNEL = 2;
  localparam int TRACKER_CREDITS = 32;
  localparam int SHOWN_ERRORS = 200;
  localparam int SHOWN_PER_KIND = 3;
  localparam int FIRST_WINDOW_DELAY = 400;

  // dfi update limits
  localparam int REFRESH_CYCLE_MINIMUM = 69;
  localparam int UPDATE_HOLD_MAXIMUM = 64;
  localparam int CONTROLLER_UPDATE_MINIMUM = 9;
  localparam int PHY_GRANT_MARGIN = 66;

  // verdict, and an early end when nothing more can be learnt
  int errors = 0;
  bit give_up = 1'b0;
  int shown = 0;
  string test_name = "";

  int shown_kind[string];
  int kind_total[string];

  function automatic void summarise_errors();
    foreach (kind_total[kind])
      $display("%8d x %s", kind_total[kind], kind);
  endfunction

  // a few of each kind of message, told apart by their text without numbers
  function automatic void fail(string message);
    string kind;
    errors++;
    kind = "";
    for (int i = 0; i < message.len() && kind.len() < 48; i++)
      if (!(message[i] inside {["0":"9"]}))
        kind = {kind, message.substr(i, i)};
    if (!shown_kind.exists(kind)) begin
      shown_kind[kind] = 0;
      kind_total[kind] = 0;
    end
    kind_total[kind]++;
    if (shown < SHOWN_ERRORS && shown_kind[kind] < SHOWN_PER_KIND) begin
      shown++;
      shown_kind[kind]++;
      $display("%0.3f ns error: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // extended hamming code
  function automatic int hamming_bits(int width);
    int r;
    r = 0;
    while ((1 << r) < width + r + 1)
      r++;
    return r;
  endfunction

  function automatic logic [7:0] secded_check(logic [71:0] data, int width);
    logic [7:0] check;
    int r;
    int position;
    int j;
    r = hamming_bits(width);
    check = '0;
    position = 1;
    j = 0;
    while (j < width) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < r; i++)
          if (position[i])
            check[i] ^= data[j];
        j++;
      end
      position++;
    end

    for (int i = 0; i < width; i++)
      check[r] ^= data[i];
    for (int i = 0; i < r; i++)
      check[r] ^= check[i];
    return check;
  endfunction

  // data index held at a hamming position, or -1 for a check position or one past the end
  function automatic int data_index(int position, int width);
    int j;
    j = 0;
    for (int p = 1; p <= position; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (p == position)
          return (j < width) ? j : -1;
        j++;
      end
    end
    return -1;
  endfunction

  function automatic void secded_decode(input logic [71:0] data, input logic [7:0] check, input int width,
                                        output logic [71:0] corrected, output bit single, output bit double);
    logic [7:0] expected;
    int r;
    int syndrome;
    bit parity;
    int index;
    r = hamming_bits(width);
    expected = secded_check(data, width);
    syndrome = int'((check ^ expected) & ((8'd1 << r) - 8'd1));
    parity = 1'b0;
    for (int i = 0; i < width; i++)
      parity ^= data[i];
    for (int i = 0; i <= r; i++)
      parity ^= check[i];
    corrected = data;
    single = 1'b0;
    double = 1'b0;
    if (parity) begin
      if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) begin
        single = 1'b1;
      end else begin
        index = data_index(syndrome, width);
        if (index >= 0) begin
          corrected[index] = ~corrected[index];
          single = 1'b1;
        end else begin
          double = 1'b1;
        end
      end
    end else if (syndrome != 0) begin
      double = 1'b1;
    end
  endfunction

  // request link words
  function automatic logic [39:0] make_address(int channel, int bank, int row, int column);
    logic [39:0] address;
    address = '0;
    address[ADDR_COL_LSB +: COL_WIDTH] = column[COL_WIDTH-1:0];
    address[ADDR_CHANNEL_LSB +: 2] = channel[1:0];
    address[ADDR_BANK_LSB +: BANK_WIDTH] = bank[BANK_WIDTH-1:0];
    address[ADDR_ROW_LSB +: ROW_WIDTH] = row[ROW_WIDTH-1:0];
    return address;
  endfunction

  function automatic logic [79:0] request_word(logic [39:0] address, bit write, bit best_effort, logic [7:0] tag,
                                               logic [21:0] reserved);
    logic [71:0] payload;
    payload = {reserved, tag, best_effort, write, address};
    return {secded_check(payload, REQ_PAYLOAD_WIDTH), payload};
  endfunction

  function automatic int word_channel(logic [79:0] word);
    return int'(word[ADDR_CHANNEL_LSB +: 2]);
  endfunction

  // per-client send queues, read by the link drivers
  // channel is the one the request is sent for, or -1 to take it from the word's address bits
  typedef struct {
    logic [79:0] word;
    longint not_before;
    int channel;
  } send_item_t;

  send_item_t send_queue[NUM_CLIENTS][$];
  int link_credits[NUM_CLIENTS][NUM_CHANNELS] = '{default: '{default: 0}};
  int sent_count[NUM_CLIENTS] = '{default: 0};
  longint last_sent[NUM_CLIENTS] = '{default: 0};
  int next_tag[NUM_CLIENTS] = '{default: 0};

  typedef struct {
    longint cycle;
    int channel;
  } credit_event_t;

  bit log_credits = 1'b0;
  credit_event_t credit_log[NUM_CLIENTS][$];

  function automatic void send(int client, logic [79:0] word, longint not_before = 0, int channel = -1);
    send_item_t item;
    item.word = word;
    item.not_before = not_before;
    item.channel = channel;
    send_queue[client].push_back(item);
  endfunction

  function automatic int item_channel(send_item_t item);
    return item.channel >= 0 ? item.channel : word_channel(item.word);
  endfunction

  function automatic bit word_uncorrectable(logic [79:0] word);
    logic [71:0] corrected;
    bit single;
    bit double;
    secded_decode(word[71:0], word[79:72], REQ_PAYLOAD_WIDTH, corrected, single, double);
    return double;
  endfunction

  function automatic logic [7:0] take_tag(int client);
    logic [7:0] tag;
    tag = next_tag[client][7:0];
    next_tag[client]++;
    return tag;
  endfunction

  function automatic void send_request(int client, int channel, int bank, int row, int column, bit write,
                                       bit best_effort, longint not_before = 0);
    send(client, request_word(make_address(channel, bank, row, column), write, best_effort, take_tag(client), '0),
         not_before);
  endfunction

  function automatic int queued(int client);
    return send_queue[client].size();
  endfunction

  // random traffic source settings
  bit [NUM_CLIENTS-1:0] traffic_on = '0;
  bit [NUM_CHANNELS-1:0] traffic_channels[NUM_CLIENTS] = '{default: '0};
  int traffic_best_effort_percent = 50;
  int traffic_write_percent = 30;
  int traffic_rows = 4;
  int traffic_banks = NUM_BANKS;
  int traffic_limit = 40;
  int traffic_single_error_percent = 0;
  int traffic_next_channel[NUM_CLIENTS] = '{default: 0};

  function automatic void push_random(int client);
    int channel;
    logic [79:0] word;
    channel = traffic_next_channel[client];
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      channel = (channel + 1) % NUM_CHANNELS;
      if (traffic_channels[client][channel])
        break;
    end
    traffic_next_channel[client] = channel;
    word = request_word(make_address(channel, $urandom_range(0, traffic_banks - 1), $urandom_range(0, traffic_rows - 1),
                                     $urandom_range(0, 63)),
                        $urandom_range(0, 99) < traffic_write_percent,
                        $urandom_range(0, 99) < traffic_best_effort_percent, take_tag(client), '0);
    if ($urandom_range(0, 99) < traffic_single_error_percent) begin
      int position;
      position = $urandom_range(13, 79);
      word[position] = ~word[position];
    end
    send(client, word);
  endfunction

  // timing register reset values
  localparam dram_timing_t RESET_TIMING = '{
    refresh_postpone_limit: 4'd8,
    t_refi: 13'd780,
    t_rfc: 9'd224,
    t_faw: 6'd16,
    t_rrd: 6'd4,
    t_rtw: 6'd14,
    t_wtr: 6'd20,
    t_ccd: 6'd4,
    t_rtp: 6'd8,
    t_wr: 6'd40,
    t_rc: 7'd51,
    t_ras: 6'd34,
    t_rp: 6'd17,
    t_rcd: 6'd15,
    window_length: 8'd98
  };

  // PRE to ACT-1 and ACT-2 to column inside one access, never below two cycles
  function automatic int precharge_gap(dram_timing_t t);
    return t.t_rp > 6'd2 ? int'(t.t_rp) : 2;
  endfunction

  function automatic int activate_gap(dram_timing_t t);
    return t.t_rcd > 6'd2 ? int'(t.t_rcd) : 2;
  endfunction

  // Window cycle by which an owner row miss sampled at its window start is on DFI: after the
  // intake, or after an activate of the window before that holds its ACT-1 back by tRC, tRRD or tFAW.
  function automatic int owner_column_limit(dram_timing_t t);
    int open_span;
    int hold;
    int column_recovery;
    column_recovery = t.t_rtp < t.t_wr ? int'(t.t_rtp) : int'(t.t_wr);
    open_span = activate_gap(t) + column_recovery;
    if (int'(t.t_ras) > open_span)
      open_span = int'(t.t_ras);
    hold = int'(t.t_rc);
    if (int'(t.t_rrd) > hold)
      hold = int'(t.t_rrd);
    if (int'(t.t_faw) > hold)
      hold = int'(t.t_faw);
    hold = hold - int'(t.t_rp) - open_span;
    if (8 + precharge_gap(t) > hold)
      hold = 8 + precharge_gap(t);
    return 1 + activate_gap(t) + hold;
  endfunction

  // committed configuration
  dram_timing_t timing = RESET_TIMING;
  logic [3:0] slot_fields[SLOT_ENTRIES][NUM_CHANNELS] = '{default: '{default: 4'b0000}};
  bit running = 1'b0;
  bit core_in_reset = 1'b1;

  // outputs may still move for a few cycles while the reset passes the synchroniser and stages
  localparam int RESET_GRACE = 8;
  longint reset_asserted = 0;

  function automatic bit reset_settling(longint now);
    return core_in_reset && now - reset_asserted <= longint'(RESET_GRACE);
  endfunction

  // outputs are judged only once the power-on reset has acted
  bit outputs_valid = 1'b0;

  function automatic bit slot_refresh(int slot, int channel);
    return slot_fields[slot % SLOT_ENTRIES][channel][3];
  endfunction

  function automatic int slot_owner(int slot, int channel);
    return int'(slot_fields[slot % SLOT_ENTRIES][channel][2:0]);
  endfunction

  // window phase learnt by the slot monitor: slot s spans cycles [base + s*W, base + (s+1)*W)
  bit phase_known = 1'b0;
  longint phase_low = 0;
  longint phase_high = 0;
  longint epoch_start = 0;

  int epoch_serial = 0;
  bit refresh_forced_expected = 1'b0;

  function automatic longint table_period();
    return longint'(SLOT_ENTRIES) * longint'(timing.window_length);
  endfunction

  // whole table periods nearest to a distance
  function automatic longint period_shift(longint distance);
    longint period;
    period = table_period();
    if (distance >= 0)
      return ((distance + period / 2) / period) * period;
    return -(((-distance + period / 2) / period) * period);
  endfunction

  // a new schedule: run set or cleared
  function automatic void restart_epoch(longint from);
    epoch_start = from;
    phase_known = 1'b0;
    epoch_serial++;
  endfunction

  // an owner request that waited for its window issues its first command in the window's first cycle
  function automatic void anchor_phase_at(int slot, longint first_command);
    longint base;
    base = first_command - longint'(slot) * longint'(timing.window_length);
    if (phase_known) begin
      base += period_shift(phase_low - base);
      if (base < phase_low || base > phase_high)
        fail($sformatf("slot %0d began at cycle %0d, outside the windows fixed by earlier slots (slot 0 at %0d..%0d)",
                       slot, first_command, phase_low, phase_high));
    end
    phase_known = 1'b1;
    phase_low = base;
    phase_high = base;
    if ((base - epoch_start) % table_period() > longint'(FIRST_WINDOW_DELAY))
      fail($sformatf("slot 0 began %0d cycles after run was written", (base - epoch_start) % table_period()));
  endfunction

  // cycles from any point of the table to the end of the client's next window
  function automatic longint table_bound(int client, int channel);
    longint worst;
    int previous;
    int first;
    worst = -1;
    previous = -1;
    first = -1;
    for (int s = 0; s < SLOT_ENTRIES; s++) begin
      if (!slot_refresh(s, channel) && slot_owner(s, channel) == client) begin
        if (first < 0)
          first = s;
        if (previous >= 0 && longint'(s - previous) > worst)
          worst = longint'(s - previous);
        previous = s;
      end
    end
    if (first < 0)
      return -1;
    if (longint'(first + SLOT_ENTRIES - previous) > worst)
      worst = longint'(first + SLOT_ENTRIES - previous);
    return (worst + 1) * longint'(timing.window_length);
  endfunction

  // DRAM commands seen on DFI
  typedef enum int {
    COMMAND_ACTIVATE_1,
    COMMAND_ACTIVATE_2,
    COMMAND_PRECHARGE,
    COMMAND_PRECHARGE_ALL,
    COMMAND_REFRESH_ALL,
    COMMAND_CAS,
    COMMAND_READ,
    COMMAND_WRITE,
    COMMAND_UNKNOWN
  } command_kind_t;

  typedef struct {
    longint cycle;
    int channel;
    command_kind_t kind;
    int bank;
    int row;
    int column;
    bit opened;
  } command_event_t;

  // LPDDR5 command truth table, BL16, bank-group mode: CA[6:0] of the rising beat in [6:0], falling beat in [13:7]
  localparam logic [6:0] RISE_PRECHARGE = 7'b1111000;
  localparam logic [6:0] RISE_REFRESH = 7'b0111000;
  localparam logic [6:0] RISE_MODE_WRITE_1 = 7'b1011000;
  localparam logic [6:0] RISE_CAS_FULL_SYNC = 7'b1001100;

  // Words that the truth table gives another meaning, or options the block never sets (auto
  // precharge, per-bank refresh, RFM, the CAS options other than WS_FS), decode as unknown.
  function automatic void decode_command(input logic [13:0] word, output command_kind_t kind, output int bank,
                                         output int row_part, output int column);
    logic [6:0] rise;
    logic [6:0] fall;
    rise = word[6:0];
    fall = word[13:7];
    kind = COMMAND_UNKNOWN;
    bank = int'(fall[3:0]);
    row_part = 0;
    column = 0;
    case (rise[2:0])
      3'b111: begin
        kind = COMMAND_ACTIVATE_1;
        row_part = (int'(rise[6:3]) << 14) | (int'(fall[6:4]) << 11);
      end
      3'b011: begin
        kind = COMMAND_ACTIVATE_2;
        row_part = (int'(rise[6:3]) << 7) | int'(fall[6:0]);
        bank = 0;
      end
      3'b001: begin
        column = int'({rise[6:4], fall[5:4], rise[3]});
        if (!fall[6])
          kind = COMMAND_READ;
      end
      3'b110: begin
        column = int'({rise[6:4], fall[5:4], rise[3]});
        if (!fall[6])
          kind = COMMAND_WRITE;
      end
      default: begin
        if (rise == RISE_PRECHARGE) begin
          kind = fall[6] ? COMMAND_PRECHARGE_ALL : COMMAND_PRECHARGE;
        end else if (rise == RISE_REFRESH) begin
          if (fall[6] && !fall[3])
            kind = COMMAND_REFRESH_ALL;
        end else if (rise == RISE_CAS_FULL_SYNC && fall == 7'd0) begin
          kind = COMMAND_CAS;
        end
        if (kind inside {COMMAND_PRECHARGE_ALL, COMMAND_REFRESH_ALL, COMMAND_CAS})
          bank = 0;
      end
    endcase
  endfunction

  // what the truth table makes of a word that the block must not send
  function automatic string command_word_meaning(logic [13:0] word);
    logic [6:0] rise;
    logic [6:0] fall;
    rise = word[6:0];
    fall = word[13:7];
    if (rise[2:0] inside {3'b001, 3'b110} && fall[6])
      return "a column command with auto precharge";
    if (rise == RISE_REFRESH && !fall[6])
      return $sformatf("REF with AB 0, a per-bank refresh (BA %0d)", fall[2:0]);
    if (rise == RISE_REFRESH && fall[3])
      return "REF with RFM 1, a refresh management command";
    if (rise == RISE_MODE_WRITE_1)
      return "MRW-1, a mode register write";
    if (rise[3:0] == RISE_CAS_FULL_SYNC[3:0])
      return $sformatf("CAS with options %07b %07b, not WS_FS alone", rise, fall);
    return $sformatf("rising CA %07b, falling CA %07b (CA6 first), no command of the block", rise, fall);
  endfunction

  // dfi update handshakes seen by the phy model
  typedef enum int {
    UPDATE_CONTROLLER,
    UPDATE_PHY_GRANT
  } update_kind_t;

  typedef struct {
    longint cycle;
    int channel;
    update_kind_t kind;
  } update_event_t;

  update_event_t update_events[$];

  // a controller update withheld from the slot monitor, which must report its run
  bit [NUM_CHANNELS-1:0] planted_update_drop = '0;
  longint planted_update_run[NUM_CHANNELS] = '{default: -1};
  int planted_update_caught = 0;
  int controller_updates[NUM_CHANNELS] = '{default: 0};
  int phy_grants[NUM_CHANNELS] = '{default: 0};

  command_event_t column_events[NUM_CHANNELS][$];
  command_event_t window_command_events[$];
  command_event_t command_log[NUM_CHANNELS][$];
  longint command_cycles[NUM_CHANNELS][$];
  int command_count[NUM_CHANNELS] = '{default: 0};
  int refresh_count[NUM_CHANNELS] = '{default: 0};

  // retired requests for the slot and latency monitors
  typedef struct {
    int client;
    int channel;
    longint sent;
    longint column;
    int slot;
    bit backfill;
    bit best_effort;
    int ahead;
    bit prompt;
  } retire_event_t;

  retire_event_t slot_retire_events[$];
  retire_event_t latency_retire_events[$];
  retire_event_t retired_by_tag[NUM_CLIENTS][int];

  // requests accepted at the ports and not yet completed
  typedef struct {
    int client;
    logic [7:0] tag;
    int channel;
    int bank;
    int row;
    int column;
    bit write;
    bit best_effort;
    int status;
    bit dropped;
    bit late_drop;
    bit idle_reported;
    longint sent;
    int ahead;
    bit prompt;
  } request_record_t;

  request_record_t outstanding[NUM_CLIENTS][$];
  int accepted_count[NUM_CLIENTS] = '{default: 0};
  int completed_count[NUM_CLIENTS] = '{default: 0};
  int dropped_count[NUM_CLIENTS] = '{default: 0};
  int status_override[int];
  int leaked_records[NUM_CLIENTS] = '{default: 0};

  // drops held at a busy port
  longint drop_latency_largest = 0;
  int drop_waits_behind_columns = 0;
  int drop_waits_behind_drops = 0;

  // tallies for the report
  int completion_total = 0;
  int column_total = 0;
  int owner_accesses = 0;
  int backfills = 0;
  int boundaries = 0;
  int latency_checked = 0;
  longint latency_largest[NUM_CLIENTS] = '{default: 0};

  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int n = 0; n < NUM_CLIENTS; n++)
      total += outstanding[n].size();
    return total;
  endfunction

  function automatic int outstanding_held(int client);
    int total;
    total = 0;
    foreach (outstanding[client][i])
      if (!outstanding[client][i].dropped)
        total++;
    return total;
  endfunction

  function automatic int outstanding_on(int client, int channel);
    int total;
    total = 0;
    foreach (outstanding[client][i])
      if (outstanding[client][i].channel == channel && !outstanding[client][i].dropped)
        total++;
    return total;
  endfunction

  // IEEE 1149.1 controller states
  typedef enum int {
    TAP_TEST_LOGIC_RESET,
    TAP_RUN_TEST_IDLE,
    TAP_SELECT_DR_SCAN,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR_SCAN,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  bit [15:0] tap_states_checked = '0;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_TEST_LOGIC_RESET: return tms ? TAP_TEST_LOGIC_RESET : TAP_RUN_TEST_IDLE;
      TAP_RUN_TEST_IDLE: return tms ? TAP_SELECT_DR_SCAN : TAP_RUN_TEST_IDLE;
      TAP_SELECT_DR_SCAN: return tms ? TAP_SELECT_IR_SCAN : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR_SCAN : TAP_RUN_TEST_IDLE;
      TAP_SELECT_IR_SCAN: return tms ? TAP_TEST_LOGIC_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR_SCAN : TAP_RUN_TEST_IDLE;
    endcase
  endfunction

  function automatic logic tap_shifting(tap_state_t state);
    return state == TAP_SHIFT_IR || state == TAP_SHIFT_DR;
  endfunction

  // Completion queue occupancy, rebuilt from each request's column command on DFI and its
  // completion at the port. Both paths have fixed latency, so a request that took the shortest
  // time sat one cycle in its channel's queue, and every other request sat longer by the difference.
  localparam int COMPLETION_QUEUE_BOUND = 1;

  typedef struct {
    longint column;
    longint port;
  } residency_t;

  residency_t completion_residency[NUM_CHANNELS][$];

  function automatic void check_completion_queues();
    longint shortest;
    int largest[NUM_CHANNELS];
    int total;
    shortest = -1;
    total = 0;
    for (int c = 0; c < NUM_CHANNELS; c++)
      foreach (completion_residency[c][i]) begin
        total++;
        if (shortest < 0 || completion_residency[c][i].port - completion_residency[c][i].column < shortest)
          shortest = completion_residency[c][i].port - completion_residency[c][i].column;
      end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      longint edges[$];
      int level;
      largest[c] = 0;
      level = 0;

      // a departure sorts ahead of an arrival in the same cycle
      foreach (completion_residency[c][i]) begin
        edges.push_back(2 * (completion_residency[c][i].column + shortest - 1) + 1);
        edges.push_back(2 * completion_residency[c][i].port);
      end
      edges.sort();
      foreach (edges[i]) begin
        level += edges[i][0] ? 1 : -1;
        if (level > largest[c])
          largest[c] = level;
      end
      if (largest[c] > COMPLETION_QUEUE_BOUND)
        fail($sformatf("channel %0d: completion queue held %0d events, bound %0d", c, largest[c],
                       COMPLETION_QUEUE_BOUND));
    end
    note($sformatf("completion queues: largest occupancy %0d %0d %0d %0d of %0d, from %0d completions, shortest column to port %0d cycles",
                   largest[0], largest[1], largest[2], largest[3], COMPLETION_QUEUE_BOUND, total, shortest));
  endfunction

  // Port traffic of each client, for the turn between completions and dropped requests
  typedef struct {
    int channel;
    longint column;
    longint port;
    int epoch;
  } port_column_t;

  typedef struct {
    bit [7:0] tag;
    longint ready;
    longint port;
    int epoch;
  } port_drop_t;

  // core resets seen, since each restarts the turn
  int turn_epoch = 0;

  port_column_t port_columns[NUM_CLIENTS][$];
  port_drop_t port_drops[NUM_CLIENTS][$];

  // A drop that has waited one cycle takes its port in a cycle in which the turn's channel holds
  // no head of its client (specification, Completions). The ports do not show the turn, but the
  // head sent in the cycle before was the first waiting head in turn order, which leaves only
  // some channels for the turn. A drop that waits although none of them holds a head is an error.
  function automatic void check_drop_turn();
    longint shortest;
    int checked;
    int passed;
    shortest = -1;
    checked = 0;
    passed = 0;
    for (int c = 0; c < NUM_CHANNELS; c++)
      foreach (completion_residency[c][i])
        if (shortest < 0 || completion_residency[c][i].port - completion_residency[c][i].column < shortest)
          shortest = completion_residency[c][i].port - completion_residency[c][i].column;
    for (int n = 0; n < NUM_CLIENTS; n++) begin
      bit [NUM_CHANNELS-1:0] heads[longint];
      int sent[longint];

      // heads waiting in each cycle, and what the port sent
      foreach (port_columns[n][i]) begin
        for (longint t = port_columns[n][i].column + shortest; t <= port_columns[n][i].port; t++) begin
          if (!heads.exists(t))
            heads[t] = '0;
          heads[t][port_columns[n][i].channel] = 1'b1;
        end
        sent[port_columns[n][i].port] = port_columns[n][i].channel;
      end
      foreach (port_drops[n][i]) begin
        sent[port_drops[n][i].port] = -1;
        if (heads.exists(port_drops[n][i].port))
          passed++;
      end

      foreach (port_drops[n][i])
        for (longint t = port_drops[n][i].ready; t + 1 < port_drops[n][i].port; t++)
          if (sent.exists(t) && sent[t] >= 0 && sent.exists(t + 1) && sent[t + 1] >= 0) begin
            bit [NUM_CHANNELS-1:0] earlier;
            bit [NUM_CHANNELS-1:0] later;
            bit turn_held;
            checked++;
            earlier = heads.exists(t) ? heads[t] : '0;
            earlier[sent[t]] = 1'b1;
            later = heads.exists(t + 1) ? heads[t + 1] : '0;
            turn_held = 1'b0;
            for (int turn = 0; turn < NUM_CHANNELS; turn++) begin
              int first;
              first = -1;
              for (int k = NUM_CHANNELS - 1; k >= 0; k--)
                if (earlier[(turn + k) % NUM_CHANNELS])
                  first = (turn + k) % NUM_CHANNELS;
              if (first == sent[t] && later[(turn + 1) % NUM_CHANNELS])
                turn_held = 1'b1;
            end
            if (!turn_held) begin
              fail($sformatf("client %0d tag 0x%02h: drop waited at cycle %0d behind channel %0d's completion, one cycle after channel %0d's, with no head of its client on the turn's channel",
                             n, port_drops[n][i].tag, t + 1, sent[t + 1], sent[t]));
              break;
            end
          end
    end
    note($sformatf("drop turn: %0d drops sent ahead of a waiting head, %0d later cycles of waiting checked", passed,
                   checked));
    check_turn_phase(shortest);
  endfunction

  // The turn moves one channel in every cycle from the end of a core reset, so between two core
  // resets one phase (turn = cycle + phase, modulo 4) must explain every column completion sent,
  // every drop sent ahead of a head, and every later cycle in which a drop waits behind a head.
  function automatic void check_turn_phase(longint shortest);
    int fitted;
    fitted = 0;
    for (int e = 0; e <= turn_epoch; e++) begin
      longint misfit_cycle[NUM_CHANNELS];
      string misfit[NUM_CHANNELS];
      int best;
      foreach (misfit_cycle[p])
        misfit_cycle[p] = -1;

      for (int n = 0; n < NUM_CLIENTS; n++) begin
        bit [NUM_CHANNELS-1:0] heads[longint];
        int sent[longint];
        bit held[longint];

        // heads, port traffic and waiting drops of this reset
        foreach (port_columns[n][i]) begin
          if (port_columns[n][i].epoch != e)
            continue;
          for (longint t = port_columns[n][i].column + shortest; t <= port_columns[n][i].port; t++) begin
            if (!heads.exists(t))
              heads[t] = '0;
            heads[t][port_columns[n][i].channel] = 1'b1;
          end
          sent[port_columns[n][i].port] = port_columns[n][i].channel;
        end
        foreach (port_drops[n][i]) begin
          if (port_drops[n][i].epoch != e)
            continue;
          sent[port_drops[n][i].port] = -1;
          for (longint t = port_drops[n][i].ready; t < port_drops[n][i].port; t++)
            held[t] = 1'b1;
        end

        foreach (sent[t]) begin
          bit [NUM_CHANNELS-1:0] waiting;
          bit waited;
          waiting = heads.exists(t) ? heads[t] : '0;
          waited = held.exists(t - 1);
          if (sent[t] < 0 && waiting == '0)
            continue;
          if (sent[t] >= 0 && !(waited && held.exists(t)))
            waited = 1'b0;
          for (int p = 0; p < NUM_CHANNELS; p++) begin
            int turn;
            int first;
            string text;
            if (misfit_cycle[p] >= 0 && misfit_cycle[p] <= t)
              continue;
            turn = int'((t + p) % NUM_CHANNELS);
            text = "";
            if (sent[t] < 0) begin
              if (!waited)
                text = $sformatf("client %0d sent a drop at cycle %0d, in its first cycle of waiting, ahead of heads %b", n,
                                 t, waiting);
              else if (waiting[turn])
                text = $sformatf("client %0d sent a drop at cycle %0d although the turn's channel %0d held a head", n, t,
                                 turn);
            end else begin
              first = -1;
              for (int k = NUM_CHANNELS - 1; k >= 0; k--)
                if (waiting[(turn + k) % NUM_CHANNELS])
                  first = (turn + k) % NUM_CHANNELS;
              if (first != sent[t])
                text = $sformatf("client %0d sent channel %0d's completion at cycle %0d with the turn on channel %0d and heads %b",
                                 n, sent[t], t, turn, waiting);
              else if (waited && !waiting[turn])
                text = $sformatf("client %0d held a drop at cycle %0d after a cycle of waiting, with no head on the turn's channel %0d (heads %b)",
                                 n, t, turn, waiting);
            end
            if (text != "") begin
              misfit_cycle[p] = t;
              misfit[p] = text;
            end
          end
        end
      end

      best = -1;
      for (int p = 0; p < NUM_CHANNELS; p++)
        if (misfit_cycle[p] < 0)
          best = p;
      if (best >= 0) begin
        fitted++;
        continue;
      end
      best = 0;
      for (int p = 1; p < NUM_CHANNELS; p++)
        if (misfit_cycle[p] > misfit_cycle[best])
          best = p;
      fail($sformatf("turn phase: no phase fits the ports after core reset %0d, at best %0d: %s", e, best, misfit[best]));
    end
    note($sformatf("turn phase: %0d of %0d core resets fitted", fitted, turn_epoch + 1));
  endfunction

  // every accepted request has completed
  function automatic void expect_drained(string where);
    for (int n = 0; n < NUM_CLIENTS; n++)
      foreach (outstanding[n][i])
        fail($sformatf("%s: client %0d tag 0x%02h to channel %0d bank %0d row 0x%05h sent at cycle %0d never completed",
                       where, n, outstanding[n][i].tag, outstanding[n][i].channel, outstanding[n][i].bank,
                       outstanding[n][i].row, outstanding[n][i].sent));
  endfunction

  // a core reset discards every queued and outstanding request without a completion
  function automatic void discard_outstanding();
    turn_epoch++;
    for (int n = 0; n < NUM_CLIENTS; n++) begin
      outstanding[n].delete();
      leaked_records[n] = 0;
    end
    for (int c = 0; c < NUM_CHANNELS; c++)
      column_events[c].delete();
    slot_retire_events.delete();
    latency_retire_events.delete();
    window_command_events.delete();
    update_events.delete();
  endfunction

endpackage
