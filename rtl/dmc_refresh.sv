module dmc_refresh
  import dmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   refresh_postpone_limit,
  input  logic [12:0]  t_refi,
  input  logic [8:0]   t_rfc,
  input  logic [5:0]   t_rp,
  input  logic [5:0]   t_ras,
  input  logic [5:0]   t_wr,
  input  logic [5:0]   t_rtp,
  input  logic         run,
  input  logic         init_done,
  input  logic         window_active,
  input  logic         window_start,
  input  logic         refresh_window,
  input  logic [10:0]  run_left,
  input  logic         target_busy,
  input  logic         quiet,
  input  logic         all_precharge_ready,
  input  logic         all_activate_ready,
  input  logic         refresh_ready,
  input  logic         update_taken,
  input  logic         precharge_wanted,
  output logic         ready,
  output logic         refresh_owns,
  output logic         refresh_idle,
  output logic         request_precharge_all,
  output logic         request_refresh,
  output logic         refresh_forced,
  output logic         update_wanted,
  output logic         phy_update_open
);

  localparam int OWED_WIDTH = 5;

  typedef enum logic [2:0] {
    STATE_PHY,
    STATE_RECOVERY,
    STATE_PRECHARGE,
    STATE_REFRESH,
    STATE_SETTLE,
    STATE_IDLE
  } state_t;

  state_t state;
  logic [12:0] interval_count;
  logic interval_end;
  logic interval_tick;
  logic [OWED_WIDTH-1:0] owed;
  logic [OWED_WIDTH-1:0] limit;
  logic [3:0] init_left;
  logic [8:0] recovery_left;
  logic [5:0] column_recovery;
  logic [8:0] row_recovery;
  logic [8:0] recovery_cycles;
  logic [5:0] precharge_wait;
  logic precharged;
  logic forced_pending;
  logic forced_window;
  logic run_forced;
  logic [2:0] run_delay;
  logic run_open;
  logic run_first;
  logic start_open;
  logic stopped;
  logic context_open;
  logic refresh_fits;
  logic start_sequence;
  logic requested;
  logic precharge_go;
  logic refresh_go;
  logic run_spent;
  logic update_fits;
  logic run_idle;
  logic update_open;
  logic update_done;

  assign limit = OWED_WIDTH'(refresh_postpone_limit);
  // reset recovery, max(t_ras, t_wr, t_rtp, t_rfc)
  assign column_recovery = (t_wr > t_rtp) ? t_wr : t_rtp;
  assign row_recovery = (column_recovery > t_ras) ? 9'(column_recovery) : 9'(t_ras);
  assign recovery_cycles = (t_rfc > row_recovery) ? t_rfc : row_recovery;

  // Refresh interval and owed count. The end of an interval reaches the owed count a cycle
  // later, which keeps the interval compare apart from the refresh decision.
  assign interval_end = ready & (interval_count + 1'b1 >= t_refi);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '0;
      interval_tick <= 1'b0;
    end else begin
      interval_tick <= interval_end;
      if (interval_end || !ready) begin
        interval_count <= '0;
      end else begin
        interval_count <= interval_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (ready) begin
      if (interval_tick && !(refresh_go && owed != '0) && owed != '1) begin
        owed <= owed + 1'b1;
      end else if (!interval_tick && refresh_go && owed != '0) begin
        owed <= owed - 1'b1;
      end
    end
  end

  // forced refresh window
  assign forced_pending = (limit != '0) & (owed >= limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forced_window <= 1'b0;
    end else if (window_start) begin
      forced_window <= forced_pending & ~refresh_window;
    end else if (!window_active) begin
      forced_window <= 1'b0;
    end
  end

  // refresh context and run fit
  // A run's commands are counted from window cycle 0 on DFI, which begins two edges after the
  // strobe is sampled, because an owner command takes that long to reach DFI. run_left runs
  // out two cycles before the run ends on DFI. A run starts its sequence only in its first
  // open cycle, so that PREab keeps its fixed place, and a refresh owed later waits for the
  // next run unless the owed count reaches the limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[1:0], refresh_window};
    end
  end

  assign run_open = refresh_window & run_delay[0] & run_delay[1];
  assign run_first = run_open & ~run_delay[2];
  assign stopped = ~run & ~window_active;
  assign context_open = run_open | forced_window | stopped;
  assign start_open = run_first | (run_open & forced_pending) | forced_window | stopped;

  always_comb begin
    if (refresh_window) begin
      refresh_fits = run_left >= 11'(t_rfc);
    end else if (forced_window) begin
      refresh_fits = forced_pending;
    end else begin
      refresh_fits = 1'b1;
    end
  end

  // PREab to REFab
  // The REFab is timed from the sequence's own PREab and not from the bank trackers, whose
  // activate wait also holds t_rc from the last ACT-2, which a refresh does not need.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      precharge_wait <= '0;
    end else if (request_precharge_all) begin
      precharge_wait <= t_rp;
    end else if (precharge_wait != '0) begin
      precharge_wait <= precharge_wait - 1'b1;
    end
  end

  assign precharged = precharge_wait <= 6'd2;

  // A request waits one cycle after the previous one, until the trackers have loaded it.
  assign requested = request_precharge_all | request_refresh;
  assign start_sequence = (start_open & ~target_busy & (forced_window ? forced_pending : owed != '0))
                        | precharge_wanted;
  assign precharge_go = (state == STATE_PRECHARGE) & all_precharge_ready & refresh_ready & ~target_busy
                      & ~quiet & ~requested
                      & (~ready | context_open);
  assign refresh_go = (state == STATE_REFRESH) & precharged & refresh_ready & ~quiet & ~requested
                    & (~ready ? init_left != '0 : context_open & refresh_fits & owed != '0);

  // forced refresh inside a run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_forced <= 1'b0;
    end else if (state == STATE_IDLE && start_sequence) begin
      run_forced <= run_open & ~run_first;
    end
  end

  // reset recovery and refresh sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_PHY;
      ready <= 1'b0;
      init_left <= '0;
      recovery_left <= '0;
      request_precharge_all <= 1'b0;
      request_refresh <= 1'b0;
      refresh_forced <= 1'b0;
    end else begin
      request_precharge_all <= precharge_go;
      request_refresh <= refresh_go;
      refresh_forced <= refresh_go & ready & (forced_window | run_forced);

      case (state)
        STATE_PHY: begin
          if (init_done) begin
            state <= STATE_RECOVERY;
            recovery_left <= recovery_cycles;
          end
        end
        STATE_RECOVERY: begin
          if (recovery_left == '0) begin
            state <= STATE_PRECHARGE;
          end else begin
            recovery_left <= recovery_left - 1'b1;
          end
        end
        STATE_PRECHARGE: begin
          if (ready && !context_open) begin
            state <= STATE_IDLE;
          end else if (precharge_go) begin
            state <= STATE_REFRESH;
            if (!ready) begin
              init_left <= refresh_postpone_limit;
            end
          end
        end
        STATE_REFRESH: begin
          if (!ready) begin
            if (refresh_go) begin
              init_left <= init_left - 1'b1;
            end else if (init_left == '0) begin
              state <= STATE_SETTLE;
            end
          end else if (!context_open || owed == '0 || ((forced_window || run_forced) && !forced_pending)) begin
            state <= STATE_IDLE;
          end
        end
        STATE_SETTLE: begin
          if (all_activate_ready && refresh_ready) begin
            state <= STATE_IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          if (start_sequence) begin
            state <= STATE_PRECHARGE;
          end
        end
      endcase
    end
  end

  assign refresh_owns = ~ready | (state != STATE_IDLE) | refresh_window | forced_window;
  assign refresh_idle = ready & (state == STATE_IDLE) & (owed == '0);

  // DFI updates in a refresh run
  // An update is granted only where it holds back no command that the run owes: in the cycle
  // that loads a REFab (the update ends inside its t_rfc), while no refresh sequence runs, or
  // once no further REFab fits. The controller update takes the first of these in each run.
  // run_spent is registered to keep the t_rfc compare off the handshake state. Being a cycle
  // late only delays an update, and it is held low in a window's first cycle, before run_left
  // is loaded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_spent <= 1'b0;
    end else begin
      run_spent <= refresh_window & ~window_start & ~refresh_fits;
    end
  end

  assign run_idle = ready & (state == STATE_IDLE) & ~forced_pending;
  assign update_fits = run_left >= 11'(UPDATE_SPAN);
  assign update_open = run_open & run_delay[2] & update_fits & ~target_busy
                     & (request_refresh | run_idle | run_spent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_done <= 1'b0;
    end else if (!refresh_window) begin
      update_done <= 1'b0;
    end else if (update_taken) begin
      update_done <= 1'b1;
    end
  end

  assign update_wanted = update_open & ~update_done;
  assign phy_update_open = update_open & update_done;

endmodule
