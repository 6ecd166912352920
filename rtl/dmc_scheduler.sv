module dmc_scheduler
  import dmc_pkg::*;
#(
  localparam int HEADS = NUM_CLIENTS * HEAD_ENTRIES,
  localparam int PAIRS = NUM_CLIENTS * (NUM_CLIENTS - 1) / 2,
  localparam int AGE_BITS = PAIRS * HEAD_ENTRIES * HEAD_ENTRIES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [1:0]                          channel_id,
  input  logic [TIMING_WIDTH-1:0]             timing,
  input  logic                                run,
  input  logic                                lp_request,
  input  logic                                slot_strobe,
  input  logic [2:0]                          slot_owner,
  input  logic                                slot_refresh,
  input  logic [7:0]                          slot_index,
  input  logic [HEADS-1:0]                    head_valid,
  input  logic [HEADS*DESC_PAYLOAD_WIDTH-1:0] head_desc,
  input  logic [HEADS-1:0]                    head_corrected,
  output logic                                issue_valid,
  output logic [2:0]                          issue_client,
  output logic [1:0]                          issue_entry,
  output logic                                cpl_valid,
  output logic [CHANNEL_COMPLETION_WIDTH-1:0] cpl_event,
  output logic                                ready,
  output logic                                refresh_forced,
  output logic [13:0]                         dfi_address,
  output logic                                dfi_cs,
  output logic                                dfi_reset_n,
  output logic                                dfi_wck_cs,
  output logic                                dfi_wck_en,
  output logic [1:0]                          dfi_wck_toggle,
  output logic                                dfi_rddata_en,
  output logic                                dfi_wrdata_en,
  output logic                                dfi_init_start,
  input  logic                                dfi_init_complete,
  output logic                                dfi_ctrlupd_req,
  input  logic                                dfi_ctrlupd_ack,
  input  logic                                dfi_phyupd_req,
  output logic                                dfi_phyupd_ack,
  output logic                                dfi_lp_ctrl_req,
  input  logic                                dfi_lp_ctrl_ack
);

  localparam int ROW_COPIES = 2;

  dram_timing_t timing_fields;

  // window
  logic window_active;
  logic window_start;
  logic [NUM_CLIENTS-1:0] owner_select;
  logic refresh_window;
  logic [7:0] slot;
  logic intake_over;
  logic intake_early;
  logic owner_direct;
  logic [10:0] run_left;
  logic [6:0] activate_to_precharge;
  logic [6:0] read_to_precharge;
  logic [6:0] write_to_precharge;
  logic [8:0] slack_hit_read;
  logic [8:0] slack_hit_write;
  logic [8:0] slack_recovery;
  logic [8:0] slack_activate_read;
  logic [8:0] slack_activate_write;
  logic [8:0] slack_miss_read;
  logic [8:0] slack_miss_write;

  // bank and rank state
  logic [NUM_BANKS-1:0][ROW_COPIES-1:0] bank_open;
  logic [NUM_BANKS-1:0][ROW_COPIES-1:0][ROW_WIDTH-1:0] bank_row;
  logic [NUM_BANKS-1:0] near_fit_read;
  logic [NUM_BANKS-1:0] near_fit_write;
  logic [NUM_BANKS-1:0] miss_fit_read;
  logic [NUM_BANKS-1:0] miss_fit_write;
  logic [NUM_BANKS-1:0] precharge_ready;
  logic [NUM_BANKS-1:0] activate_ready;
  logic [NUM_BANKS-1:0] column_ready;
  logic rank_column_ready_read;
  logic rank_column_ready_write;
  logic rank_activate_ready;
  logic rank_refresh_ready;
  logic refresh_done;
  logic rank_hit_fit_read;
  logic rank_hit_fit_write;
  logic rank_closed_fit_read;
  logic rank_closed_fit_write;
  logic rank_miss_fit_read;
  logic rank_miss_fit_write;
  logic all_precharge_ready;
  logic all_activate_ready;
  logic rows_open;

  // stage one results
  logic [HEADS-1:0] eligible;
  logic [HEADS-1:0] eligible_best_effort;
  logic [HEADS-1:0] step_ready;
  logic [HEADS-1:0] step_precharge;
  logic [HEADS-1:0] step_activate;
  logic [AGE_BITS-1:0] older;

  // selected command
  logic command_valid;
  logic command_precharge;
  logic command_activate;
  logic command_column;
  logic command_write;
  logic [BANK_WIDTH-1:0] command_bank;
  logic [NUM_BANKS-1:0] command_bank_select;
  logic [ROW_WIDTH-1:0] command_row;
  logic [COL_WIDTH-1:0] command_column_address;
  logic [2:0] command_client;
  logic [1:0] command_entry;
  logic [RECORD_WIDTH-1:0] command_record;
  logic [TAG_WIDTH-1:0] command_tag;
  logic command_corrected;
  logic command_row_hit;
  logic command_backfill;
  logic target_busy;

  // command register feedback
  logic loaded_first;
  logic loaded_all;
  logic [BANK_WIDTH-1:0] loaded_bank;
  logic second_pending;

  // refresh and DFI handshakes
  logic refresh_owns;
  logic refresh_idle;
  logic request_precharge_all;
  logic request_refresh;
  logic update_wanted;
  logic phy_update_open;
  logic update_taken;
  logic init_done;
  logic quiet;
  logic bus_free;
  logic precharge_wanted;
  logic wck_stop;

  assign timing_fields = timing;

  // DRAM reset is left to the PHY's power-on initialisation, so the pin stays high, also
  // through a core reset. It comes from a kept flop so that the port is timed from a register
  // and not tied to a constant.
  (* keep *) logic dram_reset_n;

  always_ff @(posedge clk) begin
    dram_reset_n <= 1'b1;
  end

  assign dfi_reset_n = dram_reset_n;

  dmc_slot_sequencer u_slot_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .window_length        (timing_fields.window_length),
    .t_rcd                (timing_fields.t_rcd),
    .t_rp                 (timing_fields.t_rp),
    .t_ras                (timing_fields.t_ras),
    .t_wr                 (timing_fields.t_wr),
    .t_rtp                (timing_fields.t_rtp),
    .ready                (ready),
    .slot_strobe          (slot_strobe),
    .slot_owner           (slot_owner),
    .slot_refresh         (slot_refresh),
    .slot_index           (slot_index),
    .window_active        (window_active),
    .window_start         (window_start),
    .owner_select         (owner_select),
    .refresh_window       (refresh_window),
    .slot                 (slot),
    .intake_over          (intake_over),
    .intake_early         (intake_early),
    .run_left             (run_left),
    .activate_to_precharge(activate_to_precharge),
    .read_to_precharge    (read_to_precharge),
    .write_to_precharge   (write_to_precharge),
    .slack_hit_read       (slack_hit_read),
    .slack_hit_write      (slack_hit_write),
    .slack_recovery       (slack_recovery),
    .slack_activate_read  (slack_activate_read),
    .slack_activate_write (slack_activate_write),
    .slack_miss_read      (slack_miss_read),
    .slack_miss_write     (slack_miss_write)
  );

  // bank trackers
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    dmc_bank_tracker #(
      .ROW_COPIES(ROW_COPIES)
    ) u_bank_tracker (
      .clk                  (clk),
      .rst_n                (rst_n),
      .test_mode            (test_mode),
      .t_rcd                (timing_fields.t_rcd),
      .t_rp                 (timing_fields.t_rp),
      .t_rc                 (timing_fields.t_rc),
      .activate_to_precharge(activate_to_precharge),
      .read_to_precharge    (read_to_precharge),
      .write_to_precharge   (write_to_precharge),
      .slack_hit_read       (slack_hit_read),
      .slack_hit_write      (slack_hit_write),
      .slack_recovery       (slack_recovery),
      .slack_activate_read  (slack_activate_read),
      .slack_activate_write (slack_activate_write),
      .slack_miss_read      (slack_miss_read),
      .slack_miss_write     (slack_miss_write),
      .owner_direct         (owner_direct),
      .command_select       (command_bank_select[b]),
      .command_precharge    (command_precharge),
      .command_activate     (command_activate),
      .command_column       (command_column),
      .command_write        (command_write),
      .command_row          (command_row),
      .precharge_all        (request_precharge_all),
      .open_copy            (bank_open[b]),
      .row_copy             (bank_row[b]),
      .near_fit_read        (near_fit_read[b]),
      .near_fit_write       (near_fit_write[b]),
      .miss_fit_read        (miss_fit_read[b]),
      .miss_fit_write       (miss_fit_write[b]),
      .precharge_ready      (precharge_ready[b]),
      .activate_ready       (activate_ready[b]),
      .column_ready         (column_ready[b])
    );
  end

  assign all_precharge_ready = &precharge_ready;
  assign all_activate_ready = &activate_ready;

  always_comb begin
    rows_open = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rows_open = rows_open | bank_open[b][0];
    end
  end

  dmc_rank_tracker u_rank_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .t_ccd               (timing_fields.t_ccd),
    .t_wtr               (timing_fields.t_wtr),
    .t_rtw               (timing_fields.t_rtw),
    .t_rrd               (timing_fields.t_rrd),
    .t_faw               (timing_fields.t_faw),
    .t_rfc               (timing_fields.t_rfc),
    .slack_hit_read      (slack_hit_read),
    .slack_hit_write     (slack_hit_write),
    .slack_activate_read (slack_activate_read),
    .slack_activate_write(slack_activate_write),
    .slack_miss_read     (slack_miss_read),
    .slack_miss_write    (slack_miss_write),
    .owner_direct        (owner_direct),
    .activate_load       (command_activate),
    .column_load         (command_column),
    .column_write        (command_write),
    .refresh_load        (request_refresh),
    .column_ready_read   (rank_column_ready_read),
    .column_ready_write  (rank_column_ready_write),
    .activate_ready      (rank_activate_ready),
    .refresh_ready       (rank_refresh_ready),
    .refresh_done        (refresh_done),
    .hit_fit_read        (rank_hit_fit_read),
    .hit_fit_write       (rank_hit_fit_write),
    .closed_fit_read     (rank_closed_fit_read),
    .closed_fit_write    (rank_closed_fit_write),
    .miss_fit_read       (rank_miss_fit_read),
    .miss_fit_write      (rank_miss_fit_write)
  );

  // reclaim decision, stage one
  dmc_reclaim_stage #(
    .ROW_COPIES(ROW_COPIES)
  ) u_reclaim_stage (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .head_valid             (head_valid),
    .head_desc              (head_desc),
    .bank_open              (bank_open),
    .bank_row               (bank_row),
    .near_fit_read          (near_fit_read),
    .near_fit_write         (near_fit_write),
    .miss_fit_read          (miss_fit_read),
    .miss_fit_write         (miss_fit_write),
    .precharge_ready        (precharge_ready),
    .activate_ready         (activate_ready),
    .column_ready           (column_ready),
    .rank_hit_fit_read      (rank_hit_fit_read),
    .rank_hit_fit_write     (rank_hit_fit_write),
    .rank_closed_fit_read   (rank_closed_fit_read),
    .rank_closed_fit_write  (rank_closed_fit_write),
    .rank_miss_fit_read     (rank_miss_fit_read),
    .rank_miss_fit_write    (rank_miss_fit_write),
    .rank_column_ready_read (rank_column_ready_read),
    .rank_column_ready_write(rank_column_ready_write),
    .rank_activate_ready    (rank_activate_ready),
    .eligible               (eligible),
    .eligible_best_effort   (eligible_best_effort),
    .step_ready             (step_ready),
    .step_precharge         (step_precharge),
    .step_activate          (step_activate),
    .older                  (older)
  );

  // reclaim decision, stage two
  dmc_backfill_select u_backfill_select (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .eligible              (eligible),
    .eligible_best_effort  (eligible_best_effort),
    .step_ready            (step_ready),
    .step_precharge        (step_precharge),
    .step_activate         (step_activate),
    .older                 (older),
    .head_desc             (head_desc),
    .head_corrected        (head_corrected),
    .window_active         (window_active),
    .window_start          (window_start),
    .owner_select          (owner_select),
    .intake_over           (intake_over),
    .intake_early          (intake_early),
    .refresh_owns          (refresh_owns),
    .refresh_request       (request_precharge_all | request_refresh),
    .quiet                 (quiet),
    .loaded_first          (loaded_first),
    .loaded_all            (loaded_all),
    .loaded_bank           (loaded_bank),
    .second_pending        (second_pending),
    .issue_valid           (issue_valid),
    .issue_client          (issue_client),
    .command_valid         (command_valid),
    .command_precharge     (command_precharge),
    .command_activate      (command_activate),
    .command_column        (command_column),
    .command_write         (command_write),
    .command_bank          (command_bank),
    .command_bank_select   (command_bank_select),
    .command_row           (command_row),
    .command_column_address(command_column_address),
    .command_client        (command_client),
    .command_entry         (command_entry),
    .command_record        (command_record),
    .command_tag           (command_tag),
    .command_corrected     (command_corrected),
    .command_row_hit       (command_row_hit),
    .command_backfill      (command_backfill),
    .target_busy           (target_busy),
    .owner_direct          (owner_direct)
  );

  dmc_command_gen u_command_gen (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .channel_id            (channel_id),
    .slot                  (slot),
    .command_valid         (command_valid),
    .command_precharge     (command_precharge),
    .command_activate      (command_activate),
    .command_column        (command_column),
    .command_write         (command_write),
    .command_bank          (command_bank),
    .command_row           (command_row),
    .command_column_address(command_column_address),
    .command_client        (command_client),
    .command_entry         (command_entry),
    .command_record        (command_record),
    .command_tag           (command_tag),
    .command_corrected     (command_corrected),
    .command_row_hit       (command_row_hit),
    .command_backfill      (command_backfill),
    .request_precharge_all (request_precharge_all),
    .request_refresh       (request_refresh),
    .ready                 (ready),
    .quiet                 (quiet),
    .low_power             (dfi_lp_ctrl_req),
    .wck_stop              (wck_stop),
    .refresh_done          (refresh_done),
    .dfi_address           (dfi_address),
    .dfi_cs                (dfi_cs),
    .dfi_wck_cs            (dfi_wck_cs),
    .dfi_wck_en            (dfi_wck_en),
    .dfi_wck_toggle        (dfi_wck_toggle),
    .dfi_rddata_en         (dfi_rddata_en),
    .dfi_wrdata_en         (dfi_wrdata_en),
    .issue_valid           (issue_valid),
    .issue_client          (issue_client),
    .issue_entry           (issue_entry),
    .cpl_valid             (cpl_valid),
    .cpl_event             (cpl_event),
    .loaded_first          (loaded_first),
    .loaded_all            (loaded_all),
    .loaded_bank           (loaded_bank),
    .second_pending        (second_pending)
  );

  dmc_refresh u_refresh (
    .clk                  (clk),
    .rst_n                (rst_n),
    .refresh_postpone_limit(timing_fields.refresh_postpone_limit),
    .t_refi               (timing_fields.t_refi),
    .t_rfc                (timing_fields.t_rfc),
    .t_rp                 (timing_fields.t_rp),
    .t_ras                (timing_fields.t_ras),
    .t_wr                 (timing_fields.t_wr),
    .t_rtp                (timing_fields.t_rtp),
    .run                  (run),
    .init_done            (init_done),
    .window_active        (window_active),
    .window_start         (window_start),
    .refresh_window       (refresh_window),
    .run_left             (run_left),
    .target_busy          (target_busy),
    .quiet                (quiet),
    .all_precharge_ready  (all_precharge_ready),
    .all_activate_ready   (all_activate_ready),
    .refresh_ready        (rank_refresh_ready),
    .update_taken         (update_taken),
    .precharge_wanted     (precharge_wanted),
    .ready                (ready),
    .refresh_owns         (refresh_owns),
    .refresh_idle         (refresh_idle),
    .request_precharge_all(request_precharge_all),
    .request_refresh      (request_refresh),
    .refresh_forced       (refresh_forced),
    .update_wanted        (update_wanted),
    .phy_update_open      (phy_update_open)
  );

  assign bus_free = ~second_pending & ~request_precharge_all & ~request_refresh;

  dmc_dfi_control u_dfi_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .dfi_init_complete(dfi_init_complete),
    .dfi_ctrlupd_ack  (dfi_ctrlupd_ack),
    .dfi_phyupd_req   (dfi_phyupd_req),
    .dfi_lp_ctrl_ack  (dfi_lp_ctrl_ack),
    .lp_request       (lp_request),
    .run              (run),
    .ready            (ready),
    .window_active    (window_active),
    .target_busy      (target_busy),
    .refresh_idle     (refresh_idle),
    .rows_open        (rows_open),
    .update_wanted    (update_wanted),
    .phy_update_open  (phy_update_open),
    .bus_free         (bus_free),
    .dfi_init_start   (dfi_init_start),
    .dfi_ctrlupd_req  (dfi_ctrlupd_req),
    .dfi_phyupd_ack   (dfi_phyupd_ack),
    .dfi_lp_ctrl_req  (dfi_lp_ctrl_req),
    .init_done        (init_done),
    .update_taken     (update_taken),
    .precharge_wanted (precharge_wanted),
    .wck_stop         (wck_stop),
    .quiet            (quiet)
  );

endmodule
