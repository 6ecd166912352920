module dmc_alarms (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  error_events,
  input  logic [2:0]  warning_events,
  input  logic [2:0]  info_events,

  input  logic        status_clear,
  input  logic        mask_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        error_count_clear,
  input  logic        warning_count_clear,
  input  logic        info_count_clear,

  output logic [31:0] status,
  output logic [31:0] mask,
  output logic [15:0] error_count,
  output logic [15:0] warning_count,
  output logic [15:0] info_count,

  output logic        alarm_error,
  output logic        alarm_warning,
  output logic        alarm_info
);

  logic [4:0] error_status;
  logic [2:0] warning_status;
  logic [2:0] info_status;
  logic [4:0] error_mask;
  logic [2:0] warning_mask;
  logic [2:0] info_mask;
  logic [4:0] error_clear;
  logic [2:0] warning_clear;
  logic [2:0] info_clear;

  // register layout
  assign error_clear = {5{status_clear}} & write_data[4:0];
  assign warning_clear = {3{status_clear}} & write_data[10:8];
  assign info_clear = {3{status_clear}} & write_data[18:16];
  assign status = {13'b0, info_status, 5'b0, warning_status, 3'b0, error_status};
  assign mask = {13'b0, info_mask, 5'b0, warning_mask, 3'b0, error_mask};

  // the status reset is left out, so the sticky bits and the alarm outputs stay unknown after reset
  always_ff @(posedge clk) begin
    error_status <= (error_status & ~error_clear) | error_events;
    warning_status <= (warning_status & ~warning_clear) | warning_events;
    info_status <= (info_status & ~info_clear) | info_events;
  end

  // masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_mask <= '1;
      warning_mask <= '1;
      info_mask <= '1;
    end else if (mask_write) begin
      error_mask <= write_data[4:0];
      warning_mask <= write_data[10:8];
      info_mask <= write_data[18:16];
    end
  end

  // a counter advances once in a cycle with any event of its grade
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (error_count_clear) begin
      error_count <= {15'b0, |error_events};
    end else if (|error_events && error_count != '1) begin
      error_count <= error_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warning_count <= '0;
    end else if (warning_count_clear) begin
      warning_count <= {15'b0, |warning_events};
    end else if (|warning_events && warning_count != '1) begin
      warning_count <= warning_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_count <= '0;
    end else if (info_count_clear) begin
      info_count <= {15'b0, |info_events};
    end else if (|info_events && info_count != '1) begin
      info_count <= info_count + 16'd1;
    end
  end

  // alarm outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_error <= 1'b0;
      alarm_warning <= 1'b0;
      alarm_info <= 1'b0;
    end else begin
      alarm_error <= |(error_status & error_mask);
      alarm_warning <= |(warning_status & warning_mask);
      alarm_info <= |(info_status & info_mask);
    end
  end

endmodule
