module cahow_dmc
  import dmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     tck,
  input  logic                     trst_n,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,
  output logic                     tdo_en,
  input  logic                     cli0_req_valid,
  input  logic [79:0]              cli0_req_data,
  output logic [3:0]               cli0_req_credit,
  output logic                     cli0_req_error,
  output logic                     cli0_link_ready,
  output logic                     cli0_cpl_valid,
  output logic [23:0]              cli0_cpl_data,
  input  logic                     cli1_req_valid,
  input  logic [79:0]              cli1_req_data,
  output logic [3:0]               cli1_req_credit,
  output logic                     cli1_req_error,
  output logic                     cli1_link_ready,
  output logic                     cli1_cpl_valid,
  output logic [23:0]              cli1_cpl_data,
  input  logic                     cli2_req_valid,
  input  logic [79:0]              cli2_req_data,
  output logic [3:0]               cli2_req_credit,
  output logic                     cli2_req_error,
  output logic                     cli2_link_ready,
  output logic                     cli2_cpl_valid,
  output logic [23:0]              cli2_cpl_data,
  input  logic                     cli3_req_valid,
  input  logic [79:0]              cli3_req_data,
  output logic [3:0]               cli3_req_credit,
  output logic                     cli3_req_error,
  output logic                     cli3_link_ready,
  output logic                     cli3_cpl_valid,
  output logic [23:0]              cli3_cpl_data,
  input  logic                     cli4_req_valid,
  input  logic [79:0]              cli4_req_data,
  output logic [3:0]               cli4_req_credit,
  output logic                     cli4_req_error,
  output logic                     cli4_link_ready,
  output logic                     cli4_cpl_valid,
  output logic [23:0]              cli4_cpl_data,
  input  logic                     cli5_req_valid,
  input  logic [79:0]              cli5_req_data,
  output logic [3:0]               cli5_req_credit,
  output logic                     cli5_req_error,
  output logic                     cli5_link_ready,
  output logic                     cli5_cpl_valid,
  output logic [23:0]              cli5_cpl_data,
  input  logic                     cli6_req_valid,
  input  logic [79:0]              cli6_req_data,
  output logic [3:0]               cli6_req_credit,
  output logic                     cli6_req_error,
  output logic                     cli6_link_ready,
  output logic                     cli6_cpl_valid,
  output logic [23:0]              cli6_cpl_data,
  input  logic                     cli7_req_valid,
  input  logic [79:0]              cli7_req_data,
  output logic [3:0]               cli7_req_credit,
  output logic                     cli7_req_error,
  output logic                     cli7_link_ready,
  output logic                     cli7_cpl_valid,
  output logic [23:0]              cli7_cpl_data,
  output logic [13:0]              dfi0_address,
  output logic                     dfi0_cs,
  output logic                     dfi0_reset_n,
  output logic                     dfi0_wck_cs,
  output logic                     dfi0_wck_en,
  output logic [1:0]               dfi0_wck_toggle,
  output logic                     dfi0_rddata_en,
  output logic                     dfi0_wrdata_en,
  output logic                     dfi0_init_start,
  input  logic                     dfi0_init_complete,
  output logic                     dfi0_ctrlupd_req,
  input  logic                     dfi0_ctrlupd_ack,
  input  logic                     dfi0_phyupd_req,
  output logic                     dfi0_phyupd_ack,
  output logic                     dfi0_lp_ctrl_req,
  input  logic                     dfi0_lp_ctrl_ack,
  output logic [13:0]              dfi1_address,
  output logic                     dfi1_cs,
  output logic                     dfi1_reset_n,
  output logic                     dfi1_wck_cs,
  output logic                     dfi1_wck_en,
  output logic [1:0]               dfi1_wck_toggle,
  output logic                     dfi1_rddata_en,
  output logic                     dfi1_wrdata_en,
  output logic                     dfi1_init_start,
  input  logic                     dfi1_init_complete,
  output logic                     dfi1_ctrlupd_req,
  input  logic                     dfi1_ctrlupd_ack,
  input  logic                     dfi1_phyupd_req,
  output logic                     dfi1_phyupd_ack,
  output logic                     dfi1_lp_ctrl_req,
  input  logic                     dfi1_lp_ctrl_ack,
  output logic [13:0]              dfi2_address,
  output logic                     dfi2_cs,
  output logic                     dfi2_reset_n,
  output logic                     dfi2_wck_cs,
  output logic                     dfi2_wck_en,
  output logic [1:0]               dfi2_wck_toggle,
  output logic                     dfi2_rddata_en,
  output logic                     dfi2_wrdata_en,
  output logic                     dfi2_init_start,
  input  logic                     dfi2_init_complete,
  output logic                     dfi2_ctrlupd_req,
  input  logic                     dfi2_ctrlupd_ack,
  input  logic                     dfi2_phyupd_req,
  output logic                     dfi2_phyupd_ack,
  output logic                     dfi2_lp_ctrl_req,
  input  logic                     dfi2_lp_ctrl_ack,
  output logic [13:0]              dfi3_address,
  output logic                     dfi3_cs,
  output logic                     dfi3_reset_n,
  output logic                     dfi3_wck_cs,
  output logic                     dfi3_wck_en,
  output logic [1:0]               dfi3_wck_toggle,
  output logic                     dfi3_rddata_en,
  output logic                     dfi3_wrdata_en,
  output logic                     dfi3_init_start,
  input  logic                     dfi3_init_complete,
  output logic                     dfi3_ctrlupd_req,
  input  logic                     dfi3_ctrlupd_ack,
  input  logic                     dfi3_phyupd_req,
  output logic                     dfi3_phyupd_ack,
  output logic                     dfi3_lp_ctrl_req,
  input  logic                     dfi3_lp_ctrl_ack,
  input  logic                     rdbus_in_valid,
  input  logic [RDBUS_WIDTH-1:0]   rdbus_in_data,
  output logic                     rdbus_out_valid,
  output logic [RDBUS_WIDTH-1:0]   rdbus_out_data,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  output logic                     alarm_error,
  output logic                     alarm_warning,
  output logic                     alarm_info
);

  localparam int FIELD_WIDTH = CHANNEL_REQUEST_WIDTH - RECORD_WIDTH;

  // resets
  logic core_reset_n_sync;
  logic [RESET_STAGES-1:0] reset_stage;
  logic core_rst_n;

  // control unit
  dram_timing_t timing;
  logic [TIMING_WIDTH-1:0] staged_timing;
  logic run;
  logic lp_request;
  logic [NUM_CLIENTS*18-1:0] latency_bound;
  logic [1:0] inject_channel;
  logic [1:0] inject_kind;
  logic [1:0] slot_inject_kind;
  logic table_write;
  logic table_read;
  logic [7:0] table_address;
  logic [15:0] table_write_data;
  logic [15:0] table_read_data;
  logic table_read_corrected;
  logic table_done;
  logic commit;
  logic commit_busy;
  logic commit_ok;
  logic commit_error;
  logic running;
  logic link_ready;
  logic [31:0] alarm_events;
  logic [MBIST_BUS_WIDTH-1:0] mbist;
  logic [18:0] mbist_fail;

  // client links
  logic [NUM_CLIENTS-1:0] req_valid;
  logic [NUM_CLIENTS-1:0][REQ_WIDTH-1:0] req_data;
  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0] req_credit;
  logic [NUM_CLIENTS-1:0] req_error;
  logic [NUM_CLIENTS-1:0] cpl_valid;
  completion_t [NUM_CLIENTS-1:0] cpl_data;

  // ingress to steering
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] candidate_valid;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] candidate_corrected;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0][2:0] candidate_source;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0][INGRESS_PER_CHANNEL-1:0][FIELD_WIDTH-1:0] entry_fields;
  logic [NUM_CLIENTS-1:0][FIELD_WIDTH-1:0] bypass_fields;
  logic [NUM_CLIENTS-1:0] bypass_clean;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] grant;
  logic [NUM_CLIENTS-1:0] drop_valid;
  completion_t [NUM_CLIENTS-1:0] drop_completion;
  logic [NUM_CLIENTS-1:0] drop_ready;
  logic request_uncorrectable;
  logic address_error;
  logic request_corrected_event;

  // steering, tracker and partitions
  logic [NUM_CHANNELS-1:0] record_valid;
  logic [1:0][RECORD_WIDTH-2:0] offer_word;
  logic [NUM_CHANNELS-1:0] demand;
  logic [NUM_CHANNELS-1:0] request_valid;
  logic [NUM_CHANNELS-1:0][2:0] request_client;
  channel_request_t [NUM_CHANNELS-1:0] request;
  logic [NUM_CHANNELS-1:0] request_corrected;
  logic [NUM_CHANNELS-1:0][NUM_CLIENTS-1:0] queue_return;
  logic [NUM_CHANNELS-1:0] event_valid;
  channel_completion_t [NUM_CHANNELS-1:0] event_data;
  logic [NUM_CHANNELS-1:0][2:0] retire_client;
  logic latency_exceeded;
  logic completion_overflow;
  logic [NUM_CHANNELS-1:0] channel_ready;
  channel_alarm_t [NUM_CHANNELS-1:0] channel_alarm;
  logic [NUM_CHANNELS-1:0][1:0] channel_inject;
  logic [NUM_CHANNELS-1:0] channel_inject_done;
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_CHANNELS-1:0][CHANNEL_CHAINS-1:0] channel_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // slot table and timer
  logic table_valid;
  logic timer_read;
  logic [7:0] timer_address;
  logic timer_ahead;
  logic timer_valid;
  logic [NUM_CHANNELS-1:0][3:0] timer_fields;
  logic slot_strobe;
  logic [7:0] slot_index;
  logic [NUM_CHANNELS-1:0][2:0] slot_owner;
  logic [NUM_CHANNELS-1:0] slot_refresh;
  logic [NUM_CHANNELS-1:0] owner_valid;
  logic slot_corrected;
  logic slot_uncorrectable;

  // read-return bus
  logic read_valid;
  logic [RDBUS_WIDTH-1:0] read_data;

  // The partitions take the synchroniser output and stage it themselves, so that every core
  // flop leaves reset on the same edge.
  dmc_sync_reset u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[RESET_STAGES-2:0], core_reset_n_sync};
  end

  assign core_rst_n = reset_stage[RESET_STAGES-1];

  dmc_control u_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_reset_n_raw    (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .test_mode           (test_mode),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .alarm_error         (alarm_error),
    .alarm_warning       (alarm_warning),
    .alarm_info          (alarm_info),
    .timing              (timing),
    .staged_timing       (staged_timing),
    .run                 (run),
    .lp_request          (lp_request),
    .latency_bound       (latency_bound),
    .inject_channel      (inject_channel),
    .inject_kind         (inject_kind),
    .inject_done         (|channel_inject_done),
    .slot_inject_kind    (slot_inject_kind),
    .table_write         (table_write),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data),
    .table_read_corrected(table_read_corrected),
    .table_done          (table_done),
    .commit              (commit),
    .commit_busy         (commit_busy),
    .commit_ok           (commit_ok),
    .commit_error        (commit_error),
    .running             (running),
    .link_ready          (link_ready),
    .alarm_events        (alarm_events),
    .mbist               (mbist),
    .mbist_fail          (mbist_fail)
  );

  // client links
  assign req_valid[0] = cli0_req_valid;
  assign req_data[0] = cli0_req_data;
  assign cli0_req_credit = req_credit[0];
  assign cli0_req_error = req_error[0];
  assign cli0_link_ready = link_ready;
  assign cli0_cpl_valid = cpl_valid[0];
  assign cli0_cpl_data = cpl_data[0];

  assign req_valid[1] = cli1_req_valid;
  assign req_data[1] = cli1_req_data;
  assign cli1_req_credit = req_credit[1];
  assign cli1_req_error = req_error[1];
  assign cli1_link_ready = link_ready;
  assign cli1_cpl_valid = cpl_valid[1];
  assign cli1_cpl_data = cpl_data[1];

  assign req_valid[2] = cli2_req_valid;
  assign req_data[2] = cli2_req_data;
  assign cli2_req_credit = req_credit[2];
  assign cli2_req_error = req_error[2];
  assign cli2_link_ready = link_ready;
  assign cli2_cpl_valid = cpl_valid[2];
  assign cli2_cpl_data = cpl_data[2];

  assign req_valid[3] = cli3_req_valid;
  assign req_data[3] = cli3_req_data;
  assign cli3_req_credit = req_credit[3];
  assign cli3_req_error = req_error[3];
  assign cli3_link_ready = link_ready;
  assign cli3_cpl_valid = cpl_valid[3];
  assign cli3_cpl_data = cpl_data[3];

  assign req_valid[4] = cli4_req_valid;
  assign req_data[4] = cli4_req_data;
  assign cli4_req_credit = req_credit[4];
  assign cli4_req_error = req_error[4];
  assign cli4_link_ready = link_ready;
  assign cli4_cpl_valid = cpl_valid[4];
  assign cli4_cpl_data = cpl_data[4];

  assign req_valid[5] = cli5_req_valid;
  assign req_data[5] = cli5_req_data;
  assign cli5_req_credit = req_credit[5];
  assign cli5_req_error = req_error[5];
  assign cli5_link_ready = link_ready;
  assign cli5_cpl_valid = cpl_valid[5];
  assign cli5_cpl_data = cpl_data[5];

  assign req_valid[6] = cli6_req_valid;
  assign req_data[6] = cli6_req_data;
  assign cli6_req_credit = req_credit[6];
  assign cli6_req_error = req_error[6];
  assign cli6_link_ready = link_ready;
  assign cli6_cpl_valid = cpl_valid[6];
  assign cli6_cpl_data = cpl_data[6];

  assign req_valid[7] = cli7_req_valid;
  assign req_data[7] = cli7_req_data;
  assign cli7_req_credit = req_credit[7];
  assign cli7_req_error = req_error[7];
  assign cli7_link_ready = link_ready;
  assign cli7_cpl_valid = cpl_valid[7];
  assign cli7_cpl_data = cpl_data[7];

  dmc_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .channel_ready        (channel_ready),
    .link_ready           (link_ready),
    .req_valid            (req_valid),
    .req_data             (req_data),
    .req_credit           (req_credit),
    .req_error            (req_error),
    .candidate_valid      (candidate_valid),
    .candidate_corrected  (candidate_corrected),
    .candidate_source     (candidate_source),
    .entry_fields         (entry_fields),
    .bypass_fields        (bypass_fields),
    .bypass_clean         (bypass_clean),
    .grant                (grant),
    .drop_valid           (drop_valid),
    .drop_completion      (drop_completion),
    .drop_ready           (drop_ready),
    .request_uncorrectable(request_uncorrectable),
    .address_error        (address_error),
    .request_corrected    (request_corrected_event)
  );

  dmc_steering u_steering (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .candidate_valid    (candidate_valid),
    .candidate_corrected(candidate_corrected),
    .candidate_source   (candidate_source),
    .entry_fields       (entry_fields),
    .bypass_fields      (bypass_fields),
    .bypass_clean       (bypass_clean),
    .grant              (grant),
    .owner_valid        (owner_valid),
    .owner              (slot_owner),
    .record_valid       (record_valid),
    .offer_word         (offer_word),
    .demand             (demand),
    .queue_return       (queue_return),
    .retire_valid       (event_valid),
    .retire_client      (retire_client),
    .request_valid      (request_valid),
    .request_client     (request_client),
    .request            (request),
    .request_corrected  (request_corrected)
  );

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_retire
    assign retire_client[c] = event_data[c].client;
  end

  dmc_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .mbist               (mbist),
    .mbist_fail          (mbist_fail[18:17]),
    .demand              (demand),
    .record_valid        (record_valid),
    .offer_word          (offer_word),
    .request_valid       (request_valid),
    .request_client      (request_client),
    .request             (request),
    .request_corrected   (request_corrected),
    .event_valid         (event_valid),
    .event_data          (event_data),
    .drop_valid          (drop_valid),
    .drop_completion     (drop_completion),
    .drop_ready          (drop_ready),
    .cpl_valid           (cpl_valid),
    .cpl_data            (cpl_data),
    .latency_bound       (latency_bound),
    .latency_exceeded    (latency_exceeded),
    .completion_overflow (completion_overflow)
  );

  // slot table
  dmc_slot_table u_slot_table (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .mbist               (mbist),
    .mbist_fail          (mbist_fail[16]),
    .staged_timing       (staged_timing),
    .running             (running),
    .table_write         (table_write),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data),
    .table_read_corrected(table_read_corrected),
    .table_done          (table_done),
    .slot_inject_kind    (slot_inject_kind),
    .inject_channel      (inject_channel),
    .commit              (commit),
    .commit_busy         (commit_busy),
    .commit_ok           (commit_ok),
    .commit_error        (commit_error),
    .table_valid         (table_valid),
    .timer_read          (timer_read),
    .timer_address       (timer_address),
    .timer_ahead         (timer_ahead),
    .timer_valid         (timer_valid),
    .timer_fields        (timer_fields),
    .slot_corrected      (slot_corrected),
    .slot_uncorrectable  (slot_uncorrectable)
  );

  dmc_slot_timer u_slot_timer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (run),
    .table_valid  (table_valid),
    .window_length(timing.window_length),
    .read_request (timer_read),
    .read_address (timer_address),
    .read_ahead   (timer_ahead),
    .read_valid   (timer_valid),
    .read_fields  (timer_fields),
    .running      (running),
    .slot_strobe  (slot_strobe),
    .slot_index   (slot_index),
    .slot_owner   (slot_owner),
    .slot_refresh (slot_refresh),
    .owner_valid  (owner_valid)
  );

  // alarm events, in the alarm status bit positions
  always_comb begin
    alarm_events = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      alarm_events[0] = alarm_events[0] | channel_alarm[c].descriptor_uncorrectable;
      alarm_events[2] = alarm_events[2] | channel_alarm[c].refresh_forced;
      alarm_events[17] = alarm_events[17] | channel_alarm[c].descriptor_corrected;
    end
    alarm_events[1] = slot_uncorrectable;
    alarm_events[4] = completion_overflow;
    alarm_events[8] = latency_exceeded;
    alarm_events[9] = request_uncorrectable;
    alarm_events[10] = address_error;
    alarm_events[16] = request_corrected_event;
    alarm_events[18] = slot_corrected;
  end

  // channel partitions
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_inject
    assign channel_inject[c] = (inject_channel == c) ? inject_kind : 2'b00;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  dmc_channel u_ch0 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .channel_id       (2'd0),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:0]),
    .scan_out         (channel_scan_out[0]),
    .timing           (timing),
    .run              (run),
    .slot_strobe      (slot_strobe),
    .slot_owner       (slot_owner[0]),
    .slot_refresh     (slot_refresh[0]),
    .slot_index       (slot_index),
    .req_valid        (request_valid[0]),
    .req_client       (request_client[0]),
    .req_data         (request[0]),
    .credit_return    (queue_return[0]),
    .cpl_valid        (event_valid[0]),
    .cpl_event        (event_data[0]),
    .ready            (channel_ready[0]),
    .alarm            (channel_alarm[0]),
    .inject           (channel_inject[0]),
    .inject_done      (channel_inject_done[0]),
    .mbist            (mbist),
    .mbist_fail       (mbist_fail[3:0]),
    .dfi_address      (dfi0_address),
    .dfi_cs           (dfi0_cs),
    .dfi_reset_n      (dfi0_reset_n),
    .dfi_wck_cs       (dfi0_wck_cs),
    .dfi_wck_en       (dfi0_wck_en),
    .dfi_wck_toggle   (dfi0_wck_toggle),
    .dfi_rddata_en    (dfi0_rddata_en),
    .dfi_wrdata_en    (dfi0_wrdata_en),
    .dfi_init_start   (dfi0_init_start),
    .dfi_init_complete(dfi0_init_complete),
    .dfi_ctrlupd_req  (dfi0_ctrlupd_req),
    .dfi_ctrlupd_ack  (dfi0_ctrlupd_ack),
    .dfi_phyupd_req   (dfi0_phyupd_req),
    .dfi_phyupd_ack   (dfi0_phyupd_ack),
    .dfi_lp_ctrl_req  (dfi0_lp_ctrl_req),
    .dfi_lp_ctrl_ack  (dfi0_lp_ctrl_ack),
    .lp_request       (lp_request)
  );

  dmc_channel u_ch1 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .channel_id       (2'd1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:10]),
    .scan_out         (channel_scan_out[1]),
    .timing           (timing),
    .run              (run),
    .slot_strobe      (slot_strobe),
    .slot_owner       (slot_owner[1]),
    .slot_refresh     (slot_refresh[1]),
    .slot_index       (slot_index),
    .req_valid        (request_valid[1]),
    .req_client       (request_client[1]),
    .req_data         (request[1]),
    .credit_return    (queue_return[1]),
    .cpl_valid        (event_valid[1]),
    .cpl_event        (event_data[1]),
    .ready            (channel_ready[1]),
    .alarm            (channel_alarm[1]),
    .inject           (channel_inject[1]),
    .inject_done      (channel_inject_done[1]),
    .mbist            (mbist),
    .mbist_fail       (mbist_fail[7:4]),
    .dfi_address      (dfi1_address),
    .dfi_cs           (dfi1_cs),
    .dfi_reset_n      (dfi1_reset_n),
    .dfi_wck_cs       (dfi1_wck_cs),
    .dfi_wck_en       (dfi1_wck_en),
    .dfi_wck_toggle   (dfi1_wck_toggle),
    .dfi_rddata_en    (dfi1_rddata_en),
    .dfi_wrdata_en    (dfi1_wrdata_en),
    .dfi_init_start   (dfi1_init_start),
    .dfi_init_complete(dfi1_init_complete),
    .dfi_ctrlupd_req  (dfi1_ctrlupd_req),
    .dfi_ctrlupd_ack  (dfi1_ctrlupd_ack),
    .dfi_phyupd_req   (dfi1_phyupd_req),
    .dfi_phyupd_ack   (dfi1_phyupd_ack),
    .dfi_lp_ctrl_req  (dfi1_lp_ctrl_req),
    .dfi_lp_ctrl_ack  (dfi1_lp_ctrl_ack),
    .lp_request       (lp_request)
  );

  dmc_channel u_ch2 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .channel_id       (2'd2),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[29:20]),
    .scan_out         (channel_scan_out[2]),
    .timing           (timing),
    .run              (run),
    .slot_strobe      (slot_strobe),
    .slot_owner       (slot_owner[2]),
    .slot_refresh     (slot_refresh[2]),
    .slot_index       (slot_index),
    .req_valid        (request_valid[2]),
    .req_client       (request_client[2]),
    .req_data         (request[2]),
    .credit_return    (queue_return[2]),
    .cpl_valid        (event_valid[2]),
    .cpl_event        (event_data[2]),
    .ready            (channel_ready[2]),
    .alarm            (channel_alarm[2]),
    .inject           (channel_inject[2]),
    .inject_done      (channel_inject_done[2]),
    .mbist            (mbist),
    .mbist_fail       (mbist_fail[11:8]),
    .dfi_address      (dfi2_address),
    .dfi_cs           (dfi2_cs),
    .dfi_reset_n      (dfi2_reset_n),
    .dfi_wck_cs       (dfi2_wck_cs),
    .dfi_wck_en       (dfi2_wck_en),
    .dfi_wck_toggle   (dfi2_wck_toggle),
    .dfi_rddata_en    (dfi2_rddata_en),
    .dfi_wrdata_en    (dfi2_wrdata_en),
    .dfi_init_start   (dfi2_init_start),
    .dfi_init_complete(dfi2_init_complete),
    .dfi_ctrlupd_req  (dfi2_ctrlupd_req),
    .dfi_ctrlupd_ack  (dfi2_ctrlupd_ack),
    .dfi_phyupd_req   (dfi2_phyupd_req),
    .dfi_phyupd_ack   (dfi2_phyupd_ack),
    .dfi_lp_ctrl_req  (dfi2_lp_ctrl_req),
    .dfi_lp_ctrl_ack  (dfi2_lp_ctrl_ack),
    .lp_request       (lp_request)
  );

  dmc_channel u_ch3 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .channel_id       (2'd3),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:30]),
    .scan_out         (channel_scan_out[3]),
    .timing           (timing),
    .run              (run),
    .slot_strobe      (slot_strobe),
    .slot_owner       (slot_owner[3]),
    .slot_refresh     (slot_refresh[3]),
    .slot_index       (slot_index),
    .req_valid        (request_valid[3]),
    .req_client       (request_client[3]),
    .req_data         (request[3]),
    .credit_return    (queue_return[3]),
    .cpl_valid        (event_valid[3]),
    .cpl_event        (event_data[3]),
    .ready            (channel_ready[3]),
    .alarm            (channel_alarm[3]),
    .inject           (channel_inject[3]),
    .inject_done      (channel_inject_done[3]),
    .mbist            (mbist),
    .mbist_fail       (mbist_fail[15:12]),
    .dfi_address      (dfi3_address),
    .dfi_cs           (dfi3_cs),
    .dfi_reset_n      (dfi3_reset_n),
    .dfi_wck_cs       (dfi3_wck_cs),
    .dfi_wck_en       (dfi3_wck_en),
    .dfi_wck_toggle   (dfi3_wck_toggle),
    .dfi_rddata_en    (dfi3_rddata_en),
    .dfi_wrdata_en    (dfi3_wrdata_en),
    .dfi_init_start   (dfi3_init_start),
    .dfi_init_complete(dfi3_init_complete),
    .dfi_ctrlupd_req  (dfi3_ctrlupd_req),
    .dfi_ctrlupd_ack  (dfi3_ctrlupd_ack),
    .dfi_phyupd_req   (dfi3_phyupd_req),
    .dfi_phyupd_ack   (dfi3_phyupd_ack),
    .dfi_lp_ctrl_req  (dfi3_lp_ctrl_req),
    .dfi_lp_ctrl_ack  (dfi3_lp_ctrl_ack),
    .lp_request       (lp_request)
  );

  // read-return bus, two stages placed a third and two thirds of the way up the spine
  dmc_read_stage u_read_stage0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (rdbus_in_valid),
    .in_data  (rdbus_in_data),
    .out_valid(read_valid),
    .out_data (read_data)
  );

  dmc_read_stage u_read_stage1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (read_valid),
    .in_data  (read_data),
    .out_valid(rdbus_out_valid),
    .out_data (rdbus_out_data)
  );

endmodule
