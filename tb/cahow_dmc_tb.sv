module cahow_dmc_tb;

  import dmc_pkg::*;
  import dmc_tb_pkg::*;

  // clocks
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  longint cycle = 0;

  initial
    void'($value$plusargs("period_ns=%f", period_ns));

  always #((period_ns + bench.clock_stretch_ns) / 2.0) clk = ~clk;
  always #5 pclk = ~pclk;
  always #20 tck = ~tck;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ports
  logic [NUM_CLIENTS-1:0] req_valid;
  logic [NUM_CLIENTS-1:0][79:0] req_data;
  logic [NUM_CLIENTS-1:0][3:0] req_credit;
  logic [NUM_CLIENTS-1:0] req_error;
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
  logic [NUM_CHANNELS-1:0] dfi_init_complete;
  logic [NUM_CHANNELS-1:0] dfi_ctrlupd_req;
  logic [NUM_CHANNELS-1:0] dfi_ctrlupd_ack;
  logic [NUM_CHANNELS-1:0] dfi_phyupd_req;
  logic [NUM_CHANNELS-1:0] dfi_phyupd_ack;
  logic [NUM_CHANNELS-1:0] dfi_lp_ctrl_req;
  logic [NUM_CHANNELS-1:0] dfi_lp_ctrl_ack;

  logic rdbus_in_valid = 1'b0;
  logic [RDBUS_WIDTH-1:0] rdbus_in_data = '0;
  logic rdbus_out_valid;
  logic [RDBUS_WIDTH-1:0] rdbus_out_data;

  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tdo;
  logic tdo_en;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
    .dfi_lp_ctrl_ack(dfi_lp_ctrl_ack),
    .alarm_error(alarm_error),
    .alarm_warning(alarm_warning),
    .alarm_info(alarm_info),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  // Copy the test's pin values into module variables on every falling clk edge, because the
  // simulator does not always re-evaluate the design's logic when a class writes an interface
  // variable. The test changes no pin at a falling clk edge, and the design samples none there.
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  always @(negedge clk) begin
    rst_n = bench.rst_n;
    presetn = bench.presetn;
    trst_n = bench.trst_n;
    tms = bench.tms;
    tdi = bench.tdi;
    apb_psel = bench.apb_psel;
    apb_penable = bench.apb_penable;
    apb_pwrite = bench.apb_pwrite;
    apb_paddr = bench.apb_paddr;
    apb_pwdata = bench.apb_pwdata;
  end

  cahow_dmc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .cli0_req_valid(req_valid[0]),
    .cli0_req_data(req_data[0]),
    .cli0_req_credit(req_credit[0]),
    .cli0_req_error(req_error[0]),
    .cli0_link_ready(link_ready[0]),
    .cli0_cpl_valid(cpl_valid[0]),
    .cli0_cpl_data(cpl_data[0]),
    .cli1_req_valid(req_valid[1]),
    .cli1_req_data(req_data[1]),
    .cli1_req_credit(req_credit[1]),
    .cli1_req_error(req_error[1]),
    .cli1_link_ready(link_ready[1]),
    .cli1_cpl_valid(cpl_valid[1]),
    .cli1_cpl_data(cpl_data[1]),
    .cli2_req_valid(req_valid[2]),
    .cli2_req_data(req_data[2]),
    .cli2_req_credit(req_credit[2]),
    .cli2_req_error(req_error[2]),
    .cli2_link_ready(link_ready[2]),
    .cli2_cpl_valid(cpl_valid[2]),
    .cli2_cpl_data(cpl_data[2]),
    .cli3_req_valid(req_valid[3]),
    .cli3_req_data(req_data[3]),
    .cli3_req_credit(req_credit[3]),
    .cli3_req_error(req_error[3]),
    .cli3_link_ready(link_ready[3]),
    .cli3_cpl_valid(cpl_valid[3]),
    .cli3_cpl_data(cpl_data[3]),
    .cli4_req_valid(req_valid[4]),
    .cli4_req_data(req_data[4]),
    .cli4_req_credit(req_credit[4]),
    .cli4_req_error(req_error[4]),
    .cli4_link_ready(link_ready[4]),
    .cli4_cpl_valid(cpl_valid[4]),
    .cli4_cpl_data(cpl_data[4]),
    .cli5_req_valid(req_valid[5]),
    .cli5_req_data(req_data[5]),
    .cli5_req_credit(req_credit[5]),
    .cli5_req_error(req_error[5]),
    .cli5_link_ready(link_ready[5]),
    .cli5_cpl_valid(cpl_valid[5]),
    .cli5_cpl_data(cpl_data[5]),
    .cli6_req_valid(req_valid[6]),
    .cli6_req_data(req_data[6]),
    .cli6_req_credit(req_credit[6]),
    .cli6_req_error(req_error[6]),
    .cli6_link_ready(link_ready[6]),
    .cli6_cpl_valid(cpl_valid[6]),
    .cli6_cpl_data(cpl_data[6]),
    .cli7_req_valid(req_valid[7]),
    .cli7_req_data(req_data[7]),
    .cli7_req_credit(req_credit[7]),
    .cli7_req_error(req_error[7]),
    .cli7_link_ready(link_ready[7]),
    .cli7_cpl_valid(cpl_valid[7]),
    .cli7_cpl_data(cpl_data[7]),
    .dfi0_address(dfi_address[0]),
    .dfi0_cs(dfi_cs[0]),
    .dfi0_reset_n(dfi_reset_n[0]),
    .dfi0_wck_cs(dfi_wck_cs[0]),
    .dfi0_wck_en(dfi_wck_en[0]),
    .dfi0_wck_toggle(dfi_wck_toggle[0]),
    .dfi0_rddata_en(dfi_rddata_en[0]),
    .dfi0_wrdata_en(dfi_wrdata_en[0]),
    .dfi0_init_start(dfi_init_start[0]),
    .dfi0_init_complete(dfi_init_complete[0]),
    .dfi0_ctrlupd_req(dfi_ctrlupd_req[0]),
    .dfi0_ctrlupd_ack(dfi_ctrlupd_ack[0]),
    .dfi0_phyupd_req(dfi_phyupd_req[0]),
    .dfi0_phyupd_ack(dfi_phyupd_ack[0]),
    .dfi0_lp_ctrl_req(dfi_lp_ctrl_req[0]),
    .dfi0_lp_ctrl_ack(dfi_lp_ctrl_ack[0]),
    .dfi1_address(dfi_address[1]),
    .dfi1_cs(dfi_cs[1]),
    .dfi1_reset_n(dfi_reset_n[1]),
    .dfi1_wck_cs(dfi_wck_cs[1]),
    .dfi1_wck_en(dfi_wck_en[1]),
    .dfi1_wck_toggle(dfi_wck_toggle[1]),
    .dfi1_rddata_en(dfi_rddata_en[1]),
    .dfi1_wrdata_en(dfi_wrdata_en[1]),
    .dfi1_init_start(dfi_init_start[1]),
    .dfi1_init_complete(dfi_init_complete[1]),
    .dfi1_ctrlupd_req(dfi_ctrlupd_req[1]),
    .dfi1_ctrlupd_ack(dfi_ctrlupd_ack[1]),
    .dfi1_phyupd_req(dfi_phyupd_req[1]),
    .dfi1_phyupd_ack(dfi_phyupd_ack[1]),
    .dfi1_lp_ctrl_req(dfi_lp_ctrl_req[1]),
    .dfi1_lp_ctrl_ack(dfi_lp_ctrl_ack[1]),
    .dfi2_address(dfi_address[2]),
    .dfi2_cs(dfi_cs[2]),
    .dfi2_reset_n(dfi_reset_n[2]),
    .dfi2_wck_cs(dfi_wck_cs[2]),
    .dfi2_wck_en(dfi_wck_en[2]),
    .dfi2_wck_toggle(dfi_wck_toggle[2]),
    .dfi2_rddata_en(dfi_rddata_en[2]),
    .dfi2_wrdata_en(dfi_wrdata_en[2]),
    .dfi2_init_start(dfi_init_start[2]),
    .dfi2_init_complete(dfi_init_complete[2]),
    .dfi2_ctrlupd_req(dfi_ctrlupd_req[2]),
    .dfi2_ctrlupd_ack(dfi_ctrlupd_ack[2]),
    .dfi2_phyupd_req(dfi_phyupd_req[2]),
    .dfi2_phyupd_ack(dfi_phyupd_ack[2]),
    .dfi2_lp_ctrl_req(dfi_lp_ctrl_req[2]),
    .dfi2_lp_ctrl_ack(dfi_lp_ctrl_ack[2]),
    .dfi3_address(dfi_address[3]),
    .dfi3_cs(dfi_cs[3]),
    .dfi3_reset_n(dfi_reset_n[3]),
    .dfi3_wck_cs(dfi_wck_cs[3]),
    .dfi3_wck_en(dfi_wck_en[3]),
    .dfi3_wck_toggle(dfi_wck_toggle[3]),
    .dfi3_rddata_en(dfi_rddata_en[3]),
    .dfi3_wrdata_en(dfi_wrdata_en[3]),
    .dfi3_init_start(dfi_init_start[3]),
    .dfi3_init_complete(dfi_init_complete[3]),
    .dfi3_ctrlupd_req(dfi_ctrlupd_req[3]),
    .dfi3_ctrlupd_ack(dfi_ctrlupd_ack[3]),
    .dfi3_phyupd_req(dfi_phyupd_req[3]),
    .dfi3_phyupd_ack(dfi_phyupd_ack[3]),
    .dfi3_lp_ctrl_req(dfi_lp_ctrl_req[3]),
    .dfi3_lp_ctrl_ack(dfi_lp_ctrl_ack[3]),

    .rdbus_in_valid(rdbus_in_valid),
    .rdbus_in_data(rdbus_in_data),
    .rdbus_out_valid(rdbus_out_valid),
    .rdbus_out_data(rdbus_out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .alarm_error(alarm_error),
    .alarm_warning(alarm_warning),
    .alarm_info(alarm_info)
  );

  // bench components
  for (genvar n = 0; n < NUM_CLIENTS; n++) begin : client
    dmc_client_link #(.CLIENT(n)) u_link (
      .clk(clk),
      .cycle(cycle),
      .link_ready(link_ready[n]),
      .credit(req_credit[n]),
      .req_error(req_error[n]),
      .req_valid(req_valid[n]),
      .req_data(req_data[n])
    );
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : channel
    dmc_dfi_phy #(.CHANNEL(c)) u_phy (
      .clk(clk),
      .power_on_n(bench.power_on_n),
      .cycle(cycle),
      .dfi_cs(dfi_cs[c]),
      .dfi_reset_n(dfi_reset_n[c]),
      .dfi_init_start(dfi_init_start[c]),
      .dfi_init_complete(dfi_init_complete[c]),
      .dfi_ctrlupd_req(dfi_ctrlupd_req[c]),
      .dfi_ctrlupd_ack(dfi_ctrlupd_ack[c]),
      .dfi_phyupd_req(dfi_phyupd_req[c]),
      .dfi_phyupd_ack(dfi_phyupd_ack[c]),
      .dfi_lp_ctrl_req(dfi_lp_ctrl_req[c]),
      .dfi_lp_ctrl_ack(dfi_lp_ctrl_ack[c]),
      .phy_update(bench.phy_update[c]),
      .controller_update_cycles(bench.controller_update_cycles)
    );

    dmc_dram_model #(.CHANNEL(c)) u_dram (
      .clk(clk),
      .cycle(cycle),
      .rst_n(rst_n),
      .dfi_init_complete(dfi_init_complete[c]),
      .dfi_address(dfi_address[c]),
      .dfi_cs(dfi_cs[c]),
      .dfi_wck_cs(dfi_wck_cs[c]),
      .dfi_wck_en(dfi_wck_en[c]),
      .dfi_wck_toggle(dfi_wck_toggle[c]),
      .dfi_rddata_en(dfi_rddata_en[c]),
      .dfi_wrdata_en(dfi_wrdata_en[c]),
      .dfi_lp_ctrl_req(dfi_lp_ctrl_req[c])
    );
  end

  dmc_reference_model u_model (
    .clk(clk),
    .cycle(cycle),
    .req_valid(req_valid),
    .req_data(req_data),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data)
  );

  dmc_slot_monitor u_slots (
    .clk(clk),
    .cycle(cycle)
  );

  dmc_latency_monitor u_latency (
    .clk(clk),
    .cycle(cycle)
  );

  // TAP controller followed from tms, for tdo_en
  localparam int TAP_RELEASE_EDGES = 2;

  tap_state_t tap_state = TAP_TEST_LOGIC_RESET;
  int tap_release_edges = 0;
  realtime tck_fell = -1.0;

  always @(negedge tck)
    tck_fell = $realtime;

  // The TAP stays in Test-Logic-Reset for the first two rising edges after trst_n rises. The
  // bench releases trst_n far from a rising edge, so the TAP follows tms from the third.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_TEST_LOGIC_RESET;
      tap_release_edges <= 0;
    end else begin
      if (outputs_valid) begin
        if (tdo_en !== tap_shifting(tap_state))
          fail($sformatf("tap: tdo_en %b in %s", tdo_en, tap_state.name()));
        tap_states_checked[tap_state] = 1'b1;
      end
      if (tap_release_edges < TAP_RELEASE_EDGES)
        tap_release_edges <= tap_release_edges + 1;
      else
        tap_state <= tap_next(tap_state, tms);
    end
  end

  // both TAP outputs move only on a falling tck edge, or fall with trst_n
  always @(tdo_en or tdo)
    if (outputs_valid && trst_n && $realtime != tck_fell)
      fail($sformatf("tap: tdo_en %b tdo %b changed at %0.3f ns, last falling tck edge at %0.3f ns", tdo_en, tdo,
                     $realtime, tck_fell));

  always @(negedge trst_n) begin
    #1;
    if (outputs_valid && tdo_en !== 1'b0)
      fail($sformatf("tap: tdo_en %b 1 ns after trst_n fell", tdo_en));
  end

  // the core leaves reset when every link is ready
  always @(posedge clk)
    if (core_in_reset && bench.rst_n && link_ready == '1)
      core_in_reset = 1'b0;

  // read-return bus: two register stages under the core reset
  logic [1:0] rdbus_valid_history = '0;
  logic [1:0][RDBUS_WIDTH-1:0] rdbus_data_history;
  int rdbus_checked = 0;

  always @(posedge clk) begin
    if (!core_in_reset && outputs_valid) begin
      if (rdbus_out_valid != rdbus_valid_history[1])
        fail($sformatf("read-return bus: valid %0b, expected %0b two cycles after the input", rdbus_out_valid,
                       rdbus_valid_history[1]));
      else if (rdbus_valid_history[1] && rdbus_out_data != rdbus_data_history[1])
        fail("read-return bus: data differs from the input two cycles before");
      else
        rdbus_checked++;
    end
    rdbus_valid_history <= {rdbus_valid_history[0], rdbus_in_valid};
    rdbus_data_history <= {rdbus_data_history[0], rdbus_in_data};
    rdbus_in_valid <= 1'($urandom_range(0, 1));
    if ($urandom_range(0, 1) == 0)
      for (int i = 0; i < RDBUS_WIDTH / 32; i++)
        rdbus_in_data[i * 32 +: 32] <= $urandom();
  end

  // random traffic source
  always @(posedge clk)
    for (int n = 0; n < NUM_CLIENTS; n++)
      while (traffic_on[n] && traffic_channels[n] != '0 && queued(n) < 6
             && queued(n) + outstanding[n].size() < traffic_limit)
        push_random(n);

  // verdict
  task automatic finish_run();
    string line;
    line = "latency largest";
    for (int n = 0; n < NUM_CLIENTS; n++)
      line = {line, $sformatf(" %0d", latency_largest[n])};
    note($sformatf("%s (%0d checked)", line, latency_checked));
    begin
      int accepted;
      int completed;
      int dropped;
      accepted = 0;
      completed = 0;
      dropped = 0;
      for (int n = 0; n < NUM_CLIENTS; n++) begin
        accepted += accepted_count[n];
        completed += completed_count[n];
        dropped += dropped_count[n];
      end
      note($sformatf("requests taken %0d, completed %0d, dropped at the ingress %0d", accepted, completed, dropped));
    end
    note($sformatf("drops: largest latency %0d cycles, waits behind column completions %0d, behind other drops %0d",
                   drop_latency_largest, drop_waits_behind_columns, drop_waits_behind_drops));
    note($sformatf("completions %0d, column commands %0d, owner accesses %0d, backfills %0d, window ends %0d, bus words %0d",
                   completion_total, column_total, owner_accesses, backfills, boundaries, rdbus_checked));
    note($sformatf("commands per channel %0d %0d %0d %0d, refreshes %0d %0d %0d %0d", command_count[0],
                   command_count[1], command_count[2], command_count[3], refresh_count[0], refresh_count[1],
                   refresh_count[2], refresh_count[3]));
    note($sformatf("controller updates %0d %0d %0d %0d, PHY updates granted %0d %0d %0d %0d", controller_updates[0],
                   controller_updates[1], controller_updates[2], controller_updates[3], phy_grants[0], phy_grants[1],
                   phy_grants[2], phy_grants[3]));
    check_completion_queues();
    check_drop_turn();
    summarise_errors();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  real watchdog_ns = 250000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

  // test sequence
  initial begin
    dmc_test test;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s seed %0d", test_name, seed));
    test = new(bench);
    fork
      test.run(test_name, seed);
      wait (give_up);
    join_any
    if (give_up)
      note("the schedule cannot run, so the run ends here");
    finish_run();
  end

endmodule
