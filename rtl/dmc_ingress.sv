module dmc_ingress
  import dmc_pkg::*;
#(
  localparam int FIELD_WIDTH = CHANNEL_REQUEST_WIDTH - RECORD_WIDTH
) (
  input  logic                                                       clk,
  input  logic                                                       rst_n,
  input  logic                                                       test_enable,

  input  logic [NUM_CHANNELS-1:0]                                    channel_ready,
  output logic                                                       link_ready,

  input  logic [NUM_CLIENTS-1:0]                                     req_valid,
  input  logic [NUM_CLIENTS-1:0][REQ_WIDTH-1:0]                      req_data,
  output logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0]                   req_credit,
  output logic [NUM_CLIENTS-1:0]                                     req_error,

  output logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0]                   candidate_valid,
  output logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0]                   candidate_corrected,
  output logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0][2:0]              candidate_source,
  output logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0][INGRESS_PER_CHANNEL-1:0][FIELD_WIDTH-1:0] entry_fields,
  output logic [NUM_CLIENTS-1:0][FIELD_WIDTH-1:0]                    bypass_fields,
  output logic [NUM_CLIENTS-1:0]                                     bypass_clean,
  input  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0]                   grant,

  output logic [NUM_CLIENTS-1:0]                                     drop_valid,
  output completion_t [NUM_CLIENTS-1:0]                              drop_completion,
  input  logic [NUM_CLIENTS-1:0]                                     drop_ready,

  output logic                                                       request_uncorrectable,
  output logic                                                       address_error,
  output logic                                                       request_corrected
);

  localparam int SOURCE_ENTRY0 = 0;
  localparam int SOURCE_ENTRY1 = 1;
  localparam int SOURCE_BYPASS = 2;
  localparam int REFILL_CYCLES = INGRESS_PER_CHANNEL * NUM_CHANNELS;

  // The entry order below is written for two entries per channel.
  if (INGRESS_PER_CHANNEL != 2) begin : g_entry_count
    $error("dmc_ingress keeps the order of exactly two entries per channel");
  end

  logic ready;
  logic [3:0] refill_count;
  logic [NUM_CHANNELS-1:0] refill;

  logic [NUM_CLIENTS-1:0] in_valid;
  logic [NUM_CLIENTS-1:0][REQ_WIDTH-1:0] in_data;
  logic [NUM_CLIENTS-1:0][REQ_PAYLOAD_WIDTH-1:0] payload;
  request_t [NUM_CLIENTS-1:0] raw;
  request_t [NUM_CLIENTS-1:0] fixed;
  logic [NUM_CLIENTS-1:0] corrected;
  logic [NUM_CLIENTS-1:0] uncorrectable;
  logic [NUM_CLIENTS-1:0][REQ_WIDTH-REQ_PAYLOAD_WIDTH-1:0] expected_check;
  logic [NUM_CLIENTS-1:0] out_of_range;
  logic [NUM_CLIENTS-1:0] link_uncorrectable_event;
  logic [NUM_CLIENTS-1:0] link_address_event;
  logic [NUM_CLIENTS-1:0] link_corrected_event;
  logic [NUM_CLIENTS-1:0][FIELD_WIDTH-1:0] fields;

  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0][1:0] release_count;
  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0] bypass_grant;
  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0][INGRESS_PER_CHANNEL-1:0] dropped;
  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0][INGRESS_PER_CHANNEL-1:0] drop_pick;
  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0][INGRESS_PER_CHANNEL-1:0][FIELD_WIDTH-1:0] link_fields;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [FIELD_WIDTH-1:0] request_fields(request_t request);
  // verilator lint_on UNUSEDSIGNAL
    return {request.tag,
            request.best_effort,
            request.write,
            request.address[ADDR_RANGE_LSB-1:ADDR_ROW_LSB],
            request.address[ADDR_ROW_LSB-1:ADDR_BANK_LSB],
            request.address[ADDR_CHANNEL_LSB-1:ADDR_COL_LSB]};
  endfunction

  // link ready and the credit refill after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready | (&channel_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_count <= '0;
    end else if (ready && refill_count != 4'(REFILL_CYCLES)) begin
      refill_count <= refill_count + 4'd1;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_refill
    assign refill[c] = ready & (refill_count != 4'(REFILL_CYCLES)) & (refill_count[1:0] == c);
  end

  assign link_ready = ready;

  for (genvar n = 0; n < NUM_CLIENTS; n++) begin : g_link

    // input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[n] <= 1'b0;
      end else begin
        in_valid[n] <= req_valid[n] & ready;
      end
    end

    always_ff @(posedge clk) begin
      in_data[n] <= req_data[n];
    end

    // error correction and checks
    dmc_secded_decode #(
      .DATA_WIDTH(REQ_PAYLOAD_WIDTH)
    ) u_decode (
      .data          (in_data[n][REQ_PAYLOAD_WIDTH-1:0]),
      .check         (in_data[n][REQ_WIDTH-1:REQ_PAYLOAD_WIDTH]),
      .corrected_data(payload[n]),
      .corrected     (corrected[n]),
      .uncorrectable (uncorrectable[n])
    );

    assign raw[n] = in_data[n];
    assign fixed[n] = {in_data[n][REQ_WIDTH-1:REQ_PAYLOAD_WIDTH], payload[n]};
    assign out_of_range[n] = (fixed[n].address[ADDR_WIDTH-1:ADDR_RANGE_LSB] != '0) | (fixed[n].reserved != '0);
    assign fields[n] = request_fields(fixed[n]);

    // The bypass offers the request straight from the input register, decoded from the raw
    // bits, so that arbitration does not wait for correction. A granted bypass is used only
    // when the codeword had no error at all, which is known from the check bits alone.
    dmc_secded_encode #(
      .DATA_WIDTH(REQ_PAYLOAD_WIDTH)
    ) u_check (
      .data (in_data[n][REQ_PAYLOAD_WIDTH-1:0]),
      .check(expected_check[n])
    );

    assign bypass_fields[n] = request_fields(raw[n]);
    assign bypass_clean[n] = (expected_check[n] == raw[n].check)
                           & (raw[n].address[ADDR_WIDTH-1:ADDR_RANGE_LSB] == '0)
                           & (raw[n].reserved == '0);

    // alarm events and request error
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_uncorrectable_event[n] <= 1'b0;
        link_address_event[n] <= 1'b0;
        link_corrected_event[n] <= 1'b0;
      end else begin
        link_uncorrectable_event[n] <= in_valid[n] & uncorrectable[n];
        link_address_event[n] <= in_valid[n] & ~uncorrectable[n] & out_of_range[n];
        link_corrected_event[n] <= in_valid[n] & corrected[n];
      end
    end

    assign req_error[n] = link_uncorrectable_event[n];

    // A request dropped for its address waits in an entry of its channel until its completion
    // is taken, and only then returns its credit, so that a link sending bad requests holds no
    // more than its own entries.
    always_comb begin
      logic found;
      found = 1'b0;
      drop_pick[n] = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int e = 0; e < INGRESS_PER_CHANNEL; e++) begin
          drop_pick[n][c][e] = dropped[n][c][e] & ~found;
          found = found | dropped[n][c][e];
        end
      end
    end

    always_comb begin
      drop_completion[n] = '0;
      drop_completion[n].status = STATUS_DROPPED_ADDRESS;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int e = 0; e < INGRESS_PER_CHANNEL; e++) begin
          if (drop_pick[n][c][e]) begin
            drop_completion[n].write = link_fields[n][c][e][FIELD_WIDTH-TAG_WIDTH-2];
            drop_completion[n].channel = 2'(c);
            drop_completion[n].tag = link_fields[n][c][e][FIELD_WIDTH-1 -: TAG_WIDTH];
          end
        end
      end
    end

    assign drop_valid[n] = |dropped[n];

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
      logic [INGRESS_PER_CHANNEL-1:0] entry_valid;
      logic [INGRESS_PER_CHANNEL-1:0] entry_load;
      logic [INGRESS_PER_CHANNEL-1:0] entry_corrected;
      logic [INGRESS_PER_CHANNEL-1:0] entry_dropped;
      logic [INGRESS_PER_CHANNEL-1:0] pending;
      logic [INGRESS_PER_CHANNEL-1:0] hidden;
      logic [INGRESS_PER_CHANNEL-1:0] release_entry;
      logic [INGRESS_PER_CHANNEL-1:0] write_entry;
      logic oldest;
      logic target;
      logic bypassed;
      logic bypassed_entry;
      logic select0;
      logic select1;
      logic select_bypass;
      logic write;
      logic [2:0] owed;
      logic [2:0] returned;
      logic send;
      logic spend;

      // candidate for this channel, oldest entry first
      assign hidden[0] = bypassed & ~bypassed_entry;
      assign hidden[1] = bypassed & bypassed_entry;
      assign pending = entry_valid & ~entry_dropped & ~hidden;
      assign select0 = pending[0] & (~pending[1] | ~oldest);
      assign select1 = pending[1] & (~pending[0] | oldest);
      assign select_bypass = ~(|pending) & in_valid[n]
                           & (raw[n].address[ADDR_BANK_LSB-1:ADDR_CHANNEL_LSB] == c);

      assign candidate_valid[c][n] = (|pending) | select_bypass;
      assign candidate_source[c][n][SOURCE_ENTRY0] = select0;
      assign candidate_source[c][n][SOURCE_ENTRY1] = select1;
      assign candidate_source[c][n][SOURCE_BYPASS] = select_bypass;
      assign candidate_corrected[c][n] = (select0 & entry_corrected[0]) | (select1 & entry_corrected[1]);
      assign bypass_grant[n][c] = grant[c][n] & select_bypass;
      assign dropped[n][c] = entry_valid & entry_dropped;

      // Every request is written to an entry, a bypassed one too, so that the write does not
      // wait for the arbitration. The bypassed entry is hidden and released on the next edge.
      // An uncorrectable request takes no entry and returns no credit, because its channel
      // bits cannot be trusted. The client takes back its own credit on req_error.
      assign target = entry_valid[0];
      assign write = in_valid[n] & ~uncorrectable[n]
                   & (fixed[n].address[ADDR_BANK_LSB-1:ADDR_CHANNEL_LSB] == c);
      assign release_entry[0] = (grant[c][n] & select0) | (drop_ready[n] & drop_pick[n][c][0]) | hidden[0];
      assign release_entry[1] = (grant[c][n] & select1) | (drop_ready[n] & drop_pick[n][c][1]) | hidden[1];
      assign write_entry[0] = write & ~target;
      assign write_entry[1] = write & target & ~entry_valid[1];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid <= '0;
          oldest <= 1'b0;
          bypassed <= 1'b0;
          bypassed_entry <= 1'b0;
        end else begin
          entry_valid <= (entry_valid & ~release_entry) | write_entry;
          if (write) begin
            oldest <= ~target;
          end
          bypassed <= bypass_grant[n][c] & bypass_clean[n];
          bypassed_entry <= target;
        end
      end

      // Every arriving request is loaded into the free entry of each channel, so that the
      // load enable is known early; only the matching channel marks its entry valid.
      assign entry_load[0] = in_valid[n] & ~entry_valid[0];
      assign entry_load[1] = in_valid[n] & ~entry_valid[1] & entry_valid[0];

      for (genvar e = 0; e < INGRESS_PER_CHANNEL; e++) begin : g_entry
        logic entry_clock;
        logic [FIELD_WIDTH-1:0] stored_fields;
        logic stored_corrected;
        logic stored_dropped;

        dmc_clock_gate u_clock_gate (
          .clk        (clk),
          .enable     (entry_load[e]),
          .test_enable(test_enable),
          .gated_clk  (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          stored_fields <= fields[n];
          stored_corrected <= corrected[n];
          stored_dropped <= out_of_range[n];
        end

        assign entry_fields[c][n][e] = stored_fields;
        assign entry_corrected[e] = stored_corrected;
        assign entry_dropped[e] = stored_dropped;
        assign link_fields[n][c][e] = stored_fields;
      end

      // credit return
      // A bypassed request returns its credit on its grant, not on the release of its hidden
      // entry a cycle later, so that the channel returns at most one grant's credit per cycle.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          release_count[n][c] <= '0;
        end else begin
          release_count[n][c] <= {1'b0, release_entry[0] & ~hidden[0]} + {1'b0, release_entry[1] & ~hidden[1]}
                               + {1'b0, bypass_grant[n][c] & bypass_clean[n]};
        end
      end

      assign returned = owed + 3'(release_count[n][c]);
      assign send = refill[c] | (returned != '0);
      assign spend = send & ~refill[c];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          owed <= '0;
          req_credit[n][c] <= 1'b0;
        end else begin
          owed <= returned - 3'(spend);
          req_credit[n][c] <= send;
        end
      end
    end
  end

  assign request_uncorrectable = |link_uncorrectable_event;
  assign address_error = |link_address_event;
  assign request_corrected = |link_corrected_event;

endmodule
