module dmc_backfill_select
  import dmc_pkg::*;
#(
  localparam int HEADS = NUM_CLIENTS * HEAD_ENTRIES,
  localparam int PAIRS = NUM_CLIENTS * (NUM_CLIENTS - 1) / 2,
  localparam int AGE_BITS = PAIRS * HEAD_ENTRIES * HEAD_ENTRIES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [HEADS-1:0]                    eligible,
  input  logic [HEADS-1:0]                    eligible_best_effort,
  input  logic [HEADS-1:0]                    step_ready,
  input  logic [HEADS-1:0]                    step_precharge,
  input  logic [HEADS-1:0]                    step_activate,
  input  logic [AGE_BITS-1:0]                 older,
  input  logic [HEADS*DESC_PAYLOAD_WIDTH-1:0] head_desc,
  input  logic [HEADS-1:0]                    head_corrected,
  input  logic                                window_active,
  input  logic                                window_start,
  input  logic [NUM_CLIENTS-1:0]              owner_select,
  input  logic                                intake_over,
  input  logic                                intake_early,
  input  logic                                refresh_owns,
  input  logic                                refresh_request,
  input  logic                                quiet,
  input  logic                                loaded_first,
  input  logic                                loaded_all,
  input  logic [BANK_WIDTH-1:0]               loaded_bank,
  input  logic                                second_pending,
  input  logic                                issue_valid,
  input  logic [2:0]                          issue_client,
  output logic                                command_valid,
  output logic                                command_precharge,
  output logic                                command_activate,
  output logic                                command_column,
  output logic                                command_write,
  output logic [BANK_WIDTH-1:0]               command_bank,
  output logic [NUM_BANKS-1:0]                command_bank_select,
  output logic [ROW_WIDTH-1:0]                command_row,
  output logic [COL_WIDTH-1:0]                command_column_address,
  output logic [2:0]                          command_client,
  output logic [1:0]                          command_entry,
  output logic [RECORD_WIDTH-1:0]             command_record,
  output logic [TAG_WIDTH-1:0]                command_tag,
  output logic                                command_corrected,
  output logic                                command_row_hit,
  output logic                                command_backfill,
  output logic                                target_busy,
  output logic                                owner_direct
);

  descriptor_t desc [HEADS];

  logic target_valid;
  logic [HEADS-1:0] target_select;
  logic target_owner;
  logic [NUM_CLIENTS-1:0] target_client;
  logic owner_first;
  logic owner_done;
  logic [NUM_BANKS-1:0] row_unused;
  logic [NUM_CLIENTS-1:0] removed;

  logic new_ready;
  logic new_allowed;
  logic backfill_open;
  logic [HEADS-1:0] direct_ready;
  logic [HEADS-1:0] direct;
  logic [HEADS-1:0] candidate;
  logic [HEADS-1:0] pick;
  logic [NUM_CLIENTS-1:0] present;
  logic [HEADS-1:0] owner_candidate;
  logic [HEADS-1:0] owner_pick;
  logic [NUM_CLIENTS-1:0] owner_present_client;
  logic owner_present;
  logic [NUM_CLIENTS-1:0] win;
  logic [HEADS-1:0] choice;
  logic [HEADS-1:0] chosen;
  logic [HEADS-1:0] go;
  logic [HEADS-1:0] head_write;
  logic [HEADS-1:0] target_go;
  logic [HEADS-1:0] direct_go;
  logic [NUM_BANKS-1:0] target_bank_select;
  logic [NUM_BANKS-1:0] direct_bank_select;
  logic chosen_owner;
  logic selected_precharge;
  logic selected_activate;

  function automatic int age_bit(input int a, input int b, input int e, input int f);
    return ((a * (2 * NUM_CLIENTS - a - 1) / 2 + (b - a - 1)) * HEAD_ENTRIES + e) * HEAD_ENTRIES + f;
  endfunction

  for (genvar h = 0; h < HEADS; h++) begin : g_desc
    assign desc[h] = head_desc[h*DESC_PAYLOAD_WIDTH +: DESC_PAYLOAD_WIDTH];
  end

  // Stage-one results of a client lag its heads by one cycle after a removal, so the
  // client sits out that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removed <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        removed[c] <= issue_valid & (issue_client == 3'(c));
      end
    end
  end

  // A new access is chosen only when no command is unseen by stage one, so its fit is exact.
  assign new_ready = window_active & ~refresh_owns & ~refresh_request & ~loaded_first & ~quiet;
  assign new_allowed = (~target_valid | owner_first) & new_ready;
  assign backfill_open = ~window_start & (owner_done | intake_over);

  // Stage two can load only the owner's direct head in the next cycle, a cycle sooner than a
  // head chosen ahead, so the trackers allow that head one cycle more. In a cycle that loads
  // the owner's column the flag is stale, but the next cycle then loads nothing.
  assign owner_direct = intake_early & (window_start | ~owner_done);

  // direct path for the owner
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int e = 0; e < HEAD_ENTRIES; e++) begin
        direct_ready[c*HEAD_ENTRIES+e] = new_ready & ~backfill_open & ~removed[c] & owner_select[c] & (e == 0)
                                       & eligible[c*HEAD_ENTRIES+e];
      end
    end
  end

  assign direct = direct_ready & {HEADS{~target_valid}};

  // Backfill and later owner accesses are chosen one cycle ahead of their first command,
  // which keeps the age comparison off the path into the trackers. The slacks carry the
  // extra cycle. The owner's heads and the best-effort heads are picked apart, so the age
  // comparison sees registers only, and new_allowed and backfill_open, which come late from
  // the window, refresh and DFI state, only gate the result. An owner without a fitting head
  // has no fitting best-effort head either, so it never takes part in the comparison.
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int e = 0; e < HEAD_ENTRIES; e++) begin
        candidate[c*HEAD_ENTRIES+e] = ~removed[c] & eligible_best_effort[c*HEAD_ENTRIES+e];
        owner_candidate[c*HEAD_ENTRIES+e] = ~removed[c] & owner_select[c] & eligible[c*HEAD_ENTRIES+e];
      end
    end
  end

  // oldest candidate of each client
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      present[c] = 1'b0;
      owner_present_client[c] = 1'b0;
      for (int e = 0; e < HEAD_ENTRIES; e++) begin
        pick[c*HEAD_ENTRIES+e] = candidate[c*HEAD_ENTRIES+e] & ~present[c];
        present[c] = present[c] | candidate[c*HEAD_ENTRIES+e];
        owner_pick[c*HEAD_ENTRIES+e] = owner_candidate[c*HEAD_ENTRIES+e] & ~owner_present_client[c];
        owner_present_client[c] = owner_present_client[c] | owner_candidate[c*HEAD_ENTRIES+e];
      end
    end
  end

  // owner first, then the oldest pick
  assign owner_present = |owner_present_client;

  // A target of another client gives way whenever the owner has a fitting head. It is dropped
  // even when no owner head can be chosen in that cycle, because a held target issues without
  // a new fit test.
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      target_client[c] = |target_select[c*HEAD_ENTRIES +: HEAD_ENTRIES];
    end
  end

  assign owner_first = target_valid & ~|(target_client & owner_select) & owner_present;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      logic oldest;
      oldest = 1'b1;
      for (int d = 0; d < NUM_CLIENTS; d++) begin
        if (d != c) begin
          logic ahead;
          ahead = 1'b0;
          for (int e = 0; e < HEAD_ENTRIES; e++) begin
            for (int f = 0; f < HEAD_ENTRIES; f++) begin
              if (c < d) begin
                ahead = ahead | (pick[c*HEAD_ENTRIES+e] & pick[d*HEAD_ENTRIES+f] & older[age_bit(c, d, e, f)]);
              end else begin
                ahead = ahead | (pick[c*HEAD_ENTRIES+e] & pick[d*HEAD_ENTRIES+f] & ~older[age_bit(d, c, f, e)]);
              end
            end
          end
          oldest = oldest & (~present[d] | ahead);
        end
      end
      win[c] = present[c] & oldest;
    end
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_chosen
    logic blocked;

    assign choice[h] = new_allowed & backfill_open & (owner_present ? owner_pick[h] : win[h / HEAD_ENTRIES] & pick[h]);
    assign chosen[h] = target_valid ? target_select[h] : direct[h];
    assign blocked = second_pending
                   | quiet
                   | (loaded_first & (loaded_all | (loaded_bank == desc[h].request.bank)));
    assign go[h] = step_ready[h] & ~blocked;
    assign head_write[h] = desc[h].request.write;
    assign target_go[h] = target_select[h] & go[h] & ~owner_first;
    assign direct_go[h] = direct_ready[h] & go[h];
  end

  assign chosen_owner = ~target_valid | target_owner;

  // The held target and the owner's direct head are resolved apart and target_valid picks
  // between them last, so that it does not gate every head ahead of the trackers. A bank's load
  // enable is formed from the one-hot choice and the heads' own bank fields, which is shorter
  // than decoding the multiplexed bank.
  always_comb begin
    target_bank_select = '0;
    direct_bank_select = '0;
    for (int h = 0; h < HEADS; h++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        target_bank_select[b] = target_bank_select[b] | (target_go[h] & (desc[h].request.bank == BANK_WIDTH'(b)));
        direct_bank_select[b] = direct_bank_select[b] | (direct_go[h] & (desc[h].request.bank == BANK_WIDTH'(b)));
      end
    end
  end

  assign command_bank_select = target_valid ? target_bank_select : direct_bank_select;
  assign command_valid = target_valid ? |target_go : |direct_go;
  assign selected_precharge = target_valid ? |(target_select & step_precharge) : |(direct_ready & step_precharge);
  assign selected_activate = target_valid ? |(target_select & step_activate) : |(direct_ready & step_activate);
  assign command_write = target_valid ? |(target_select & head_write) : |(direct_ready & head_write);

  // command fields of the chosen head
  always_comb begin
    command_bank = '0;
    command_row = '0;
    command_column_address = '0;
    command_client = '0;
    command_entry = '0;
    command_record = '0;
    command_tag = '0;
    command_corrected = 1'b0;
    for (int h = 0; h < HEADS; h++) begin
      command_bank = command_bank | ({BANK_WIDTH{chosen[h]}} & desc[h].request.bank);
      command_row = command_row | ({ROW_WIDTH{chosen[h]}} & desc[h].request.row);
      command_column_address = command_column_address | ({COL_WIDTH{chosen[h]}} & desc[h].request.column);
      command_client = command_client | ({3{chosen[h]}} & 3'(h / HEAD_ENTRIES));
      command_entry = command_entry | ({2{chosen[h]}} & 2'(h % HEAD_ENTRIES));
      command_record = command_record | ({RECORD_WIDTH{chosen[h]}} & desc[h].request.record);
      command_tag = command_tag | ({TAG_WIDTH{chosen[h]}} & desc[h].request.tag);
      command_corrected = command_corrected | (chosen[h] & head_corrected[h]);
    end
  end

  assign command_precharge = command_valid & selected_precharge;
  assign command_activate = command_valid & selected_activate;
  assign command_column = command_valid & ~selected_precharge & ~selected_activate;

  // A column command is a row miss when it is the first to its row since the ACT. This is kept
  // per bank, because the access that issued the ACT may have given way to the owner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_unused <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (command_bank_select[b] && command_activate) begin
          row_unused[b] <= 1'b1;
        end else if (command_bank_select[b] && command_column) begin
          row_unused[b] <= 1'b0;
        end
      end
    end
  end

  assign command_row_hit = ~row_unused[command_bank];
  assign command_backfill = ~chosen_owner;

  // target held until its column or until the owner comes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_select <= '0;
      target_owner <= 1'b0;
      owner_done <= 1'b0;
    end else begin
      if (command_column) begin
        target_valid <= 1'b0;
        target_select <= '0;
      end else if (owner_first) begin
        target_valid <= choice != '0;
        target_select <= choice;
        target_owner <= 1'b1;
      end else if (target_valid || direct != '0) begin
        target_valid <= 1'b1;
        target_select <= chosen;
        target_owner <= chosen_owner & ~window_start;
      end else if (choice != '0) begin
        target_valid <= 1'b1;
        target_select <= choice;
        target_owner <= owner_present;
      end
      if (window_start) begin
        owner_done <= 1'b0;
      end else if (command_column && chosen_owner) begin
        owner_done <= 1'b1;
      end
    end
  end

  assign target_busy = target_valid;

endmodule
