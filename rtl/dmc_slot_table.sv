module dmc_slot_table
  import dmc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [MBIST_BUS_WIDTH-1:0]           mbist,
  output logic                                 mbist_fail,

  input  logic [TIMING_WIDTH-1:0]              staged_timing,
  input  logic                                 running,

  input  logic                                 table_write,
  input  logic                                 table_read,
  input  logic [7:0]                           table_address,
  input  logic [15:0]                          table_write_data,
  output logic [15:0]                          table_read_data,
  output logic                                 table_read_corrected,
  output logic                                 table_done,
  input  logic [1:0]                           slot_inject_kind,
  input  logic [1:0]                           inject_channel,

  input  logic                                 commit,
  output logic                                 commit_busy,
  output logic                                 commit_ok,
  output logic                                 commit_error,
  output logic                                 table_valid,

  input  logic                                 timer_read,
  input  logic [7:0]                           timer_address,
  input  logic                                 timer_ahead,
  output logic                                 timer_valid,
  output logic [NUM_CHANNELS-1:0][3:0]         timer_fields,

  output logic                                 slot_corrected,
  output logic                                 slot_uncorrectable
);

  localparam int STEP_WIDTH = 10;
  localparam int LAST_STEP = 2 * SLOT_ENTRIES;
  localparam int SLACK_WIDTH = 18;
  localparam int AVAIL_WIDTH = 12;
  localparam int MIN_COLUMN_GAP = 4;
  localparam int WINDOW_WIDTH = 10;

  typedef enum logic [1:0] {
    READER_TIMER,
    READER_CHECK,
    READER_APB
  } reader_t;

  typedef enum logic [2:0] {
    CHECK_IDLE,
    CHECK_READ,
    CHECK_WAIT,
    CHECK_APPLY,
    CHECK_SETTLE,
    CHECK_REPAY,
    CHECK_END
  } check_state_t;

  // verilator lint_off UNUSEDSIGNAL
  dram_timing_t staged;
  // verilator lint_on UNUSEDSIGNAL

  logic write_pending;
  logic read_pending;
  logic check_request;
  logic grant_timer;
  logic grant_check;
  logic grant_write;
  logic grant_read;
  logic ram_enable;
  logic [7:0] ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic [31:0] inject_mask;

  logic read_issued;
  reader_t read_reader;
  logic result_valid;
  logic ahead_issued;
  logic ahead_result;
  reader_t result_reader;
  logic [NUM_CHANNELS-1:0][3:0] decoded;
  logic [NUM_CHANNELS-1:0] decoded_corrected;
  logic [NUM_CHANNELS-1:0] decoded_uncorrectable;
  logic [NUM_CHANNELS-1:0][3:0] result_fields;
  logic [NUM_CHANNELS-1:0] result_corrected;
  logic [NUM_CHANNELS-1:0] result_uncorrectable;
  logic write_done;

  check_state_t state;
  logic [STEP_WIDTH-1:0] step;
  logic [NUM_CHANNELS-1:0] entry_refresh;
  logic entry_bad;
  logic table_bad;
  logic [NUM_CHANNELS-1:0] started;
  logic [NUM_CHANNELS-1:0] finished;
  logic [NUM_CHANNELS-1:0] failed;
  logic [NUM_CHANNELS-1:0] previous_refresh;
  logic [NUM_CHANNELS-1:0][STEP_WIDTH-1:0] first_start;
  logic signed [SLACK_WIDTH-1:0] slack [NUM_CHANNELS];
  logic signed [AVAIL_WIDTH-1:0] avail [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] owes;
  logic [NUM_CHANNELS-1:0] owing;
  logic [5:0] precharge_to_activate;
  logic [5:0] activate_to_column;
  logic [5:0] row_recovery;
  logic [5:0] recovery;
  logic [5:0] column_recovery;
  logic [6:0] open_span;
  logic [6:0] activate_gap;
  logic [WINDOW_WIDTH-1:0] intake_window;
  logic [WINDOW_WIDTH-1:0] activate_window;
  logic [WINDOW_WIDTH-1:0] minimum_window;
  logic timing_refused;
  logic signed [AVAIL_WIDTH-1:0] window_cycles;
  logic signed [AVAIL_WIDTH-1:0] refresh_cycles;
  logic signed [AVAIL_WIDTH-1:0] run_cycles;
  logic signed [SLACK_WIDTH-1:0] window_slack;
  logic signed [SLACK_WIDTH-1:0] refresh_slack;

  assign staged = staged_timing;

  // SRAM port, the slot timer first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= (write_pending | table_write) & ~grant_write;
      read_pending <= (read_pending | table_read) & ~grant_read;
    end
  end

  assign check_request = state == CHECK_READ;
  assign grant_timer = timer_read;
  assign grant_check = check_request & ~grant_timer;
  assign grant_write = write_pending & ~grant_timer & (state == CHECK_IDLE);
  assign grant_read = read_pending & ~grant_timer & ~check_request & ~grant_write;

  assign ram_enable = grant_timer | grant_check | grant_write | grant_read;

  always_comb begin
    if (grant_timer) begin
      ram_address = timer_address;
    end else if (grant_check) begin
      ram_address = step[7:0];
    end else begin
      ram_address = table_address;
    end
  end

  // A planted error flips bit 0 of the chosen channel's byte, and bit 1 too for a double.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_encode
    logic [3:0] check;

    dmc_secded_encode #(
      .DATA_WIDTH(4)
    ) u_encode (
      .data (table_write_data[4*c +: 4]),
      .check(check)
    );

    assign ram_write_data[8*c +: 8] = {check, table_write_data[4*c +: 4]};
    assign inject_mask[8*c +: 8] = (inject_channel == c)
                                 ? {6'b0, slot_inject_kind[1], |slot_inject_kind}
                                 : 8'b0;
  end

  dmc_slot_ram u_slot_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .mbist     (mbist),
    .mbist_fail(mbist_fail),
    .enable    (ram_enable),
    .write     (grant_write),
    .address   (ram_address),
    .write_data(ram_write_data ^ inject_mask),
    .read_data (ram_read_data)
  );

  // read result, decoded and registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_reader <= READER_TIMER;
      ahead_issued <= 1'b0;
      ahead_result <= 1'b0;
      result_valid <= 1'b0;
      result_reader <= READER_TIMER;
      write_done <= 1'b0;
    end else begin
      read_issued <= ram_enable & ~grant_write;
      ahead_issued <= grant_timer & timer_ahead;
      ahead_result <= ahead_issued;
      read_reader <= grant_timer ? READER_TIMER : (grant_check ? READER_CHECK : READER_APB);
      result_valid <= read_issued;
      result_reader <= read_reader;
      write_done <= grant_write;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_decode
    dmc_secded_decode #(
      .DATA_WIDTH(4)
    ) u_decode (
      .data          (ram_read_data[8*c +: 4]),
      .check         (ram_read_data[8*c+4 +: 4]),
      .corrected_data(decoded[c]),
      .corrected     (decoded_corrected[c]),
      .uncorrectable (decoded_uncorrectable[c])
    );
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      result_fields <= decoded;
      result_corrected <= decoded_corrected;
      result_uncorrectable <= decoded_uncorrectable;
    end
  end

  assign timer_valid = result_valid & (result_reader == READER_TIMER);
  assign timer_fields = result_fields;

  assign table_read_data = result_fields;
  assign table_read_corrected = |result_corrected;
  assign table_done = write_done | (result_valid & (result_reader == READER_APB));

  // The timer reads each entry in eight windows to count refresh runs, and only the read for
  // the coming window raises an alarm.
  assign slot_corrected = result_valid & ~ahead_result & (|result_corrected);
  assign slot_uncorrectable = result_valid & ~ahead_result & (|result_uncorrectable);

  // commit check
  // The completion queues in the top are sized for at most one completion per channel every
  // four cycles, so any column gap below four is refused. A DFI update runs inside the t_rfc of
  // a REFab, so a t_rfc below REFRESH_MIN_RFC is refused. The timing rules are registered, since
  // the staged timing does not change during the check (TIMING writes are refused while it is
  // busy). They stop the refresh repayment, so that the check of a refused timing reads the
  // table once without repaying and ends within its bound, and they are applied at the end.
  // Inside one access ACT-1 follows PRE and the column command follows ACT-2 by at least two
  // cycles, as the slot sequencer counts them.
  assign precharge_to_activate = (staged.t_rp < 6'd2) ? 6'd2 : staged.t_rp;
  assign activate_to_column = (staged.t_rcd < 6'd2) ? 6'd2 : staged.t_rcd;
  assign row_recovery = (staged.t_ras > activate_to_column) ? staged.t_ras - activate_to_column : '0;

  always_comb begin
    recovery = staged.t_wr;
    if (staged.t_rtp > recovery) begin
      recovery = staged.t_rtp;
    end
    if (row_recovery > recovery) begin
      recovery = row_recovery;
    end
  end

  // An activate late in one window can hold back the next owner's ACT-1 by t_rc, t_rrd or
  // t_faw. The latest ACT-2 that fits leaves open_span + t_rp cycles to the window end, and
  // open_span is never above activate_to_column + recovery, so activate_window does not wrap.
  assign column_recovery = (staged.t_rtp < staged.t_wr) ? staged.t_rtp : staged.t_wr;

  always_comb begin
    open_span = 7'(activate_to_column) + 7'(column_recovery);
    if (7'(staged.t_ras) > open_span) begin
      open_span = 7'(staged.t_ras);
    end
    activate_gap = staged.t_rc;
    if (7'(staged.t_rrd) > activate_gap) begin
      activate_gap = 7'(staged.t_rrd);
    end
    if (7'(staged.t_faw) > activate_gap) begin
      activate_gap = 7'(staged.t_faw);
    end
  end

  always_ff @(posedge clk) begin
    intake_window <= WINDOW_WIDTH'(9) + WINDOW_WIDTH'(precharge_to_activate)
                   + WINDOW_WIDTH'(activate_to_column) + WINDOW_WIDTH'(recovery) + WINDOW_WIDTH'(staged.t_rp);
    activate_window <= WINDOW_WIDTH'(1) + WINDOW_WIDTH'(activate_to_column) + WINDOW_WIDTH'(recovery)
                     + WINDOW_WIDTH'(activate_gap) - WINDOW_WIDTH'(open_span);
    minimum_window <= (activate_window > intake_window) ? activate_window : intake_window;
    timing_refused <= (WINDOW_WIDTH'(staged.window_length) < minimum_window)
                    | (staged.t_rfc < 9'(REFRESH_MIN_RFC))
                    | (staged.t_ccd < 6'(MIN_COLUMN_GAP))
                    | (staged.t_rtw < 6'(MIN_COLUMN_GAP))
                    | (staged.t_wtr < 6'(MIN_COLUMN_GAP));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CHECK_IDLE;
      step <= '0;
      commit_ok <= 1'b0;
      commit_error <= 1'b0;
      table_valid <= 1'b0;
      table_bad <= 1'b0;
    end else begin
      commit_ok <= 1'b0;
      commit_error <= 1'b0;
      if (grant_write) begin
        table_valid <= 1'b0;
      end
      case (state)
        CHECK_IDLE: begin
          if (commit) begin
            if (running) begin
              commit_error <= 1'b1;
            end else begin
              step <= '0;
              table_bad <= 1'b0;
              state <= CHECK_READ;
            end
          end
        end

        CHECK_READ: begin
          if (grant_check) begin
            state <= CHECK_WAIT;
          end
        end

        CHECK_WAIT: begin
          if (result_valid && result_reader == READER_CHECK) begin
            state <= CHECK_APPLY;
          end
        end

        CHECK_APPLY: begin
          table_bad <= table_bad | entry_bad;
          state <= CHECK_SETTLE;
        end

        CHECK_SETTLE: begin
          state <= CHECK_REPAY;
        end

        CHECK_REPAY: begin
          if (owing != '0) begin
            state <= CHECK_SETTLE;
          end else if (step == STEP_WIDTH'(LAST_STEP) || finished == '1) begin
            state <= CHECK_END;
          end else begin
            step <= step + 1'b1;
            state <= CHECK_READ;
          end
        end

        default: begin
          if (table_bad || timing_refused || failed != '0 || finished != '1) begin
            commit_error <= 1'b1;
          end else begin
            commit_ok <= 1'b1;
            table_valid <= 1'b1;
          end
          state <= CHECK_IDLE;
        end
      endcase
    end
  end

  // Busy is held through the result pulse, because STATUS takes the result a cycle later.
  assign commit_busy = (state != CHECK_IDLE) | commit_ok | commit_error;

  always_ff @(posedge clk) begin
    if (state == CHECK_WAIT) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        entry_refresh[c] <= result_fields[c][3];
      end
      entry_bad <= |result_uncorrectable;
    end
  end

  // Per channel, a run of k refresh slots repays floor((k*W - REFRESH_RUN_LEAD - tRP) / tRFC)
  // refreshes. This is the partition's own count: its first REFab of a run is on DFI in window
  // cycle REFRESH_RUN_LEAD + tRP of the run's first window, the next ones follow every tRFC, and
  // each must end inside the run. The division is done by subtracting tRFC once
  // a cycle while the run's cycles allow.
  // Each repaid refresh adds tREFI to the run's slack and each slot takes W from it, so the
  // slack at the next run's start is the run's budget less the cycles between the two starts;
  // a run that repays nothing leaves it negative. The scan starts at the first run start after
  // entry 0 and ends on that entry one table later.
  assign window_cycles = AVAIL_WIDTH'(staged.window_length);
  assign refresh_cycles = AVAIL_WIDTH'(staged.t_rfc);
  assign run_cycles = window_cycles - AVAIL_WIDTH'(precharge_to_activate) - AVAIL_WIDTH'(REFRESH_RUN_LEAD);
  assign window_slack = -SLACK_WIDTH'(staged.window_length);
  assign refresh_slack = SLACK_WIDTH'(staged.t_refi);

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic run_start;
    logic signed [SLACK_WIDTH-1:0] slack_sum;
    logic signed [AVAIL_WIDTH-1:0] avail_sum;

    assign run_start = entry_refresh[c] & ~previous_refresh[c] & (step != '0);
    assign slack_sum = slack[c] + ((state == CHECK_REPAY) ? refresh_slack : window_slack);
    assign avail_sum = avail[c] + ((state == CHECK_APPLY) ? window_cycles : -refresh_cycles);
    assign owes[c] = started[c] & ~finished[c] & entry_refresh[c] & ~avail_sum[AVAIL_WIDTH-1] & ~timing_refused;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        started[c] <= 1'b0;
        finished[c] <= 1'b0;
        failed[c] <= 1'b0;
        previous_refresh[c] <= 1'b0;
        first_start[c] <= '0;
        slack[c] <= '0;
        avail[c] <= '0;
        owing[c] <= 1'b0;
      end else if (state == CHECK_IDLE) begin
        started[c] <= 1'b0;
        finished[c] <= 1'b0;
        failed[c] <= 1'b0;
        previous_refresh[c] <= 1'b0;
      end else if (state == CHECK_APPLY) begin
        previous_refresh[c] <= entry_refresh[c];
        if (run_start && started[c] && slack[c] < 0) begin
          failed[c] <= 1'b1;
        end
        if (run_start && started[c] && step == first_start[c] + STEP_WIDTH'(SLOT_ENTRIES)) begin
          finished[c] <= 1'b1;
        end else if (run_start && !finished[c]) begin
          started[c] <= 1'b1;
          if (!started[c]) begin
            first_start[c] <= step;
          end
          slack[c] <= window_slack;
          avail[c] <= run_cycles;
        end else if (started[c] && !finished[c]) begin
          slack[c] <= slack_sum;
          if (entry_refresh[c]) begin
            avail[c] <= avail_sum;
          end
        end
      end else if (state == CHECK_SETTLE) begin
        owing[c] <= owes[c];
      end else if (state == CHECK_REPAY && owing[c]) begin
        avail[c] <= avail_sum;
        if (slack_sum[SLACK_WIDTH-1] && !slack[c][SLACK_WIDTH-1]) begin
          slack[c] <= {1'b0, {(SLACK_WIDTH - 1){1'b1}}};
        end else begin
          slack[c] <= slack_sum;
        end
      end
    end
  end

endmodule
