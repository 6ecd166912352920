module dmc_control
  import dmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_reset_n_raw,
  input  logic                       pclk,
  input  logic                       presetn,
  input  logic                       tck,
  input  logic                       trst_n,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  output logic                       tdo_en,
  input  logic                       test_mode,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  output logic                       alarm_error,
  output logic                       alarm_warning,
  output logic                       alarm_info,

  output logic [TIMING_WIDTH-1:0]    timing,
  output logic [TIMING_WIDTH-1:0]    staged_timing,
  output logic                       run,
  output logic                       lp_request,
  output logic [NUM_CLIENTS*18-1:0]  latency_bound,
  output logic [1:0]                 inject_channel,
  output logic [1:0]                 inject_kind,
  input  logic                       inject_done,
  output logic [1:0]                 slot_inject_kind,

  output logic                       table_write,
  output logic                       table_read,
  output logic [7:0]                 table_address,
  output logic [15:0]                table_write_data,
  input  logic [15:0]                table_read_data,
  input  logic                       table_read_corrected,
  input  logic                       table_done,

  output logic                       commit,
  input  logic                       commit_busy,
  input  logic                       commit_ok,
  input  logic                       commit_error,
  input  logic                       running,
  input  logic                       link_ready,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                alarm_events,
  // verilator lint_on UNUSEDSIGNAL

  output logic [MBIST_BUS_WIDTH-1:0] mbist,
  input  logic [18:0]                mbist_fail
);

  logic preset_n;

  logic request;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_write_data;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;

  logic alarm_status_clear;
  logic alarm_mask_write;
  logic error_count_clear;
  logic warning_count_clear;
  logic info_count_clear;
  logic [31:0] alarm_write_data;
  logic [31:0] alarm_status;
  logic [31:0] alarm_mask;
  logic [15:0] error_count;
  logic [15:0] warning_count;
  logic [15:0] info_count;

  logic mbist_start;
  logic mbist_abort;
  logic mbist_done;
  logic mbist_pass;
  logic [18:0] mbist_fail_flags;
  logic mbist_fail_event;

  // apb side
  dmc_sync_reset u_preset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset_n_out(preset_n)
  );

  dmc_apb u_apb (
    .clk               (pclk),
    .rst_n             (preset_n),
    .core_reset_n_raw  (core_reset_n_raw),
    .test_mode         (test_mode),
    .apb_psel          (apb_psel),
    .apb_pwrite        (apb_pwrite),
    .apb_penable       (apb_penable),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  // core registers
  dmc_registers u_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .response_error      (response_error),
    .timing              (timing),
    .staged_timing       (staged_timing),
    .run                 (run),
    .lp_request          (lp_request),
    .latency_bound       (latency_bound),
    .inject_channel      (inject_channel),
    .inject_kind         (inject_kind),
    .inject_done         (inject_done),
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
    .alarm_status_clear  (alarm_status_clear),
    .alarm_mask_write    (alarm_mask_write),
    .error_count_clear   (error_count_clear),
    .warning_count_clear (warning_count_clear),
    .info_count_clear    (info_count_clear),
    .alarm_write_data    (alarm_write_data),
    .alarm_status        (alarm_status),
    .alarm_mask          (alarm_mask),
    .error_count         (error_count),
    .warning_count       (warning_count),
    .info_count          (info_count)
  );

  // graded alarms
  dmc_alarms u_alarms (
    .clk                (clk),
    .rst_n              (rst_n),
    .error_events       ({alarm_events[4], mbist_fail_event, alarm_events[2:0]}),
    .warning_events     (alarm_events[10:8]),
    .info_events        (alarm_events[18:16]),
    .status_clear       (alarm_status_clear),
    .mask_write         (alarm_mask_write),
    .write_data         (alarm_write_data),
    .error_count_clear  (error_count_clear),
    .warning_count_clear(warning_count_clear),
    .info_count_clear   (info_count_clear),
    .status             (alarm_status),
    .mask               (alarm_mask),
    .error_count        (error_count),
    .warning_count      (warning_count),
    .info_count         (info_count),
    .alarm_error        (alarm_error),
    .alarm_warning      (alarm_warning),
    .alarm_info         (alarm_info)
  );

  // memory test
  dmc_mbist_ctrl u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start_request(mbist_start),
    .abort_request(mbist_abort),
    .mbist        (mbist),
    .mbist_fail   (mbist_fail),
    .done         (mbist_done),
    .pass         (mbist_pass),
    .fail         (mbist_fail_flags),
    .fail_event   (mbist_fail_event)
  );

  dmc_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .test_mode  (test_mode),
    .mbist_start(mbist_start),
    .mbist_abort(mbist_abort),
    .mbist_done (mbist_done),
    .mbist_pass (mbist_pass),
    .mbist_fail (mbist_fail_flags)
  );

endmodule
