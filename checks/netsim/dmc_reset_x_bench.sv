module dmc_reset_x_bench;

  import dmc_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ALARM_MASK = 12'h054;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'hFFC;
  localparam logic [31:0] ALARM_MASK_WRITTEN = 32'h0005_0615;
  localparam int SHOWN_LIMIT = 40;
  localparam int READY_LIMIT = 4000;
  localparam int IDLE_CYCLES = 300;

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

  // unknown output bits, each counted once
  bit checking = 1'b0;
  bit check_scan_out = 1'b0;
  bit unknown_seen[string];
  bit excluded_seen[string];
  longint samples = 0;

  function automatic void observe(input string name, input logic [RDBUS_WIDTH-1:0] value, input int width,
                                  input bit counted = 1'b1);
    string bit_name;
    for (int i = 0; i < width; i++) begin
      if (!$isunknown(value[i]))
        continue;
      bit_name = width == 1 ? name : $sformatf("%s[%0d]", name, i);
      if (!counted) begin
        excluded_seen[bit_name] = 1'b1;
        continue;
      end
      if (unknown_seen.exists(bit_name))
        continue;
      unknown_seen[bit_name] = 1'b1;
      if (unknown_seen.num() <= SHOWN_LIMIT)
        $display("%0.3f ns: %s is %b", $realtime, bit_name, value[i]);
    end
  endfunction

  // core outputs halfway through the cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({req_credit, link_ready, req_error, cpl_valid, dfi_address, dfi_cs, dfi_reset_n, dfi_wck_cs, dfi_wck_en,
                      dfi_wck_toggle, dfi_rddata_en, dfi_wrdata_en, dfi_init_start, dfi_ctrlupd_req, dfi_phyupd_ack,
                      dfi_lp_ctrl_req, rdbus_out_valid, alarm_error, alarm_warning, alarm_info})) begin
        for (int n = 0; n < NUM_CLIENTS; n++) begin
          observe($sformatf("cli%0d_req_credit", n), req_credit[n], NUM_CHANNELS);
          observe($sformatf("cli%0d_link_ready", n), link_ready[n], 1);
          observe($sformatf("cli%0d_req_error", n), req_error[n], 1);
          observe($sformatf("cli%0d_cpl_valid", n), cpl_valid[n], 1);
        end
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          observe($sformatf("dfi%0d_address", c), dfi_address[c], 14);
          observe($sformatf("dfi%0d_cs", c), dfi_cs[c], 1);
          observe($sformatf("dfi%0d_reset_n", c), dfi_reset_n[c], 1);
          observe($sformatf("dfi%0d_wck_cs", c), dfi_wck_cs[c], 1);
          observe($sformatf("dfi%0d_wck_en", c), dfi_wck_en[c], 1);
          observe($sformatf("dfi%0d_wck_toggle", c), dfi_wck_toggle[c], 2);
          observe($sformatf("dfi%0d_rddata_en", c), dfi_rddata_en[c], 1);
          observe($sformatf("dfi%0d_wrdata_en", c), dfi_wrdata_en[c], 1);
          observe($sformatf("dfi%0d_init_start", c), dfi_init_start[c], 1);
          observe($sformatf("dfi%0d_ctrlupd_req", c), dfi_ctrlupd_req[c], 1);
          observe($sformatf("dfi%0d_phyupd_ack", c), dfi_phyupd_ack[c], 1);
          observe($sformatf("dfi%0d_lp_ctrl_req", c), dfi_lp_ctrl_req[c], 1);
        end
        observe("rdbus_out_valid", rdbus_out_valid, 1);
        observe("alarm_error", alarm_error, 1);
        observe("alarm_warning", alarm_warning, 1);
        observe("alarm_info", alarm_info, 1);
      end

      // data buses only while their valid is high
      for (int n = 0; n < NUM_CLIENTS; n++)
        if (cpl_valid[n] === 1'b1)
          observe($sformatf("cli%0d_cpl_data", n), cpl_data[n], 24);
      if (rdbus_out_valid === 1'b1)
        observe("rdbus_out_data", rdbus_out_data, RDBUS_WIDTH);

      // in functional mode a stitched chain's last flop drives scan_out, and that flop may hold
      // data without a reset, so scan_out is counted only where it is tied
      observe("scan_out", scan_out, SCAN_CHAINS, check_scan_out);
    end
  end

  // APB outputs where the master takes them, read data only at the end of a read
  always @(posedge pclk) begin
    if (checking) begin
      observe("apb_pready", apb_pready, 1);
      observe("apb_pslverr", apb_pslverr, 1);
      if (bench.apb_psel && bench.apb_penable && !bench.apb_pwrite && apb_pready === 1'b1)
        observe("apb_prdata", apb_prdata, 32);
    end
  end

  // tdo is always driven, and is taken on the rising edge
  always @(posedge tck)
    if (checking)
      observe("tdo", tdo, 1);

  // a netlist routed before tdo_en was added lacks the port, and the run then says so
`ifdef NETSIM_TDO_EN
  always @(posedge tck)
    if (checking)
      observe("tdo_en", tdo_en, 1);
`else
  initial
    $display("netsim note: the top has no tdo_en port, so tdo_en is not checked");
`endif

  // verdict
  string key = "netsim/reset_x/rtl";

  task automatic finish(input string reason, input bit complete);
    $display("%0.3f ns: %s, %0d core samples, %0d unknown output bits", $realtime, reason, samples,
             unknown_seen.num());
    if (excluded_seen.num() > 0) begin
      string names;
      names = "";
      foreach (excluded_seen[name])
        names = {names, " ", name};
      $display("not counted in functional mode, unknown at some time:%s", names);
      $display("scan_out at the end, chain 39 first: %b", scan_out);
    end
    $display("%s %0d 0 %s", key, unknown_seen.num(), complete && unknown_seen.num() == 0 && samples > 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // a run that hangs ends with the bits seen so far and a fail
  initial begin
    #50us;
    finish("no end within 50 us", 1'b0);
  end

  initial begin
    dmc_apb_master apb;
    dmc_tap_driver tap;
    logic [31:0] data;
    logic [63:0] shifted;
    bit error;
    int waited;

    void'($value$plusargs("key=%s", key));
    check_scan_out = $test$plusargs("check_scan_out");
    apb = new(bench);
    tap = new(bench);

    // every reset asserted with the clocks running, checked once the resets have reached the outputs
    #120;
    checking = 1'b1;
    #180;
    bench.trst_n = 1'b1;
    #13;
    bench.presetn = 1'b1;

    // APB access while the core is still in reset
    apb.transfer(1'b0, ADDRESS_ID, '0, data, error);
    $display("%0.3f ns: ID during the core reset read 0x%08h, pslverr %b", $realtime, data, error);
    #37;
    bench.rst_n = 1'b1;

    // TAP reset by tms and IDCODE shifted out
    tap.reset_by_tms();
    tap.shift_dr('0, 32, shifted);
    $display("%0.3f ns: IDCODE 0x%08h", $realtime, shifted[31:0]);

    // idle until the links come up
    waited = 0;
    while (link_ready !== '1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("%0.3f ns: link_ready %b after %0d cycles out of reset", $realtime, link_ready, waited);

    // a few accesses, one of them refused
    apb.transfer(1'b0, ADDRESS_ID, '0, data, error);
    $display("%0.3f ns: ID 0x%08h, pslverr %b", $realtime, data, error);
    apb.transfer(1'b0, ADDRESS_STATUS, '0, data, error);
    $display("%0.3f ns: STATUS 0x%08h, pslverr %b", $realtime, data, error);
    apb.transfer(1'b1, ADDRESS_ALARM_MASK, ALARM_MASK_WRITTEN, data, error);
    apb.transfer(1'b0, ADDRESS_ALARM_MASK, '0, data, error);
    $display("%0.3f ns: ALARM_MASK 0x%08h, pslverr %b", $realtime, data, error);
    apb.transfer(1'b0, ADDRESS_UNMAPPED, '0, data, error);
    $display("%0.3f ns: unmapped 0x%03h read 0x%08h, pslverr %b", $realtime, ADDRESS_UNMAPPED, data, error);

    repeat (IDLE_CYCLES)
      @(posedge clk);
    finish("end of run", 1'b1);
  end

endmodule
