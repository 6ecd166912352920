module dmc_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n_raw,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic core_reset_n;
  logic acknowledge_sync;
  logic [1:0] refuse_wait;

  // core side seen from pclk
  dmc_sync_reset u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (core_reset_n_raw),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_n)
  );

  // kept out of reset, so that an acknowledge still up from before an apb reset is seen
  // at once
  dmc_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // the fields are loaded only while no request is up and have no reset, so an apb reset
  // cannot change them under a request that the core is still capturing
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && apb_psel) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_write_data <= apb_pwdata;
    end
  end

  // a transfer is taken on psel, so pready rises no earlier than its access phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      refuse_wait <= 2'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        // an access seen while the core is in reset is refused only on its fourth cycle,
        // because the synchronised view of rst_n can rise three edges after the release
        STATE_IDLE: begin
          if (apb_psel && !core_reset_n && refuse_wait == 2'd3) begin
            refuse_wait <= 2'd0;
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= STATE_RESPOND;
          end else if (apb_psel && !core_reset_n) begin
            refuse_wait <= refuse_wait + 2'd1;
          end else if (apb_psel && !acknowledge_sync) begin
            refuse_wait <= 2'd0;
            request <= 1'b1;
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (!core_reset_n) begin
            request <= 1'b0;
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= STATE_RESPOND;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            apb_prdata <= response_error ? '0 : response_data;
            apb_pslverr <= response_error;
            apb_pready <= 1'b1;
            state <= STATE_RESPOND;
          end
        end

        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
