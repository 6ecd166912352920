module dmc_mbist_bench;

  import dmc_pkg::*;

  localparam logic [3:0] INSTRUCTION_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA4_D001;
  localparam logic [20:0] STATUS_CLEAN = 21'h00_0003;
  localparam int SLOT_TABLE_FLAG = 18;
  localparam int QUEUE_FLAG = 11;
  localparam int TRACKER_FLAG = 20;
  localparam int STATUS_READS = 10;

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
  logic [NUM_CLIENTS-1:0][NUM_CHANNELS-1:0] req_credit;
  logic [NUM_CLIENTS-1:0] link_ready;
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
    .req_credit(req_credit),
    .link_ready(link_ready),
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

  initial begin
    dmc_tap_driver tap;
    logic [3:0] captured;
    logic [63:0] data;
    logic [20:0] status;
    logic [20:0] expected;

    void'($value$plusargs("mode=%s", mode));
    plant = $test$plusargs("plant");
    key = {"netsim/mbist/", mode};
    case (mode)
      "clean": expected = STATUS_CLEAN;
      "planted": expected = 21'(1) | (21'(1) << SLOT_TABLE_FLAG);
      "queue_pin": expected = 21'(1) | (21'(1) << QUEUE_FLAG);
      "tracker_pin": expected = 21'(1) | (21'(1) << TRACKER_FLAG);
      default: begin
        expected = 'x;
        problem({"unknown mode ", mode});
      end
    endcase
    $display("mode %s, stuck-at cell %s", mode, plant ? "planted" : "absent");

    if (plant) begin
      dmc_macro_fault_pkg::fault_address = FAULT_ADDRESS;
      dmc_macro_fault_pkg::fault_bit = FAULT_BIT;
      dmc_macro_fault_pkg::fault_value = 1'b0;
      dmc_macro_fault_pkg::fault_enable = 1'b1;
    end

    // resets with every clock running
    tap = new(bench);
    #400;
    bench.trst_n = 1'b1;
    #13;
    bench.presetn = 1'b1;
    #7;
    bench.rst_n = 1'b1;
    repeat (40)
      @(posedge clk);

    // test access port alive
    tap.reset_by_tms();
    tap.shift_dr('0, 32, data);
    if (data[31:0] !== IDCODE_VALUE)
      problem($sformatf("IDCODE read 0x%08h, expected 0x%08h", data[31:0], IDCODE_VALUE));

    // start the run
    tap.shift_ir(INSTRUCTION_MBIST_CONTROL, captured);
    if (captured !== 4'b0001)
      problem($sformatf("instruction register captured %04b", captured));
    tap.shift_dr(64'd1, 1, data);
    $display("%0.3f ns: run started", $realtime);
    tap.idle(100);

    // status until done
    status = '0;
    tap.shift_ir(INSTRUCTION_MBIST_STATUS, captured);
    for (int i = 0; i < STATUS_READS; i++) begin
      tap.shift_dr('0, 21, data);
      status = data[20:0];
      if (status[0] === 1'b1)
        break;
      tap.idle(20);
    end
    $display("%0.3f ns: status 0x%06h (done %b, pass %b, fail flags %019b)", $realtime, status, status[0], status[1],
             status[20:2]);
    if (status[0] !== 1'b1)
      problem($sformatf("no done after %0d status reads", STATUS_READS));

    // alarm pin follows the result
    repeat (40)
      @(posedge clk);
    if (alarm_error !== (mode != "clean"))
      problem($sformatf("alarm_error is %b after the run", alarm_error));

    finish(status, expected);
  end

endmodule
