module dmc_mbist_bench;

  import dmc_pkg::*;

  localparam string INSTRUCTION_MBIST_CONTROL = "1000";
  localparam string INSTRUCTION_MBIST_STATUS = "1001";
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA4_D001;
  localparam logic [20:0] STATUS_CLEAN = 21'h00_0003;
  localparam int STATUS_BITS = 21;
  localparam int SLOT_TABLE_FLAG = 18;
  localparam int QUEUE_FLAG = 11;
  localparam int TRACKER_FLAG = 20;
  localparam int SHOWN_LIMIT = 10;

  // stuck-at 0 in the slot table, whose model is the only one with a planted cell
  localparam logic [7:0] FAULT_ADDRESS = 8'hC3;
  localparam logic [4:0] FAULT_BIT = 5'd6;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  longint cycle = 0;

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;
  always #20 tck = ~tck;

  always @(posedge clk)
    cycle <= cycle + 1;

  // top ports
  logic tdo;
  logic tdo_en;
  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0] req_credit;
  logic [NUM_CLIENTS-1:0] link_ready;
  logic [NUM_CLIENTS-1:0] req_error;
  logic [NUM_CLIENTS-1:0] cpl_valid;
  logic [NUM_CLIENTS-1:0][23:0] cpl_data;
  logic [NUM_CHANNELS-1:0][13:0] dfi_address;
  logic [NUM_CHANNELS-1:0] dfi_cs;
  logic [NUM_CHANNELS-1:0] dfi_reset_n;
  logic [NUM_CHANNELS-1:0] dfi_wck_cs;
  logic [NUM_CHANNELS-1:0] dfi_wck_en;
  logic [NUM_CHANNELS-1:0][1:0] dfi_wck_toggle;
  logic [NUM_CHANNELS-1:0] dfi_rddata_en;
  logic [NUM_CHANNELS-1:0] dfi_wrdata_en;
  logic [NUM_CHANNELS-1:0] dfi_init_start;
  logic [NUM_CHANNELS-1:0] dfi_ctrlupd_req;
  logic [NUM_CHANNELS-1:0] dfi_phyupd_ack;
  logic [NUM_CHANNELS-1:0] dfi_lp_ctrl_req;
  logic rdbus_out_valid;
  logic [RDBUS_WIDTH-1:0] rdbus_out_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic alarm_error;
  logic alarm_warning;
  logic alarm_info;

  dmc_bench_if bench (
    .clk(clk),
    .pclk(pclk),
    .tck(tck),
    .cycle(cycle),
    .link_ready(link_ready),
    .cpl_valid(cpl_valid),
    .dfi_cs(dfi_cs),
    .dfi_wck_en(dfi_wck_en),
    .rdbus_out_valid(rdbus_out_valid),
    .dfi_lp_ctrl_req(dfi_lp_ctrl_req),
    .dfi_lp_ctrl_ack('0),
    .alarm_error(alarm_error),
    .alarm_warning(alarm_warning),
    .alarm_info(alarm_info),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tdo(tdo)
  );

  dmc_top_harness harness (
    .bench(bench),
    .tdo(tdo),
`ifdef NETSIM_TDO_EN
    .tdo_en(tdo_en),
`endif
    .req_credit(req_credit),
    .link_ready(link_ready),
    .req_error(req_error),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .dfi_address(dfi_address),
    .dfi_cs(dfi_cs),
    .dfi_reset_n(dfi_reset_n),
    .dfi_wck_cs(dfi_wck_cs),
    .dfi_wck_en(dfi_wck_en),
    .dfi_wck_toggle(dfi_wck_toggle),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_init_start(dfi_init_start),
    .dfi_ctrlupd_req(dfi_ctrlupd_req),
    .dfi_phyupd_ack(dfi_phyupd_ack),
    .dfi_lp_ctrl_req(dfi_lp_ctrl_req),
    .rdbus_out_valid(rdbus_out_valid),
    .rdbus_out_data(rdbus_out_data),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_out(scan_out),
    .alarm_error(alarm_error),
    .alarm_warning(alarm_warning),
    .alarm_info(alarm_info)
  );

  // write data pins held low in queue SRAM 1 of u_ch2 and in tracker SRAM 1 show that a flag from
  // inside a partition and one from the tracker reach the status too
  // the pins are named only in the runs that hold them, because the netlists escape the flattened
  // instance names
`ifdef NETSIM_QUEUE_PIN
`ifdef NETSIM_NETLIST
  initial force harness.dut.u_ch2.\g_queue[1].u_queue_ram.u_ram .wdata_in[5] = 1'b0;
`else
  initial force harness.dut.u_ch2.g_queue[1].u_queue_ram.u_ram.wdata_in[5] = 1'b0;
`endif
`endif

`ifdef NETSIM_TRACKER_PIN
`ifdef NETSIM_NETLIST
  initial force harness.dut.\u_tracker.g_ram[1].u_track_ram.u_ram .wdata_in[40] = 1'b0;
`else
  initial force harness.dut.u_tracker.g_ram[1].u_track_ram.u_ram.wdata_in[40] = 1'b0;
`endif
`endif

  // status bit and instance of each SRAM, as the interface specification orders the fail flags
  function automatic int flag_bit(input string sram);
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int k = 0; k < 4; k++)
        if (sram == $sformatf("ch%0d_queue%0d", c, k))
          return 2 + 4 * c + k;
    if (sram == "slot")
      return 18;
    if (sram == "tracker0")
      return 19;
    if (sram == "tracker1")
      return 20;
    return -1;
  endfunction

  function automatic string flag_instance(input string sram);
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int k = 0; k < 4; k++)
        if (sram == $sformatf("ch%0d_queue%0d", c, k))
          return $sformatf("u_ch%0d/g_queue[%0d].u_queue_ram.u_ram", c, k);
    if (sram == "slot")
      return "u_slot_table.u_slot_ram.u_ram";
    if (sram == "tracker0" || sram == "tracker1")
      return $sformatf("u_tracker.g_ram[%s].u_track_ram.u_ram", sram.substr(7, 7));
    return "";
  endfunction

  // One write data pin of the SRAM is held at 0, the pin whose number is the SRAM's status bit.
  // March C- then reads 0 where it wrote 1.
  task automatic hold_write_pin(input string sram);
`ifdef NETSIM_NETLIST
    case (sram)
      "ch0_queue0": force harness.dut.u_ch0.\g_queue[0].u_queue_ram.u_ram .wdata_in[2] = 1'b0;
      "ch0_queue1": force harness.dut.u_ch0.\g_queue[1].u_queue_ram.u_ram .wdata_in[3] = 1'b0;
      "ch0_queue2": force harness.dut.u_ch0.\g_queue[2].u_queue_ram.u_ram .wdata_in[4] = 1'b0;
      "ch0_queue3": force harness.dut.u_ch0.\g_queue[3].u_queue_ram.u_ram .wdata_in[5] = 1'b0;
      "ch1_queue0": force harness.dut.u_ch1.\g_queue[0].u_queue_ram.u_ram .wdata_in[6] = 1'b0;
      "ch1_queue1": force harness.dut.u_ch1.\g_queue[1].u_queue_ram.u_ram .wdata_in[7] = 1'b0;
      "ch1_queue2": force harness.dut.u_ch1.\g_queue[2].u_queue_ram.u_ram .wdata_in[8] = 1'b0;
      "ch1_queue3": force harness.dut.u_ch1.\g_queue[3].u_queue_ram.u_ram .wdata_in[9] = 1'b0;
      "ch2_queue0": force harness.dut.u_ch2.\g_queue[0].u_queue_ram.u_ram .wdata_in[10] = 1'b0;
      "ch2_queue1": force harness.dut.u_ch2.\g_queue[1].u_queue_ram.u_ram .wdata_in[11] = 1'b0;
      "ch2_queue2": force harness.dut.u_ch2.\g_queue[2].u_queue_ram.u_ram .wdata_in[12] = 1'b0;
      "ch2_queue3": force harness.dut.u_ch2.\g_queue[3].u_queue_ram.u_ram .wdata_in[13] = 1'b0;
      "ch3_queue0": force harness.dut.u_ch3.\g_queue[0].u_queue_ram.u_ram .wdata_in[14] = 1'b0;
      "ch3_queue1": force harness.dut.u_ch3.\g_queue[1].u_queue_ram.u_ram .wdata_in[15] = 1'b0;
      "ch3_queue2": force harness.dut.u_ch3.\g_queue[2].u_queue_ram.u_ram .wdata_in[16] = 1'b0;
      "ch3_queue3": force harness.dut.u_ch3.\g_queue[3].u_queue_ram.u_ram .wdata_in[17] = 1'b0;
      "slot": force harness.dut.\u_slot_table.u_slot_ram.u_ram .wd_in[18] = 1'b0;
      "tracker0": force harness.dut.\u_tracker.g_ram[0].u_track_ram.u_ram .wdata_in[19] = 1'b0;
      "tracker1": force harness.dut.\u_tracker.g_ram[1].u_track_ram.u_ram .wdata_in[20] = 1'b0;
      default: problem({"no SRAM ", sram});
    endcase
`else
    problem("the flag runs hold pins of the routed netlists only");
`endif
  endtask

  // verdict
  string key;
  string mode = "clean";
  bit plant = 1'b0;
  int problems = 0;

  task automatic finish(input logic [20:0] status, input logic [20:0] expected);
    $display("%s 0x%06h 0x%06h %s", key, status, expected, problems == 0 && status === expected ? "PASS" : "FAIL");
    $finish;
  endtask

  task automatic problem(input string message);
    problems++;
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  // a run that hangs ends with a fail
  initial begin
    #100us;
    problem("no result within 100 us");
    finish('x, 'x);
  end

  // The TAP state is followed from tms, and tdo_en must be 1 in exactly the cycles that the
  // controller spends in Shift-IR or Shift-DR. It changes on the falling edge, so it is taken on
  // the rising edge that leaves the state.
  int tdo_en_cycles = 0;
  int tdo_en_shifts = 0;
  int tdo_en_wrong = 0;
`ifdef NETSIM_TDO_EN
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;

  function automatic tap_state_t next_tap_state(input tap_state_t state, input logic mode_select);
    case (state)
      TEST_LOGIC_RESET: return mode_select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode_select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode_select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR, SHIFT_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode_select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode_select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode_select ? UPDATE_DR : SHIFT_DR;
      SELECT_IR: return mode_select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR, SHIFT_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode_select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode_select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode_select ? UPDATE_IR : SHIFT_IR;
      default: return mode_select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck) begin
    if (bench.trst_n !== 1'b1) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tdo_en_cycles++;
      if (tap_state inside {SHIFT_DR, SHIFT_IR})
        tdo_en_shifts++;
      if (tdo_en !== (tap_state inside {SHIFT_DR, SHIFT_IR})) begin
        tdo_en_wrong++;
        if (tdo_en_wrong <= SHOWN_LIMIT)
          $display("%0.3f ns: tdo_en is %b in %s", $realtime, tdo_en, tap_state.name());
      end
      tap_state <= next_tap_state(tap_state, bench.tms);
    end
  end
`endif

  // hand-off sequence
  typedef struct {
    logic tms;
    logic tdi;
    string tdo;
    string label;
  } vector_t;

  vector_t vectors[$];
  string status_instance[STATUS_BITS];
  logic [20:0] file_status_clean;
  logic [31:0] file_idcode;
  string file_codes[string];

  task automatic read_sequence(input string file);
    int handle;
    int declared;
    int index;
    int value;
    int tms;
    int tdi;
    string line;
    string word;
    string text;
    string label;

    declared = -1;
    file_status_clean = 'x;
    file_idcode = 'x;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      problem({"cannot read ", file});
      return;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s", word) != 1)
        continue;
      case (word)
        "vector": begin
          if ($sscanf(line, "vector %d %d %d %s %s", index, tms, tdi, text, label) != 5 || index != vectors.size()
              || !(tms inside {0, 1}) || !(tdi inside {0, 1}) || !(text inside {"0", "1", "X"}))
            problem({"unreadable vector: ", line});
          vectors.push_back('{tms: 1'(tms), tdi: 1'(tdi), tdo: text, label: label});
        end
        "status": begin
          if ($sscanf(line, "status %d %d %s", index, value, text) != 3 || index < 0 || index >= STATUS_BITS)
            problem({"unreadable status line: ", line});
          else
            status_instance[index] = text;
        end
        "status_clean": void'($sscanf(line, "status_clean 0x%h", file_status_clean));
        "idcode": void'($sscanf(line, "idcode 0x%h", file_idcode));
        "instruction": begin
          if ($sscanf(line, "instruction %s %s", text, label) == 2)
            file_codes[text] = label;
        end
        "cycles": void'($sscanf(line, "cycles %d", declared));
        default: begin
        end
      endcase
    end
    $fclose(handle);

    // the file must agree with the interface specification
    if (declared != vectors.size())
      problem($sformatf("%0d vectors where the file declares %0d", vectors.size(), declared));
    if (file_idcode !== IDCODE_VALUE)
      problem($sformatf("the file gives IDCODE 0x%08h", file_idcode));
    if (file_status_clean !== STATUS_CLEAN)
      problem($sformatf("the file gives the clean status 0x%06h", file_status_clean));
    if (!file_codes.exists("MBIST_CONTROL") || file_codes["MBIST_CONTROL"] != INSTRUCTION_MBIST_CONTROL)
      problem("the file's MBIST_CONTROL code differs from the interface specification");
    if (!file_codes.exists("MBIST_STATUS") || file_codes["MBIST_STATUS"] != INSTRUCTION_MBIST_STATUS)
      problem("the file's MBIST_STATUS code differs from the interface specification");
  endtask

  // Replay: tms and tdi change on the falling edge, tdo is compared on the rising edge. The status
  // bits are compared with the file only in the clean run, and in every run collected for the verdict.
  task automatic replay(input bit compare_status, output logic [20:0] status);
    int mismatches;
    int status_seen;
    int position;
    bit is_status;

    mismatches = 0;
    status_seen = 0;
    status = 'x;
    foreach (vectors[i]) begin
      @(negedge tck);
      bench.tms = vectors[i].tms;
      bench.tdi = vectors[i].tdi;
      @(posedge tck);
      is_status = vectors[i].label.len() > 7 && vectors[i].label.substr(0, 6) == "status[";
      if (is_status) begin
        position = vectors[i].label.substr(7, vectors[i].label.len() - 2).atoi();
        status[position] = tdo;
        status_seen++;
      end
      if ((compare_status || !is_status) && vectors[i].tdo != "X" && tdo !== (vectors[i].tdo == "1")) begin
        mismatches++;
        if (mismatches <= SHOWN_LIMIT)
          $display("%0.3f ns: vector %0d (%s) read tdo %b, expected %s", $realtime, i, vectors[i].label, tdo,
                   vectors[i].tdo);
      end
      if (vectors[i].label == "start[0]")
        $display("%0.3f ns: run started", $realtime);
    end
    if (mismatches > 0)
      problem($sformatf("%0d vectors differ from the file", mismatches));
    if (status_seen != STATUS_BITS)
      problem($sformatf("the sequence reads %0d status bits", status_seen));
  endtask

  initial begin
    string sequence_file;
    string fault;
    string expect_flag;
    logic [20:0] status;
    logic [20:0] expected;

    void'($value$plusargs("mode=%s", mode));
    plant = $test$plusargs("plant");
    fault = "";
    expect_flag = "";
    void'($value$plusargs("fault=%s", fault));
    expect_flag = fault;
    void'($value$plusargs("expect=%s", expect_flag));
    key = mode == "flag" ? {"netsim/mbist/flag_", fault} : {"netsim/mbist/", mode};
    void'($value$plusargs("key=%s", key));
    case (mode)
      "clean": expected = STATUS_CLEAN;
      "planted": expected = 21'(1) | (21'(1) << SLOT_TABLE_FLAG);
      "queue_pin": expected = 21'(1) | (21'(1) << QUEUE_FLAG);
      "tracker_pin": expected = 21'(1) | (21'(1) << TRACKER_FLAG);
      "flag": begin
        if (flag_bit(fault) < 0 || flag_bit(expect_flag) < 0) begin
          expected = 'x;
          problem($sformatf("unknown SRAM %s or %s", fault, expect_flag));
        end else begin
          expected = 21'(1) | (21'(1) << flag_bit(expect_flag));
        end
      end
      default: begin
        expected = 'x;
        problem({"unknown mode ", mode});
      end
    endcase
    $display("mode %s, stuck-at cell %s%s", mode, plant ? "planted" : "absent",
             mode == "flag" ? $sformatf(", write pin held in %s, flag of %s expected", fault, expect_flag) : "");

    if (!$value$plusargs("sequence=%s", sequence_file))
      problem("no +sequence=FILE");
    else
      read_sequence(sequence_file);

    // the expected flag must name the SRAM whose pin is held, both here and in the file
    if (mode == "flag" && flag_bit(expect_flag) >= 0) begin
      if (status_instance[flag_bit(expect_flag)] != flag_instance(expect_flag))
        problem($sformatf("the file puts %s at status bit %0d, the interface specification %s",
                          status_instance[flag_bit(expect_flag)], flag_bit(expect_flag), flag_instance(expect_flag)));
      hold_write_pin(fault);
    end

    if (plant) begin
      dmc_macro_fault_pkg::fault_address = FAULT_ADDRESS;
      dmc_macro_fault_pkg::fault_bit = FAULT_BIT;
      dmc_macro_fault_pkg::fault_value = 1'b0;
      dmc_macro_fault_pkg::fault_enable = 1'b1;
    end

    // resets with every clock running
    #400;
    bench.trst_n = 1'b1;
    #13;
    bench.presetn = 1'b1;
    #7;
    bench.rst_n = 1'b1;
    repeat (40)
      @(posedge clk);

    replay(mode == "clean", status);
    $display("%0.3f ns: status 0x%06h (done %b, pass %b, fail flags %019b)", $realtime, status, status[0], status[1],
             status[20:2]);

`ifdef NETSIM_TDO_EN
    $display("tdo_en: %0d tck cycles, %0d of them shifting, %0d wrong", tdo_en_cycles, tdo_en_shifts, tdo_en_wrong);
    if (tdo_en_wrong > 0 || tdo_en_shifts == 0)
      problem("tdo_en does not follow the shift states");
`else
    $display("netsim note: the top has no tdo_en port, so tdo_en is not checked");
`endif

    // alarm pin follows the result
    repeat (40)
      @(posedge clk);
    if (alarm_error !== (expected !== STATUS_CLEAN))
      problem($sformatf("alarm_error is %b after the run", alarm_error));

    finish(status, expected);
  end

endmodule
