module dmc_client_link
  import dmc_pkg::*;
  import dmc_tb_pkg::*;
#(
  parameter int CLIENT = 0
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        link_ready,
  input  logic [3:0]  credit,
  input  logic        req_error,
  output logic        req_valid,
  output logic [79:0] req_data
);

  localparam int LOOK_AHEAD = 16;

  // A request driven after edge k is sampled at edge k + 1, and req_error answers it after
  // edge k + 2, so it is seen at edge k + 3.
  localparam int ERROR_DELAY = 3;

  typedef struct {
    bit valid;
    bit uncorrectable;
    int channel;
    logic [7:0] tag;
  } driven_t;

  driven_t driven[ERROR_DELAY];

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    foreach (driven[i])
      driven[i] = '{default: 0};
  end

  always @(posedge clk) begin
    int chosen;
    bit [NUM_CHANNELS-1:0] blocked;
    driven_t answered;

    // credits
    if (!outputs_valid) begin
      for (int c = 0; c < NUM_CHANNELS; c++)
        link_credits[CLIENT][c] = 0;
    end else if (!link_ready) begin
      if (credit != 4'b0)
        fail($sformatf("client %0d: credit returned while link_ready is low", CLIENT));
      for (int c = 0; c < NUM_CHANNELS; c++)
        link_credits[CLIENT][c] = 0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (credit[c]) begin
          link_credits[CLIENT][c]++;
          if (log_credits)
            credit_log[CLIENT].push_back('{cycle, c});
          if (link_credits[CLIENT][c] > CREDITS_PER_CHANNEL)
            fail($sformatf("client %0d: more than %0d credits for channel %0d", CLIENT, CREDITS_PER_CHANNEL, c));
        end
      end
    end

    // uncorrectable requests, answered by req_error and dropped with their credit put back
    answered = driven[ERROR_DELAY-1];
    for (int i = ERROR_DELAY - 1; i > 0; i--)
      driven[i] = driven[i-1];
    driven[0] = '{default: 0};
    if (outputs_valid && (!link_ready || core_in_reset)) begin
      if (req_error === 1'b1 && !reset_settling(cycle))
        fail($sformatf("client %0d: req_error high while link_ready is low", CLIENT));
      foreach (driven[i])
        driven[i] = '{default: 0};
    end else if (outputs_valid) begin
      if (req_error !== 1'b0 && !(answered.valid && answered.uncorrectable))
        fail($sformatf("client %0d: req_error %b at cycle %0d, but the request sampled two edges before was %s", CLIENT,
                       req_error, cycle, answered.valid ? "correctable" : "absent"));
      if (req_error !== 1'b1 && answered.valid && answered.uncorrectable)
        fail($sformatf("client %0d: no req_error at cycle %0d for the uncorrectable request tag 0x%02h on channel %0d sampled two edges before",
                       CLIENT, cycle, answered.tag, answered.channel));
      if (req_error === 1'b1 && answered.valid && answered.uncorrectable) begin
        link_credits[CLIENT][answered.channel]++;
        dropped_count[CLIENT]++;
        if (link_credits[CLIENT][answered.channel] > CREDITS_PER_CHANNEL)
          fail($sformatf("client %0d: more than %0d credits for channel %0d after req_error", CLIENT,
                         CREDITS_PER_CHANNEL, answered.channel));
      end
    end

    // oldest request with a credit, keeping each channel's order
    chosen = -1;
    blocked = '0;
    if (outputs_valid && link_ready) begin
      for (int i = 0; i < send_queue[CLIENT].size() && i < LOOK_AHEAD && chosen < 0; i++) begin
        int channel;
        channel = item_channel(send_queue[CLIENT][i]);
        if (!blocked[channel] && send_queue[CLIENT][i].not_before <= cycle
            && link_credits[CLIENT][channel] > 0)
          chosen = i;
        blocked[channel] = 1'b1;
      end
    end

    if (chosen >= 0) begin
      req_valid <= 1'b1;
      req_data <= send_queue[CLIENT][chosen].word;
      link_credits[CLIENT][item_channel(send_queue[CLIENT][chosen])]--;
      driven[0].valid = 1'b1;
      driven[0].uncorrectable = word_uncorrectable(send_queue[CLIENT][chosen].word);
      driven[0].channel = item_channel(send_queue[CLIENT][chosen]);
      driven[0].tag = send_queue[CLIENT][chosen].word[49:42];
      send_queue[CLIENT].delete(chosen);
      sent_count[CLIENT]++;
      last_sent[CLIENT] = cycle + 2;
    end else begin
      req_valid <= 1'b0;
      req_data <= {$urandom(), $urandom(), $urandom()};
    end
  end

endmodule
