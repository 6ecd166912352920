module dmc_reclaim_stage
  import dmc_pkg::*;
#(
  parameter int ROW_COPIES = 2,
  localparam int HEADS = NUM_CLIENTS * HEAD_ENTRIES,
  localparam int PAIRS = NUM_CLIENTS * (NUM_CLIENTS - 1) / 2,
  localparam int AGE_BITS = PAIRS * HEAD_ENTRIES * HEAD_ENTRIES
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic [HEADS-1:0]                                      head_valid,
  input  logic [HEADS*DESC_PAYLOAD_WIDTH-1:0]                   head_desc,
  input  logic [NUM_BANKS-1:0][ROW_COPIES-1:0]                  bank_open,
  input  logic [NUM_BANKS-1:0][ROW_COPIES-1:0][ROW_WIDTH-1:0]   bank_row,
  input  logic [NUM_BANKS-1:0]                                  near_fit_read,
  input  logic [NUM_BANKS-1:0]                                  near_fit_write,
  input  logic [NUM_BANKS-1:0]                                  miss_fit_read,
  input  logic [NUM_BANKS-1:0]                                  miss_fit_write,
  input  logic [NUM_BANKS-1:0]                                  precharge_ready,
  input  logic [NUM_BANKS-1:0]                                  activate_ready,
  input  logic [NUM_BANKS-1:0]                                  column_ready,
  input  logic                                                  rank_hit_fit_read,
  input  logic                                                  rank_hit_fit_write,
  input  logic                                                  rank_closed_fit_read,
  input  logic                                                  rank_closed_fit_write,
  input  logic                                                  rank_miss_fit_read,
  input  logic                                                  rank_miss_fit_write,
  input  logic                                                  rank_column_ready_read,
  input  logic                                                  rank_column_ready_write,
  input  logic                                                  rank_activate_ready,
  output logic [HEADS-1:0]                                      eligible,
  output logic [HEADS-1:0]                                      eligible_best_effort,
  output logic [HEADS-1:0]                                      step_ready,
  output logic [HEADS-1:0]                                      step_precharge,
  output logic [HEADS-1:0]                                      step_activate,
  output logic [AGE_BITS-1:0]                                   older
);

  localparam int CLIENTS_PER_COPY = NUM_CLIENTS / ROW_COPIES;

  descriptor_t desc [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_desc
    assign desc[h] = head_desc[h*DESC_PAYLOAD_WIDTH +: DESC_PAYLOAD_WIDTH];
  end

  // row state and timing per head
  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_client
    localparam int COPY = c / CLIENTS_PER_COPY;

    for (genvar e = 0; e < HEAD_ENTRIES; e++) begin : g_entry
      localparam int H = c * HEAD_ENTRIES + e;

      logic [BANK_WIDTH-1:0] bank;
      logic write;
      logic open;
      logic hit;
      logic miss;
      logic bank_fit;
      logic rank_fit;
      logic ready;
      logic in_order;

      assign bank = desc[H].request.bank;
      assign write = desc[H].request.write;
      assign open = bank_open[bank][COPY];
      assign hit = open & (bank_row[bank][COPY] == desc[H].request.row);
      assign miss = open & ~hit;

      always_comb begin
        if (miss) begin
          bank_fit = write ? miss_fit_write[bank] : miss_fit_read[bank];
        end else begin
          bank_fit = write ? near_fit_write[bank] : near_fit_read[bank];
        end

        if (hit) begin
          rank_fit = write ? rank_hit_fit_write : rank_hit_fit_read;
        end else if (miss) begin
          rank_fit = write ? rank_miss_fit_write : rank_miss_fit_read;
        end else begin
          rank_fit = write ? rank_closed_fit_write : rank_closed_fit_read;
        end

        if (hit) begin
          ready = column_ready[bank] & (write ? rank_column_ready_write : rank_column_ready_read);
        end else if (miss) begin
          ready = precharge_ready[bank];
        end else begin
          ready = activate_ready[bank] & rank_activate_ready;
        end
      end

      // A head passes an older head of its own client only to a different address.
      always_comb begin
        in_order = 1'b1;
        for (int f = 0; f < e; f++) begin
          if (head_valid[c*HEAD_ENTRIES+f]
              && desc[c*HEAD_ENTRIES+f].request.bank == desc[H].request.bank
              && desc[c*HEAD_ENTRIES+f].request.row == desc[H].request.row
              && desc[c*HEAD_ENTRIES+f].request.column == desc[H].request.column) begin
            in_order = 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          eligible[H] <= 1'b0;
          eligible_best_effort[H] <= 1'b0;
          step_ready[H] <= 1'b0;
          step_precharge[H] <= 1'b0;
          step_activate[H] <= 1'b0;
        end else begin
          eligible[H] <= head_valid[H] & bank_fit & rank_fit & in_order;
          eligible_best_effort[H] <= head_valid[H] & bank_fit & rank_fit & in_order & desc[H].request.best_effort;
          step_ready[H] <= ready;
          step_precharge[H] <= miss;
          step_activate[H] <= ~open;
        end
      end
    end
  end

  // A stamp above the counter was taken before the counter last wrapped, so it is the older
  // one, and stamps on the same side compare as numbers. The order is total, so some
  // best-effort head is always the oldest, and it is exact for heads younger than 1024 cycles.
  // The counter runs in step with the intake's, because both leave the same reset together.
  logic [STAMP_WIDTH-1:0] stamp_counter;
  logic [HEADS-1:0] before_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_counter <= '0;
    end else begin
      stamp_counter <= stamp_counter + 1'b1;
    end
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_wrap
    assign before_wrap[h] = desc[h].stamp > stamp_counter;
  end

  // stamp age order across clients
  for (genvar a = 0; a < NUM_CLIENTS; a++) begin : g_first
    for (genvar b = a + 1; b < NUM_CLIENTS; b++) begin : g_second
      localparam int PAIR = a * (2 * NUM_CLIENTS - a - 1) / 2 + (b - a - 1);

      for (genvar e = 0; e < HEAD_ENTRIES; e++) begin : g_first_entry
        for (genvar f = 0; f < HEAD_ENTRIES; f++) begin : g_second_entry
          localparam int BIT = (PAIR * HEAD_ENTRIES + e) * HEAD_ENTRIES + f;
          localparam int FIRST = a * HEAD_ENTRIES + e;
          localparam int SECOND = b * HEAD_ENTRIES + f;

          logic same_side;

          assign same_side = before_wrap[FIRST] == before_wrap[SECOND];

          always_ff @(posedge clk) begin
            older[BIT] <= same_side ? desc[FIRST].stamp < desc[SECOND].stamp : before_wrap[FIRST];
          end
        end
      end
    end
  end

endmodule
