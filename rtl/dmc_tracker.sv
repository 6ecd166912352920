module dmc_tracker
  import dmc_pkg::*;
#(
  localparam int BOUND_WIDTH = 18
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_enable,
  input  logic [MBIST_BUS_WIDTH-1:0]                    mbist,
  output logic [1:0]                                    mbist_fail,

  input  logic [NUM_CHANNELS-1:0]                       demand,
  output logic [NUM_CHANNELS-1:0]                       record_valid,
  output logic [1:0][RECORD_WIDTH-2:0]                  offer_word,

  input  logic [NUM_CHANNELS-1:0]                       request_valid,
  input  logic [NUM_CHANNELS-1:0][2:0]                  request_client,
  input  channel_request_t [NUM_CHANNELS-1:0]           request,
  input  logic [NUM_CHANNELS-1:0]                       request_corrected,

  input  logic [NUM_CHANNELS-1:0]                       event_valid,
  input  channel_completion_t [NUM_CHANNELS-1:0]        event_data,

  input  logic [NUM_CLIENTS-1:0]                        drop_valid,
  input  completion_t [NUM_CLIENTS-1:0]                 drop_completion,
  output logic [NUM_CLIENTS-1:0]                        drop_ready,

  output logic [NUM_CLIENTS-1:0]                        cpl_valid,
  output completion_t [NUM_CLIENTS-1:0]                 cpl_data,

  input  logic [NUM_CLIENTS-1:0][BOUND_WIDTH-1:0]       latency_bound,
  output logic                                          latency_exceeded,
  output logic                                          completion_overflow
);

  localparam int RAMS = 2;
  localparam int WORDS = TRACK_RECORDS / RAMS;
  localparam int WORD_WIDTH = $clog2(WORDS);
  localparam int LOCAL_WIDTH = RECORD_WIDTH - 1;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = WORDS / GROUP_SIZE;
  localparam int QUEUE_ENTRIES = 2;
  localparam int POINTER_WIDTH = $clog2(QUEUE_ENTRIES);

  typedef struct packed {
    logic valid;
    logic [2:0] client;
    logic [1:0] channel;
    logic [TAG_WIDTH-1:0] tag;
    logic [BOUND_WIDTH-1:0] accept_cycle;
  } record_t;

  typedef struct packed {
    logic [2:0] client;
    completion_t completion;
  } queued_t;

  logic [BOUND_WIDTH-1:0] now;
  logic [1:0] turn;
  logic [RAMS-1:0] overdue;
  logic [RAMS-1:0] found;
  logic [RAMS-1:0][WORD_WIDTH-1:0] found_word;
  logic [RAMS-1:0] keep;
  logic [RAMS-1:0] withdraw;
  logic [RAMS-1:0] word_offered;
  logic [RAMS-1:0][WORD_WIDTH-1:0] word;
  logic [NUM_CHANNELS-1:0] offer_valid;
  logic first_ram;
  logic repeated;
  logic [NUM_CHANNELS-1:0] shared_offer;
  record_t [NUM_CHANNELS-1:0] written;
  logic [NUM_CHANNELS-1:0] overflow;
  logic [NUM_CHANNELS-1:0] head_valid;
  queued_t [NUM_CHANNELS-1:0] head;
  logic [NUM_CHANNELS-1:0] pop;
  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0] pick;
  logic [RAMS-1:0][2*WORDS-1:0] record_corrected;

  // Lowest word with a flag set, as {found, index}: the first group of eight words with a
  // flag is found, then the first word inside it.
  function automatic logic [WORD_WIDTH:0] first_word(logic [WORDS-1:0] flag);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [GROUP_SIZE-1:0] local_flag;
    logic [GROUP_SIZE-1:0] local_first;
    logic [$clog2(GROUPS)-1:0] group_index;
    logic [$clog2(GROUP_SIZE)-1:0] local_index;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |flag[GROUP_SIZE*g +: GROUP_SIZE];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & ~(|(group_any & ((GROUPS'(1) << g) - 1'b1)));
    end
    local_flag = '0;
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      local_flag = local_flag | ({GROUP_SIZE{group_first[g]}} & flag[GROUP_SIZE*g +: GROUP_SIZE]);
      group_index = group_index | ({$clog2(GROUPS){group_first[g]}} & $clog2(GROUPS)'(g));
    end
    for (int i = 0; i < GROUP_SIZE; i++) begin
      local_first[i] = local_flag[i] & ~(|(local_flag & ((GROUP_SIZE'(1) << i) - 1'b1)));
    end
    local_index = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      local_index = local_index | ({$clog2(GROUP_SIZE){local_first[i]}} & $clog2(GROUP_SIZE)'(i));
    end
    return {|group_any, group_index, local_index};
  endfunction

  function automatic logic [WORDS-1:0] decode_word(logic [WORD_WIDTH-1:0] value);
    decode_word = '0;
    decode_word[value] = 1'b1;
  endfunction

  function automatic logic [2*WORDS-1:0] decode_record(logic [LOCAL_WIDTH-1:0] value);
    decode_record = '0;
    decode_record[value] = 1'b1;
  endfunction

  // cycle count and turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      turn <= '0;
    end else begin
      now <= now + 1'b1;
      turn <= turn + 2'd1;
    end
  end

  // A record lives in either SRAM, whatever its channel. Each cycle one whole free word of
  // each SRAM is offered, and steering packs the accepts of all four channels into them in
  // channel order. A word is free only when both its records have retired, so the words in
  // use never outnumber the records outstanding, and a free word exists while any client
  // holds a tracker credit. With only one SRAM offering a word, two channels share it.
  // When an SRAM has no other free word, its word on offer is offered again, although it may
  // have been taken on this edge; the repeated offer is withdrawn in the next cycle if it was.
  // Without this a nearly full tracker would offer only every other cycle.
  always_comb begin
    logic [1:0] count;
    logic [1:0] channel;
    shared_offer = '0;
    count = '0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      channel = 2'(i) + turn;
      if (demand[channel] && count != 2'd2) begin
        shared_offer[channel] = 1'b1;
        count = count + 2'd1;
      end
    end
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      channel = 2'(i) + turn;
      if (!demand[channel] && count != 2'd2) begin
        shared_offer[channel] = 1'b1;
        count = count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      word_offered <= '0;
      first_ram <= 1'b0;
      repeated <= 1'b0;
    end else if (&found) begin
      offer_valid <= '1;
      word_offered <= found;
      first_ram <= turn[0];
      repeated <= 1'b0;
    end else if (|found) begin
      offer_valid <= shared_offer;
      word_offered <= found;
      first_ram <= found[1];
      repeated <= 1'b0;
    end else if (|keep) begin
      offer_valid <= shared_offer;
      word_offered <= {keep[1], ~keep[1]};
      first_ram <= keep[1];
      repeated <= 1'b1;
    end else begin
      offer_valid <= '0;
      word_offered <= '0;
      repeated <= 1'b0;
    end
  end

  assign record_valid = offer_valid & ~{NUM_CHANNELS{repeated & withdraw[first_ram]}};

  assign offer_word[0] = {first_ram, word[first_ram]};
  assign offer_word[1] = {~first_ram, word[~first_ram]};

  // record contents
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_written
    assign written[c].valid = 1'b1;
    assign written[c].client = request_client[c];
    assign written[c].channel = 2'(c);
    assign written[c].tag = request[c].tag;
    assign written[c].accept_cycle = now;
  end

  for (genvar s = 0; s < RAMS; s++) begin : g_ram
    logic [2*WORDS-1:0] valid;
    logic [2*WORDS-1:0] set;
    logic [2*WORDS-1:0] clear;
    logic [WORDS-1:0] free;
    logic [WORDS-1:0] mask;
    logic [WORDS-1:0] offer_decode;
    logic [WORDS-1:0] previous_decode;
    logic [WORD_WIDTH:0] first;
    logic [WORD_WIDTH-1:0] previous_word;
    logic [NUM_CHANNELS-1:0][1:0] hit;
    logic [1:0] half_write;
    logic [1:0] half_corrected;

    logic write_enable;
    logic [63:0] write_mask;
    logic [63:0] write_data;
    logic [LOCAL_WIDTH-1:0] scan;
    logic [63:0] read_data;
    logic check_pending;
    logic check_read;
    logic read_half;
    // verilator lint_off UNUSEDSIGNAL
    record_t checked;
    // verilator lint_on UNUSEDSIGNAL
    logic compare_valid;
    logic [2:0] compare_client;
    logic [BOUND_WIDTH-1:0] compare_cycle;
    logic age_valid;
    logic [2:0] age_client;
    logic [BOUND_WIDTH-1:0] age;

    // free word search
    assign offer_decode = decode_word(word[s]);
    assign previous_decode = decode_word(previous_word);

    // The word on offer and the one just taken into the steering registers are not yet
    // marked in the valid bits, so they are kept out of the search.
    for (genvar w = 0; w < WORDS; w++) begin : g_free
      assign mask[w] = (word_offered[s] & offer_decode[w]) | (write_enable & previous_decode[w]);
      assign free[w] = ~valid[2*w] & ~valid[2*w+1] & ~mask[w];
    end

    assign first = first_word(free);
    assign found[s] = first[WORD_WIDTH];
    assign found_word[s] = first[WORD_WIDTH-1:0];

    always_ff @(posedge clk) begin
      if (found[s]) begin
        word[s] <= found_word[s];
      end
      previous_word <= word[s];
    end

    assign withdraw[s] = write_enable & (previous_word == word[s]);
    assign keep[s] = word_offered[s] & ~withdraw[s] & ~found[s];

    // record write, one word for up to two channels
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_hit
      assign hit[c][0] = request_valid[c] & (request[c].record[LOCAL_WIDTH] == s) & ~request[c].record[0];
      assign hit[c][1] = request_valid[c] & (request[c].record[LOCAL_WIDTH] == s) & request[c].record[0];
    end

    always_comb begin
      half_write = '0;
      half_corrected = '0;
      write_data = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        half_write = half_write | hit[c];
        half_corrected = half_corrected | (hit[c] & {2{request_corrected[c]}});
        write_data[31:0] = write_data[31:0] | ({32{hit[c][0]}} & written[c]);
        write_data[63:32] = write_data[63:32] | ({32{hit[c][1]}} & written[c]);
      end
    end

    assign write_mask = {{32{half_write[1]}}, {32{half_write[0]}}};
    assign write_enable = |half_write;

    // valid bits
    always_comb begin
      clear = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        clear = clear | ({2*WORDS{event_valid[c] & (event_data[c].record[LOCAL_WIDTH] == s)}}
                         & decode_record(event_data[c].record[LOCAL_WIDTH-1:0]));
      end
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_set
      assign set[2*w] = previous_decode[w] & half_write[0];
      assign set[2*w+1] = previous_decode[w] & half_write[1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (valid | set) & ~clear;
      end
    end

    // corrected link error, read when the record retires
    always_ff @(posedge clk) begin
      for (int r = 0; r < 2*WORDS; r++) begin
        if (set[r]) begin
          record_corrected[s][r] <= half_corrected[r % 2];
        end
      end
    end

    // latency watchdog, one record a cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scan <= '0;
      end else begin
        scan <= scan + 1'b1;
      end
    end

    dmc_track_ram u_track_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .mbist        (mbist),
      .mbist_fail   (mbist_fail[s]),
      .write_enable (write_enable),
      .write_address(previous_word),
      .write_mask   (write_mask),
      .write_data   (write_data),
      .read_enable  (1'b1),
      .read_address (scan[LOCAL_WIDTH-1:1]),
      .read_data    (read_data)
    );

    // A record written on the edge that reads it returns the old data, so it is skipped.
    assign check_pending = valid[scan] & ~(write_enable & (previous_word == scan[LOCAL_WIDTH-1:1]));
    assign checked = read_half ? read_data[63:32] : read_data[31:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check_read <= 1'b0;
        read_half <= 1'b0;
        compare_valid <= 1'b0;
        age_valid <= 1'b0;
        overdue[s] <= 1'b0;
      end else begin
        check_read <= check_pending;
        read_half <= scan[0];
        compare_valid <= check_read;
        age_valid <= compare_valid;
        overdue[s] <= age_valid & (age > latency_bound[age_client]);
      end
    end

    always_ff @(posedge clk) begin
      compare_client <= checked.client;
      compare_cycle <= checked.accept_cycle;
      age_client <= compare_client;
      age <= now - compare_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_exceeded <= 1'b0;
      completion_overflow <= 1'b0;
    end else begin
      latency_exceeded <= |overdue;
      completion_overflow <= |overflow;
    end
  end

  // completion events and queues
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic corrected;
    queued_t arriving;

    queued_t [QUEUE_ENTRIES-1:0] queue;
    logic [POINTER_WIDTH:0] write_pointer;
    logic [POINTER_WIDTH:0] read_pointer;
    logic [POINTER_WIDTH:0] occupancy;
    logic full;
    logic push;

    assign corrected = record_corrected[event_data[c].record[LOCAL_WIDTH]][event_data[c].record[LOCAL_WIDTH-1:0]];

    always_comb begin
      arriving.client = event_data[c].client;
      arriving.completion = event_data[c].completion;
      if (corrected && event_data[c].completion.status == STATUS_DONE) begin
        arriving.completion.status = STATUS_DONE_CORRECTED_REQUEST;
      end
    end

    // A full completion queue drops the event rather than overwrite its head, and raises an
    // error alarm.
    assign occupancy = write_pointer - read_pointer;
    assign full = occupancy == (POINTER_WIDTH + 1)'(QUEUE_ENTRIES);
    assign push = event_valid[c] & ~full;
    assign overflow[c] = event_valid[c] & full;

    for (genvar j = 0; j < QUEUE_ENTRIES; j++) begin : g_entry
      logic entry_clock;
      queued_t stored;

      dmc_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (push & (write_pointer[POINTER_WIDTH-1:0] == j)),
        .test_enable(test_enable),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= arriving;
      end

      assign queue[j] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + (POINTER_WIDTH + 1)'(push);
        read_pointer <= read_pointer + (POINTER_WIDTH + 1)'(pop[c]);
      end
    end

    assign head_valid[c] = write_pointer != read_pointer;
    assign head[c] = queue[read_pointer[POINTER_WIDTH-1:0]];
  end

  // Each client port serves the queue heads in a turn that moves every cycle, and the head of
  // the channel whose turn it is always goes first, so every head leaves within four cycles. A
  // dropped request waiting in ingress takes the port when no head waits, or after one cycle of
  // waiting in a cycle whose turn channel holds no head of its client. Without that condition a
  // stream of drops takes every other cycle, in step with the turn, and starves two channels.
  for (genvar n = 0; n < NUM_CLIENTS; n++) begin : g_client
    logic [NUM_CHANNELS-1:0] waiting;
    logic [NUM_CHANNELS-1:0] rotated;
    logic [NUM_CHANNELS-1:0] rotated_pick;
    logic drop_turn;
    completion_t selected;

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_waiting
      assign waiting[c] = head_valid[c] & (head[c].client == n);
    end

    always_comb begin
      logic [1:0] channel;
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        channel = 2'(i) + turn;
        rotated[i] = waiting[channel];
      end
    end

    assign rotated_pick = rotated & (~rotated + 1'b1);
    assign drop_ready[n] = drop_valid[n] & (~(|waiting) | (drop_turn & ~waiting[turn]));

    always_comb begin
      logic [1:0] channel;
      pick[n] = '0;
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        channel = 2'(i) + turn;
        pick[n][channel] = rotated_pick[i] & ~drop_ready[n];
      end
    end

    always_comb begin
      selected = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        selected = selected | ({CPL_WIDTH{pick[n][c]}} & head[c].completion);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_turn <= 1'b0;
        cpl_valid[n] <= 1'b0;
      end else begin
        drop_turn <= drop_valid[n] & ~drop_ready[n];
        cpl_valid[n] <= drop_ready[n] | (|pick[n]);
      end
    end

    always_ff @(posedge clk) begin
      cpl_data[n] <= drop_ready[n] ? drop_completion[n] : selected;
    end
  end

  always_comb begin
    pop = '0;
    for (int n = 0; n < NUM_CLIENTS; n++) begin
      pop = pop | pick[n];
    end
  end

endmodule
