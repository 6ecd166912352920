module dmc_steering
  import dmc_pkg::*;
#(
  localparam int FIELD_WIDTH = CHANNEL_REQUEST_WIDTH - RECORD_WIDTH
) (
  input  logic                                                       clk,
  input  logic                                                       rst_n,

  input  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0]                   candidate_valid,
  input  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0]                   candidate_corrected,
  input  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0][2:0]              candidate_source,
  input  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0][INGRESS_PER_CHANNEL-1:0][FIELD_WIDTH-1:0] entry_fields,
  input  logic [NUM_CLIENTS-1:0][FIELD_WIDTH-1:0]                    bypass_fields,
  input  logic [NUM_CLIENTS-1:0]                                     bypass_clean,
  output logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0]                   grant,

  input  logic [NUM_CHANNELS-1:0]                                    owner_valid,
  input  logic [NUM_CHANNELS-1:0][2:0]                               owner,

  input  logic [NUM_CHANNELS-1:0]                                    record_valid,
  input  logic [1:0][RECORD_WIDTH-2:0]                               offer_word,
  output logic [NUM_CHANNELS-1:0]                                    demand,

  input  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0]                   queue_return,
  input  logic [NUM_CHANNELS-1:0]                                    retire_valid,
  input  logic [NUM_CHANNELS-1:0][2:0]                               retire_client,

  output logic [NUM_CHANNELS-1:0]                                    request_valid,
  output logic [NUM_CHANNELS-1:0][2:0]                               request_client,
  output channel_request_t [NUM_CHANNELS-1:0]                        request,
  output logic [NUM_CHANNELS-1:0]                                    request_corrected
);

  localparam int SOURCE_ENTRY0 = 0;
  localparam int SOURCE_ENTRY1 = 1;
  localparam int SOURCE_BYPASS = 2;
  localparam int QUEUE_CREDITS = QUEUE_DEPTH + HEAD_ENTRIES;
  localparam int CREDIT_LEVELS = 2 * NUM_CHANNELS;

  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] sent;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] queue_ok;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] asking;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] tracker_ok;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] eligible;
  logic [NUM_CHANNELS-1:0] accepted;
  logic [NUM_CHANNELS-1:0] taking;
  logic [NUM_CHANNELS-1:0][1:0] rank;
  logic [NUM_CHANNELS-1:0][RECORD_WIDTH-1:0] record;
  logic [1:0] turn;
  logic [NUM_CHANNELS-1:0][NUM_CHANNELS-1:0] ahead;

  // queue space in the partitions, per client and channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_queue_credit
    for (genvar n = 0; n < NUM_CLIENTS; n++) begin : g_client
      logic [5:0] count;
      logic [5:0] count_next;
      logic at_least_one;
      logic at_least_two;

      assign count_next = count - 6'(sent[c][n]) + 6'(queue_return[c][n]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= 6'(QUEUE_CREDITS);
          at_least_one <= 1'b1;
          at_least_two <= 1'b1;
        end else begin
          count <= count_next;
          at_least_one <= count_next >= 6'd1;
          at_least_two <= count_next >= 6'd2;
        end
      end

      // The request in the steering register is not yet counted.
      assign queue_ok[c][n] = at_least_two | (at_least_one & ~sent[c][n]);
    end
  end

  // tracker records, per client
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_ahead
    for (genvar k = 0; k < NUM_CHANNELS; k++) begin : g_other
      assign ahead[c][k] = 2'(k - turn) < 2'(c - turn);
    end
  end

  for (genvar n = 0; n < NUM_CLIENTS; n++) begin : g_tracker_credit
    logic [5:0] count;
    logic [5:0] count_next;
    logic [2:0] sent_count;
    logic [2:0] retire_count;
    logic [CREDIT_LEVELS:1] at_least;
    logic [NUM_CHANNELS-1:0] available;

    always_comb begin
      sent_count = '0;
      retire_count = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        sent_count = sent_count + 3'(sent[c][n]);
        retire_count = retire_count + 3'(retire_valid[c] & (retire_client[c] == n));
      end
    end

    assign count_next = count - 6'(sent_count) + 6'(retire_count);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 6'(TRACK_PER_CLIENT);
        at_least <= '1;
      end else begin
        count <= count_next;
        for (int k = 1; k <= CREDIT_LEVELS; k++) begin
          at_least[k] <= count_next >= 6'(k);
        end
      end
    end

    // The count does not yet hold the requests in the steering register, so each threshold
    // is taken that many places up. Bit k is set while k + 1 records are left for new grants.
    always_comb begin
      for (int k = 0; k < NUM_CHANNELS; k++) begin
        available[k] = 1'b0;
        for (int s = 0; s <= NUM_CHANNELS; s++) begin
          available[k] = available[k] | ((sent_count == 3'(s)) & at_least[k + s + 1]);
        end
      end
    end

    // A channel may grant while the client has a record for it and for each request of the
    // client on a channel ahead in the turn, so that the four arbiters together never grant
    // more than the records left.
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
      always_comb begin
        logic [1:0] earlier;
        earlier = '0;
        for (int k = 0; k < NUM_CHANNELS; k++) begin
          earlier = earlier + 2'(asking[k][n] & ahead[c][k]);
        end
        tracker_ok[c][n] = available[earlier];
      end
    end
  end

  // Each channel that grants this cycle takes the record given by its rank among the granting
  // channels: ranks 0 and 1 fill the halves of the first offered word, 2 and 3 those of the
  // second. The rank uses the eligible requests, which every arbiter grants one of, so it does
  // not wait for the arbiters. A granted bypass that needed correction leaves its half unused.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_taking
    assign taking[c] = |eligible[c];
  end

  always_comb begin
    logic [1:0] count;
    count = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      rank[c] = count;
      count = count + 2'(taking[c]);
      record[c] = {offer_word[rank[c][1]], rank[c][0]};
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic [FIELD_WIDTH-1:0] fields;
    logic [2:0] client;

    assign demand[c] = |candidate_valid[c];

    // arbitration
    for (genvar n = 0; n < NUM_CLIENTS; n++) begin : g_eligible
      assign asking[c][n] = candidate_valid[c][n] & queue_ok[c][n];
      assign eligible[c][n] = asking[c][n] & tracker_ok[c][n] & record_valid[c];
    end

    dmc_owner_arbiter u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (eligible[c]),
      .owner_valid(owner_valid[c]),
      .owner      (owner[c]),
      .grant      (grant[c])
    );

    // A granted bypass whose codeword has an error is not sent, and waits in its entry to be
    // served corrected.
    always_comb begin
      accepted[c] = 1'b0;
      fields = '0;
      client = '0;
      for (int n = 0; n < NUM_CLIENTS; n++) begin
        accepted[c] = accepted[c]
                    | (grant[c][n] & ~candidate_source[c][n][SOURCE_BYPASS])
                    | (grant[c][n] & candidate_source[c][n][SOURCE_BYPASS] & bypass_clean[n]);
        fields = fields
               | ({FIELD_WIDTH{grant[c][n] & candidate_source[c][n][SOURCE_ENTRY0]}} & entry_fields[c][n][0])
               | ({FIELD_WIDTH{grant[c][n] & candidate_source[c][n][SOURCE_ENTRY1]}} & entry_fields[c][n][1])
               | ({FIELD_WIDTH{grant[c][n] & candidate_source[c][n][SOURCE_BYPASS]}} & bypass_fields[n]);
        client = client | ({3{grant[c][n]}} & 3'(n));
      end
    end

    // steering register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid[c] <= 1'b0;
        sent[c] <= '0;
      end else begin
        request_valid[c] <= accepted[c];
        sent[c] <= grant[c] & {NUM_CLIENTS{accepted[c]}};
      end
    end

    always_ff @(posedge clk) begin
      request_client[c] <= client;
      request[c] <= {record[c], fields};
      request_corrected[c] <= |(grant[c] & candidate_corrected[c]);
    end
  end

endmodule
