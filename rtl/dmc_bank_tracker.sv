module dmc_bank_tracker
  import dmc_pkg::*;
#(
  parameter int ROW_COPIES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic [5:0]                           t_rcd,
  input  logic [5:0]                           t_rp,
  input  logic [6:0]                           t_rc,
  input  logic [6:0]                           activate_to_precharge,
  input  logic [6:0]                           read_to_precharge,
  input  logic [6:0]                           write_to_precharge,
  input  logic [8:0]                           slack_hit_read,
  input  logic [8:0]                           slack_hit_write,
  input  logic [8:0]                           slack_recovery,
  input  logic [8:0]                           slack_activate_read,
  input  logic [8:0]                           slack_activate_write,
  input  logic [8:0]                           slack_miss_read,
  input  logic [8:0]                           slack_miss_write,
  input  logic                                 owner_direct,
  input  logic                                 command_select,
  input  logic                                 command_precharge,
  input  logic                                 command_activate,
  input  logic                                 command_column,
  input  logic                                 command_write,
  input  logic [ROW_WIDTH-1:0]                 command_row,
  input  logic                                 precharge_all,
  output logic [ROW_COPIES-1:0]                open_copy,
  output logic [ROW_COPIES-1:0][ROW_WIDTH-1:0] row_copy,
  output logic                                 near_fit_read,
  output logic                                 near_fit_write,
  output logic                                 miss_fit_read,
  output logic                                 miss_fit_write,
  output logic                                 precharge_ready,
  output logic                                 activate_ready,
  output logic                                 column_ready
);

  logic gated_clk;
  logic clock_enable;
  logic row_clk;
  logic bank_open;
  logic open_next;
  logic closing;
  logic opening;
  logic accessing;

  logic [7:0] activate_wait;
  logic [5:0] column_wait;
  logic [6:0] precharge_wait;
  logic [7:0] activate_decay;
  logic [5:0] column_decay;
  logic [6:0] precharge_decay;
  logic [7:0] activate_next;
  logic [5:0] column_next;
  logic [6:0] precharge_next;
  logic [7:0] activate_closed;
  logic [6:0] precharge_read;
  logic [6:0] precharge_write;
  logic hit_fit_read;
  logic hit_fit_write;

  logic [7:0] slack_floor;

  // The slack includes the three cycles that the decision takes anyway, so it must be at least
  // three for a fit, or two for the owner's head that stage two loads directly.
  assign slack_floor = owner_direct ? 8'd2 : 8'd3;

  function automatic logic inside_slack(input logic [7:0] value, input logic [8:0] slack, input logic [7:0] floor);
    return slack[8] && (slack[7:0] >= floor) && (value <= slack[7:0]);
  endfunction

  function automatic logic expiring(input logic [7:0] value);
    return value <= 8'd2;
  endfunction

  // idle bank clock gate
  assign clock_enable = ~rst_n
                      | command_select
                      | precharge_all
                      | (activate_wait != '0)
                      | (column_wait != '0)
                      | (precharge_wait != '0);

  dmc_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  dmc_clock_gate u_row_clock_gate (
    .clk        (clk),
    .enable     (opening),
    .test_enable(test_mode),
    .gated_clk  (row_clk)
  );

  // next state from the command
  assign closing = precharge_all | (command_select & command_precharge);
  assign opening = command_select & command_activate;
  assign accessing = command_select & command_column;

  assign activate_decay = (activate_wait == '0) ? '0 : activate_wait - 1'b1;
  assign column_decay = (column_wait == '0) ? '0 : column_wait - 1'b1;
  assign precharge_decay = (precharge_wait == '0) ? '0 : precharge_wait - 1'b1;

  // The counter values for each command are formed from the registers alone, so the command,
  // which arrives late from stage two, only selects among them.
  assign activate_closed = (activate_decay < {2'b00, t_rp}) ? {2'b00, t_rp} : activate_decay;
  assign precharge_read = (precharge_decay < read_to_precharge) ? read_to_precharge : precharge_decay;
  assign precharge_write = (precharge_decay < write_to_precharge) ? write_to_precharge : precharge_decay;

  always_comb begin
    open_next = bank_open;
    activate_next = activate_decay;
    column_next = column_decay;
    precharge_next = precharge_decay;

    if (closing) begin
      open_next = 1'b0;
      activate_next = activate_closed;
    end

    // t_rc runs from ACT-2, a cycle after the ACT-1 that loads it, so the counter is a bit wider
    // than t_rc
    if (opening) begin
      open_next = 1'b1;
      activate_next = {1'b0, t_rc} + 8'd1;
      column_next = t_rcd;
      precharge_next = activate_to_precharge;
    end

    if (accessing) begin
      precharge_next = command_write ? precharge_write : precharge_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      activate_wait <= '0;
      column_wait <= '0;
      precharge_wait <= '0;
    end else begin
      activate_wait <= activate_next;
      column_wait <= column_next;
      precharge_wait <= precharge_next;
    end
  end

  // Each client group reads its own copy of the open row. Synthesis must keep the copies
  // apart, since merging them puts all sixteen heads back on one register.
  for (genvar k = 0; k < ROW_COPIES; k++) begin : g_copy
    (* keep *) logic open_reg;
    (* keep *) logic [ROW_WIDTH-1:0] row_reg;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        open_reg <= 1'b0;
      end else begin
        open_reg <= open_next;
      end
    end

    always_ff @(posedge row_clk) begin
      row_reg <= command_row;
    end

    assign open_copy[k] = open_reg;
    assign row_copy[k] = row_reg;
  end

  assign bank_open = open_copy[0];

  // window fit per access class
  assign hit_fit_read = inside_slack({2'b00, column_wait}, slack_hit_read, slack_floor)
                      & inside_slack({1'b0, precharge_wait}, slack_recovery, slack_floor);
  assign hit_fit_write = inside_slack({2'b00, column_wait}, slack_hit_write, slack_floor)
                       & inside_slack({1'b0, precharge_wait}, slack_recovery, slack_floor);
  assign near_fit_read = bank_open ? hit_fit_read : inside_slack(activate_wait, slack_activate_read, slack_floor);
  assign near_fit_write = bank_open ? hit_fit_write : inside_slack(activate_wait, slack_activate_write, slack_floor);
  assign miss_fit_read = inside_slack({1'b0, precharge_wait}, slack_miss_read, slack_floor)
                       & inside_slack(activate_wait, slack_activate_read, slack_floor);
  assign miss_fit_write = inside_slack({1'b0, precharge_wait}, slack_miss_write, slack_floor)
                        & inside_slack(activate_wait, slack_activate_write, slack_floor);

  // readiness two edges ahead
  assign precharge_ready = expiring({1'b0, precharge_wait});
  assign activate_ready = expiring(activate_wait);
  assign column_ready = expiring({2'b00, column_wait});

endmodule
