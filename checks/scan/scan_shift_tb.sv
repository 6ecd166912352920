`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_PARTITION
  localparam string LEVEL = "dmc_channel";
  localparam int CHAINS = 10;
`else
  localparam string LEVEL = "cahow_dmc";
  localparam int CHAINS = 40;
`endif

  // Each chain shifts an alternating stream with one bit in every 41 inverted, at a phase that is
  // the chain's number, so a swapped, shortened or inverted chain shows at its output.
  localparam int MARKER_PERIOD = 41;
  localparam int CHECKED_BITS = 3 * MARKER_PERIOD;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // clk and pclk in phase, the TAP held in reset
`ifdef SCAN_PARTITION
  dmc_channel dut (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  cahow_dmc dut (
    .clk(clk),
    .pclk(clk),
    .tck(1'b0),
    .trst_n(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  function automatic logic stream(int chain, int bit_index);
    return logic'(bit_index % 2) ^ logic'(bit_index % MARKER_PERIOD == chain);
  endfunction

  // traced chains and open keys
  int length [CHAINS];
  int parity [CHAINS];
  string open_keys [$];

  task automatic read_inputs();
    string shift_file;
    string pending_file;
    string line;
    string key;
    int handle;
    int chain;
    int chain_length;
    int chain_parity;

    if (!$value$plusargs("shift=%s", shift_file) || !$value$plusargs("pending=%s", pending_file)) begin
      $fatal(1, "scan shift: +shift=FILE and +pending=FILE are required");
    end
    foreach (length[c]) begin
      length[c] = -1;
    end
    handle = $fopen(shift_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot read %s", shift_file);
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_parity) != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: unreadable line in %s: %s", shift_file, line);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity;
    end
    $fclose(handle);
    foreach (length[c]) begin
      if (length[c] < 0) begin
        $fatal(1, "scan shift: %s has no line for chain %0d", shift_file, c);
      end
    end

    handle = $fopen(pending_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot read %s", pending_file);
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s", key) == 1) begin
        open_keys.push_back(key);
      end
    end
    $fclose(handle);
  endtask

  int failures = 0;
  int open_items = 0;

  function automatic void report(string item, string figure, string limit, bit passed, string note);
    string key;
    string line;
    bit listed;

    key = $sformatf("scan/%s/%s", LEVEL, item);
    listed = 0;
    foreach (open_keys[i]) begin
      if (open_keys[i] == key) begin
        listed = 1;
      end
    end
    line = $sformatf("%s %s %s %s", key, figure, limit, passed ? "PASS" : "FAIL");
    if (passed && listed) begin
      line = {line, " (passes, but still stands in signoff/pending)"};
      failures++;
    end else if (listed) begin
      line = {line, " (open in signoff/pending)"};
      open_items++;
    end else if (!passed) begin
      failures++;
    end
    $display("%s", line);
    if (note != "") begin
      $display("  %s", note);
    end
  endfunction

  // per-chain results
  int first_known [CHAINS];
  int wrong [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycles;
    int passed_chains;
    bit passed;

    read_inputs();
    cycles = 0;
    foreach (length[c]) begin
      first_known[c] = -1;
      wrong[c] = 0;
      checked[c] = 0;
      cycles = (length[c] > cycles) ? length[c] : cycles;
    end
    cycles += CHECKED_BITS;

    // The flops start unknown, so a chain's output must stay unknown until the first bit has
    // passed all its flops, and then follow the stream.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (length[c]) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
          first_known[c] = cycle;
        end
        if (length[c] > 0 && cycle >= length[c] && cycle < length[c] + CHECKED_BITS) begin
          checked[c]++;
          if (scan_out[c] !== (stream(c, cycle - length[c]) ^ logic'(parity[c]))) begin
            wrong[c]++;
          end
        end
      end
      foreach (scan_in[c]) begin
        scan_in[c] = stream(c, cycle);
      end
    end

    passed_chains = 0;
    foreach (length[c]) begin
      passed = length[c] > 0 && first_known[c] == length[c] && wrong[c] == 0 && checked[c] == CHECKED_BITS;
      passed_chains += passed;
      report($sformatf("shift_%0d", c), $sformatf("%0d", first_known[c]), $sformatf("%0d", length[c]), passed,
        $sformatf("first known output after %0d cycles, %0d of %0d bits wrong, %s",
          first_known[c], wrong[c], checked[c], parity[c] ? "inverting" : "not inverting"));
    end
    report("shift", $sformatf("%0d", passed_chains), $sformatf("%0d", CHAINS), passed_chains == CHAINS, "");

    if (failures > 0) begin
      $fatal(1, "scan shift %s: %0d failed", LEVEL, failures);
    end
    if (open_items > 0) begin
      $display("scan shift %s: passed, %0d open in signoff/pending", LEVEL, open_items);
    end else begin
      $display("scan shift %s: passed", LEVEL);
    end
    $finish;
  end

endmodule
