module power_window;

  timeunit 1ps;
  timeprecision 1ps;

  cahow_dmc_tb tb ();

  string window = "workload";
  string dump = "activity.vcd";
  bit opened = 1'b0;
  bit closed = 1'b0;
  logic active;

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("dump=%s", dump));
    $dumpfile(dump);
    $dumpvars(0, tb.dut);
  end

  // the workload window is the sustained traffic over which the bench measures throughput,
  // and the mbist window is the first March run, while the controller selects the BIST path
  assign active = window == "mbist" ? tb.dut.u_control.u_mbist.bus.select : dmc_tb_pkg::log_credits;

  always @(posedge tb.clk) begin
    if (!opened && active) begin
      opened <= 1'b1;
      $display("WINDOW %s opens at %0d ps", window, $time);
    end
    if (opened && !closed && !active) begin
      closed <= 1'b1;
      $display("WINDOW %s closes at %0d ps", window, $time);
    end
  end

endmodule
