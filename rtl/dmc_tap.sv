module dmc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_mode,

  output logic        mbist_start,
  output logic        mbist_abort,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [18:0] mbist_fail
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA4_D001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t next_state;
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;
  logic [20:0] mbist_status;
  // verilator lint_off SYNCASYNCNET
  logic sync_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic mbist_done_sync;

  // tap reset, asserted by trst_n at once and released on tck
  dmc_sync_reset u_reset_sync (
    .clk        (tck),
    .reset_n_in (trst_n),
    .test_mode  (test_mode),
    .reset_n_out(sync_reset_n)
  );

  // controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
        CAPTURE_IR: instruction_shift <= INSTRUCTION_CAPTURE;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: begin
        end
      endcase
    end
  end

  // memory test status from clk
  dmc_sync u_done_sync (
    .clk  (tck),
    .rst_n(sync_reset_n),
    .d    (mbist_done),
    .q    (mbist_done_sync)
  );

  // pass and fail come straight from clk flops that only change while done is low there,
  // so they are read only while the synchronised done is high
  assign mbist_status = mbist_done_sync ? {mbist_fail, mbist_pass, 1'b1} : '0;

  // one data register for every instruction
  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE: begin
        data_capture = IDCODE_VALUE;
        data_shifted = {tdi, data_shift[31:1]};
      end
      INSTRUCTION_MBIST_CONTROL: begin
        data_capture = {31'b0, mbist_start};
        data_shifted = {31'b0, tdi};
      end
      INSTRUCTION_MBIST_STATUS: begin
        data_capture = {11'b0, mbist_status};
        data_shifted = {11'b0, tdi, data_shift[20:1]};
      end
      default: begin
        data_capture = '0;
        data_shifted = {31'b0, tdi};
      end
    endcase
  end

  always_ff @(posedge tck or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // memory test control
  always_ff @(posedge tck or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      mbist_start <= 1'b0;
      mbist_abort <= 1'b1;
    end else begin
      mbist_abort <= next_state == TEST_LOGIC_RESET;
      // The start is a pulse of one tck cycle, so that every Update-DR with 1 gives the core a
      // new rising edge.
      mbist_start <= (state == UPDATE_DR) & (instruction == INSTRUCTION_MBIST_CONTROL) & data_shift[0];
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? instruction_shift[0] : data_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
