module dmc_slot_sequencer
  import dmc_pkg::*;
#(
  parameter int INTAKE_CYCLES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             window_length,
  input  logic [5:0]             t_rcd,
  input  logic [5:0]             t_rp,
  input  logic [5:0]             t_ras,
  input  logic [5:0]             t_wr,
  input  logic [5:0]             t_rtp,
  input  logic                   ready,
  input  logic                   slot_strobe,
  input  logic [2:0]             slot_owner,
  input  logic                   slot_refresh,
  input  logic [7:0]             slot_index,
  output logic                   window_active,
  output logic                   window_start,
  output logic [NUM_CLIENTS-1:0] owner_select,
  output logic                   refresh_window,
  output logic [7:0]             slot,
  output logic                   intake_over,
  output logic                   intake_early,
  output logic [10:0]            run_left,
  output logic [6:0]             activate_to_precharge,
  output logic [6:0]             read_to_precharge,
  output logic [6:0]             write_to_precharge,
  output logic [8:0]             slack_hit_read,
  output logic [8:0]             slack_hit_write,
  output logic [8:0]             slack_recovery,
  output logic [8:0]             slack_activate_read,
  output logic [8:0]             slack_activate_write,
  output logic [8:0]             slack_miss_read,
  output logic [8:0]             slack_miss_write
);

  localparam int INTAKE_WIDTH = $clog2(INTAKE_CYCLES + 1);
  localparam int DECISION_WAIT = 3;

  logic start;
  logic [7:0] cycles_left;
  logic [7:0] cycles_left_decay;
  logic [7:0] cycles_left_next;
  logic [2:0] owner;
  logic [INTAKE_WIDTH-1:0] intake_count;
  logic [3:0] run_slots;

  logic [8:0] recovery_cost;
  logic [8:0] hit_read_cost;
  logic [8:0] hit_write_cost;
  logic [8:0] activate_read_cost;
  logic [8:0] activate_write_cost;
  logic [8:0] miss_read_cost;
  logic [8:0] miss_write_cost;
  logic [5:0] precharge_to_activate;
  logic [5:0] activate_to_column;
  logic [6:0] read_access;
  logic [6:0] write_access;

  logic [8:0] window_hit_read;
  logic [8:0] window_hit_write;
  logic [8:0] window_recovery;
  logic [8:0] window_activate_read;
  logic [8:0] window_activate_write;
  logic [8:0] window_miss_read;
  logic [8:0] window_miss_write;

  // bit 8 set when the slack is not negative, saturating at 255
  function automatic logic [8:0] slack(input logic [7:0] left, input logic [8:0] cost);
    logic [9:0] difference;
    difference = {2'b00, left} - {cost[8], cost};
    return {~difference[9], difference[8] ? 8'hFF : difference[7:0]};
  endfunction

  // access costs, from the committed timing
  // Stage two holds back a command to the bank of the one in the command register, and ACT-2
  // takes the cycle after ACT-1, so inside one access ACT-1 follows PRE and the column command
  // follows ACT-2 by at least two cycles whatever t_rp and t_rcd are. Both floors are registered
  // to keep them off the path from the timing port into the costs.
  always_ff @(posedge clk) begin
    precharge_to_activate <= (t_rp < 6'd2) ? 6'd2 : t_rp;
    activate_to_column <= (t_rcd < 6'd2) ? 6'd2 : t_rcd;
  end

  assign read_access = 7'(activate_to_column) + 7'(t_rtp) + 7'd1;
  assign write_access = 7'(activate_to_column) + 7'(t_wr) + 7'd1;

  // Each cost holds one cycle more than the access takes, for the cycle in which a backfill
  // access is chosen ahead of its first command. It is kept DECISION_WAIT cycles short, as a
  // signed value, because a wait of up to three cycles passes inside the decision anyway: a
  // counter is read two edges ahead of the command register, and a backfill head is chosen a
  // cycle before that. The trackers therefore need a slack of at least DECISION_WAIT to fit.
  always_ff @(posedge clk) begin
    activate_to_precharge <= 7'(t_ras) + 7'd1;
    read_to_precharge <= 7'(t_rtp) + 7'd1;
    write_to_precharge <= 7'(t_wr) + 7'd1;
    recovery_cost <= 9'(t_rp) + 9'd1 - 9'(DECISION_WAIT);
    hit_read_cost <= 9'(t_rtp) + 9'(t_rp) + 9'd2 - 9'(DECISION_WAIT);
    hit_write_cost <= 9'(t_wr) + 9'(t_rp) + 9'd2 - 9'(DECISION_WAIT);
    activate_read_cost <= 9'(t_rp) + 9'd1 - 9'(DECISION_WAIT)
                        + 9'((read_access > 7'(t_ras) + 7'd1) ? read_access : 7'(t_ras) + 7'd1);
    activate_write_cost <= 9'(t_rp) + 9'd1 - 9'(DECISION_WAIT)
                         + 9'((write_access > 7'(t_ras) + 7'd1) ? write_access : 7'(t_ras) + 7'd1);
    miss_read_cost <= activate_read_cost + 9'(precharge_to_activate);
    miss_write_cost <= activate_write_cost + 9'(precharge_to_activate);
  end

  // window timing
  assign start = slot_strobe & ready;
  assign cycles_left_decay = (cycles_left == '0) ? '0 : cycles_left - 1'b1;
  assign cycles_left_next = start ? window_length : cycles_left_decay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_left <= '0;
      window_active <= 1'b0;
      window_start <= 1'b0;
      intake_count <= '0;
    end else begin
      cycles_left <= cycles_left_next;
      window_active <= cycles_left_next != '0;
      window_start <= start;
      if (start) begin
        intake_count <= '0;
      end else if (intake_count != INTAKE_WIDTH'(INTAKE_CYCLES)) begin
        intake_count <= intake_count + 1'b1;
      end
    end
  end

  assign intake_over = intake_count == INTAKE_WIDTH'(INTAKE_CYCLES);
  assign intake_early = intake_count < INTAKE_WIDTH'(INTAKE_CYCLES - 1);

  // Slack of a new window, from the configuration alone. It is held in registers so that
  // synthesis cannot share one subtractor between a new and a running window, which would put
  // the strobe port in front of it.
  always_ff @(posedge clk) begin
    window_hit_read <= slack(window_length, hit_read_cost);
    window_hit_write <= slack(window_length, hit_write_cost);
    window_recovery <= slack(window_length, recovery_cost);
    window_activate_read <= slack(window_length, activate_read_cost);
    window_activate_write <= slack(window_length, activate_write_cost);
    window_miss_read <= slack(window_length, miss_read_cost);
    window_miss_write <= slack(window_length, miss_write_cost);
  end

  // slack per access class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slack_hit_read <= '0;
      slack_hit_write <= '0;
      slack_recovery <= '0;
      slack_activate_read <= '0;
      slack_activate_write <= '0;
      slack_miss_read <= '0;
      slack_miss_write <= '0;
    end else if (start) begin
      slack_hit_read <= window_hit_read;
      slack_hit_write <= window_hit_write;
      slack_recovery <= window_recovery;
      slack_activate_read <= window_activate_read;
      slack_activate_write <= window_activate_write;
      slack_miss_read <= window_miss_read;
      slack_miss_write <= window_miss_write;
    end else begin
      slack_hit_read <= slack(cycles_left_decay, hit_read_cost);
      slack_hit_write <= slack(cycles_left_decay, hit_write_cost);
      slack_recovery <= slack(cycles_left_decay, recovery_cost);
      slack_activate_read <= slack(cycles_left_decay, activate_read_cost);
      slack_activate_write <= slack(cycles_left_decay, activate_write_cost);
      slack_miss_read <= slack(cycles_left_decay, miss_read_cost);
      slack_miss_write <= slack(cycles_left_decay, miss_write_cost);
    end
  end

  // window owner and slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
      owner_select <= '0;
      refresh_window <= 1'b0;
      slot <= '0;
    end else if (start) begin
      owner <= slot_owner;
      refresh_window <= slot_refresh;
      slot <= slot_index;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        owner_select[c] <= ~slot_refresh & (slot_owner == 3'(c));
      end
    end else if (cycles_left_next == '0) begin
      owner_select <= '0;
      refresh_window <= 1'b0;
    end
  end

  // In a refresh slot the owner field holds the number of refresh slots that follow in the
  // same run, which bounds the last REFab of the run.
  assign run_slots = {1'b0, owner} + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_left <= '0;
    end else if (window_start && refresh_window) begin
      run_left <= 11'(window_length) * 11'(run_slots) - 11'd1;
    end else if (!refresh_window) begin
      run_left <= '0;
    end else if (run_left != '0) begin
      run_left <= run_left - 1'b1;
    end
  end

endmodule
