module dmc_rank_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] t_ccd,
  input  logic [5:0] t_wtr,
  input  logic [5:0] t_rtw,
  input  logic [5:0] t_rrd,
  input  logic [5:0] t_faw,
  input  logic [8:0] t_rfc,
  input  logic [8:0] slack_hit_read,
  input  logic [8:0] slack_hit_write,
  input  logic [8:0] slack_activate_read,
  input  logic [8:0] slack_activate_write,
  input  logic [8:0] slack_miss_read,
  input  logic [8:0] slack_miss_write,
  input  logic       owner_direct,
  input  logic       activate_load,
  input  logic       column_load,
  input  logic       column_write,
  input  logic       refresh_load,
  output logic       column_ready_read,
  output logic       column_ready_write,
  output logic       activate_ready,
  output logic       refresh_ready,
  output logic       refresh_done,
  output logic       hit_fit_read,
  output logic       hit_fit_write,
  output logic       closed_fit_read,
  output logic       closed_fit_write,
  output logic       miss_fit_read,
  output logic       miss_fit_write
);

  localparam int FAW_ACTIVATES = 4;

  logic [5:0] read_wait;
  logic [5:0] write_wait;
  logic [6:0] activate_wait;
  logic [6:0] faw_wait [FAW_ACTIVATES];
  logic [1:0] faw_oldest;
  logic [8:0] refresh_wait;

  logic [5:0] read_decay;
  logic [5:0] write_decay;
  logic [5:0] read_after_read;
  logic [5:0] read_after_write;
  logic [5:0] write_after_read;
  logic [5:0] write_after_write;
  logic [5:0] same_gap;
  logic [5:0] read_to_write;
  logic [5:0] write_to_read;
  logic [6:0] activate_gap;
  logic [6:0] faw_window_wait;

  function automatic logic [5:0] at_least_two(input logic [5:0] value);
    return (value < 6'd2) ? 6'd2 : value;
  endfunction

  function automatic logic inside_slack(input logic [8:0] value, input logic [8:0] slack);
    return slack[8] && (value <= {1'b0, slack[7:0]});
  endfunction

  function automatic logic expiring(input logic [8:0] value);
    return value <= 9'd2;
  endfunction

  // The slack includes the three cycles that the decision takes anyway, so it must be at least
  // three for a fit, or two for the owner's head that stage two loads directly.
  function automatic logic reaches_floor(input logic [8:0] slack, input logic direct);
    return slack[8] && (slack[7:0] >= (direct ? 8'd2 : 8'd3));
  endfunction

  // A column command holds the command bus for two cycles, so every column gap is at least
  // two.
  assign same_gap = at_least_two(t_ccd);
  assign read_to_write = at_least_two(t_rtw);
  assign write_to_read = at_least_two(t_wtr);

  // t_rrd and t_faw run from ACT-2, a cycle after the ACT-1 that loads them
  assign activate_gap = 7'(t_rrd) + 7'd1;

  // Column turnaround. The waits after a read and after a write are both formed ahead, so the
  // late column command only selects one.
  assign read_decay = (read_wait == '0) ? '0 : read_wait - 1'b1;
  assign write_decay = (write_wait == '0) ? '0 : write_wait - 1'b1;
  assign read_after_read = (read_decay < same_gap) ? same_gap : read_decay;
  assign read_after_write = (read_decay < write_to_read) ? write_to_read : read_decay;
  assign write_after_read = (write_decay < read_to_write) ? read_to_write : write_decay;
  assign write_after_write = (write_decay < same_gap) ? same_gap : write_decay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
      write_wait <= '0;
    end else if (column_load) begin
      read_wait <= column_write ? read_after_write : read_after_read;
      write_wait <= column_write ? write_after_write : write_after_read;
    end else begin
      read_wait <= read_decay;
      write_wait <= write_decay;
    end
  end

  // activate spacing and the four-activate window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activate_wait <= '0;
    end else if (activate_load) begin
      activate_wait <= activate_gap;
    end else if (activate_wait != '0) begin
      activate_wait <= activate_wait - 1'b1;
    end
  end

  for (genvar k = 0; k < FAW_ACTIVATES; k++) begin : g_faw
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        faw_wait[k] <= '0;
      end else if (activate_load && faw_oldest == k) begin
        faw_wait[k] <= 7'(t_faw) + 7'd1;
      end else if (faw_wait[k] != '0) begin
        faw_wait[k] <= faw_wait[k] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faw_oldest <= '0;
    end else if (activate_load) begin
      faw_oldest <= faw_oldest + 1'b1;
    end
  end

  assign faw_window_wait = faw_wait[faw_oldest];

  // refresh cycle time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_wait <= '0;
    end else if (refresh_load) begin
      refresh_wait <= t_rfc;
    end else if (refresh_wait != '0) begin
      refresh_wait <= refresh_wait - 1'b1;
    end
  end

  // readiness two edges ahead
  assign column_ready_read = expiring({3'b000, read_wait});
  assign column_ready_write = expiring({3'b000, write_wait});
  assign refresh_ready = expiring(refresh_wait);
  assign refresh_done = refresh_wait == '0;
  assign activate_ready = expiring({2'b00, activate_wait}) & expiring({2'b00, faw_window_wait}) & refresh_ready;

  // window fit of rank gaps
  assign hit_fit_read = inside_slack({3'b000, read_wait}, slack_hit_read) & reaches_floor(slack_hit_read, owner_direct);
  assign hit_fit_write = inside_slack({3'b000, write_wait}, slack_hit_write) & reaches_floor(slack_hit_write, owner_direct);

  assign closed_fit_read = hit_fit_read
                         & inside_slack({2'b00, activate_wait}, slack_activate_read)
                         & inside_slack({2'b00, faw_window_wait}, slack_activate_read)
                         & inside_slack(refresh_wait, slack_activate_read)
                         & reaches_floor(slack_activate_read, owner_direct);
  assign closed_fit_write = hit_fit_write
                          & inside_slack({2'b00, activate_wait}, slack_activate_write)
                          & inside_slack({2'b00, faw_window_wait}, slack_activate_write)
                          & inside_slack(refresh_wait, slack_activate_write)
                          & reaches_floor(slack_activate_write, owner_direct);

  assign miss_fit_read = closed_fit_read & reaches_floor(slack_miss_read, owner_direct);
  assign miss_fit_write = closed_fit_write & reaches_floor(slack_miss_write, owner_direct);

endmodule
