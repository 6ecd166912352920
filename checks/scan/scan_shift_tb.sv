`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_PARTITION
  localparam string LEVEL = "dmc_channel";
  localparam int CHAINS = 10;
`else
  localparam string LEVEL = "cahow_dmc";
  localparam int CHAINS = 40;
`endif

  // Every chain shifts the sequence of an 11-bit maximal-length register, each from its own phase.
  // Two different places in the sequence neither agree nor differ for more than 11 bits in a row,
  // so a swapped, shortened or inverted chain shows at its output, and a cell out of place shows
  // within CELL_SAMPLES cycles.
  localparam int SEQUENCE_LENGTH = 2047;
  localparam int CHAIN_PHASE = 97;
  localparam int CHECKED_BITS = 123;
  localparam int CELL_SAMPLES = 16;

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

  bit pattern [SEQUENCE_LENGTH];

  // x^11 + x^2 + 1
  initial begin
    logic [10:0] state;
    state = 11'h001;
    foreach (pattern[i]) begin
      pattern[i] = state[0];
      state = {state[0] ^ state[2], state[10:1]};
    end
  end

  function automatic logic stream(int chain, int bit_index);
    return pattern[(bit_index + CHAIN_PHASE * chain) % SEQUENCE_LENGTH];
  endfunction

  // traced chains, handed-off chains and open keys
  int traced_length [CHAINS];
  int traced_parity [CHAINS];
  int length [CHAINS];
  int parity [CHAINS];
  int scan_in_port [CHAINS];
  int scan_out_port [CHAINS];
  int cells [CHAINS];
  bit cell_inversion [int];
  bit lockup_inversion [int];
  logic cell_probe [int];
  logic lockup_probe [int];
  string open_keys [$];

  // hierarchical references to every cell of the handed-off chains
`include "scan_probes.svh"

  function automatic int port_number(string name, string prefix);
    int number;
    if (name.len() < prefix.len() + 3 || name.substr(0, prefix.len()) != {prefix, "["} || name[name.len() - 1] != "]")
      return -1;
    number = name.substr(prefix.len() + 1, name.len() - 2).atoi();
    return number >= 0 && number < CHAINS ? number : -1;
  endfunction

  task automatic read_inputs();
    string shift_file;
    string chains_file;
    string pending_file;
    string line;
    string key;
    string in_name;
    string out_name;
    int handle;
    int chain;
    int chain_length;
    int chain_parity;
    int latch_count;
    int position;
    int inversion;

    if (!$value$plusargs("shift=%s", shift_file) || !$value$plusargs("pending=%s", pending_file)
        || !$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan shift: +shift=FILE, +chains=FILE and +pending=FILE are required");
    end
    foreach (length[c]) begin
      traced_length[c] = -1;
      length[c] = -1;
      cells[c] = 0;
    end
    handle = $fopen(shift_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot read %s", shift_file);
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_parity) != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: unreadable line in %s: %s", shift_file, line);
      end
      traced_length[chain] = chain_length;
      traced_parity[chain] = chain_parity;
    end
    $fclose(handle);
    foreach (traced_length[c]) begin
      if (traced_length[c] < 0) begin
        $fatal(1, "scan shift: %s has no line for chain %0d", shift_file, c);
      end
    end

    // chain definitions: ports, length and inversion of each chain, and the inversion at each cell
    handle = $fopen(chains_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot read %s", chains_file);
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s", key) != 1) begin
        continue;
      end
      case (key)
        "chain": begin
          if ($sscanf(line, "chain %d %s %s %d %d %d", chain, in_name, out_name, chain_length, latch_count,
                      chain_parity) != 6 || chain < 0 || chain >= CHAINS) begin
            $fatal(1, "scan shift: unreadable line in %s: %s", chains_file, line);
          end
          length[chain] = chain_length;
          parity[chain] = chain_parity;
          scan_in_port[chain] = port_number(in_name, "scan_in");
          scan_out_port[chain] = port_number(out_name, "scan_out");
          if (scan_in_port[chain] < 0 || scan_out_port[chain] < 0) begin
            $fatal(1, "scan shift: chain %0d runs from %s to %s", chain, in_name, out_name);
          end
        end
        "cell", "lockup": begin
          if ($sscanf(line, "%s %d %d %s %s %d", key, chain, position, in_name, out_name, inversion) != 6
              || chain < 0 || chain >= CHAINS || !(inversion inside {0, 1})) begin
            $fatal(1, "scan shift: unreadable line in %s: %s", chains_file, line);
          end
          if (key == "cell") begin
            cell_inversion[chain * 100000 + position] = inversion;
            cells[chain]++;
          end else begin
            lockup_inversion[chain * 100000 + position] = inversion;
          end
        end
        default: begin
        end
      endcase
    end
    $fclose(handle);
    foreach (length[c]) begin
      if (length[c] < 0) begin
        $fatal(1, "scan shift: %s has no chain %0d", chains_file, c);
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
  int wrong_cells [CHAINS];
  bit wrong_cell [int];
  bit wrong_lockup [int];

  initial begin
    int cycles;
    int passed_chains;
    int total_wrong_cells;
    int chain;
    int position;
    bit passed;
    bit agrees;
    logic expected;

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
    total_wrong_cells = 0;
    foreach (wrong_cells[c]) begin
      wrong_cells[c] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (length[c]) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[scan_out_port[c]])) begin
          first_known[c] = cycle;
        end
        if (length[c] > 0 && cycle >= length[c] && cycle < length[c] + CHECKED_BITS) begin
          checked[c]++;
          if (scan_out[scan_out_port[c]] !== (stream(c, cycle - length[c]) ^ logic'(parity[c]))) begin
            wrong[c]++;
          end
        end
      end

      // After n shifts the cell at position p holds the bit that entered at cycle n - p, as the
      // definitions invert it. A flop shows it inverted at QN, and a lockup latch, open while the
      // clock is low, passes the bit of the cell before it.
      if (cycle >= cycles - CELL_SAMPLES) begin
        #1;
        sample_cells();
        foreach (cell_inversion[key]) begin
          chain = key / 100000;
          position = key % 100000;
          expected = !(stream(chain, cycle - position) ^ logic'(cell_inversion[key]));
          if (!cell_probe.exists(key) || cell_probe[key] !== expected) begin
            wrong_cell[key] = 1'b1;
          end
        end
        foreach (lockup_inversion[key]) begin
          chain = key / 100000;
          position = key % 100000;
          expected = stream(chain, cycle - position) ^ logic'(lockup_inversion[key]);
          if (!lockup_probe.exists(key) || lockup_probe[key] !== expected) begin
            wrong_lockup[key] = 1'b1;
          end
        end
      end

      foreach (length[c]) begin
        scan_in[scan_in_port[c]] = stream(c, cycle);
      end
    end
    foreach (wrong_cell[key]) begin
      wrong_cells[key / 100000]++;
    end
    foreach (wrong_lockup[key]) begin
      wrong_cells[key / 100000]++;
    end

    // the definitions must also agree with the layout's own trace
    passed_chains = 0;
    foreach (length[c]) begin
      agrees = traced_length[c] == length[c] && traced_parity[c] == parity[c] && cells[c] == length[c];
      passed = length[c] > 0 && first_known[c] == length[c] && wrong[c] == 0 && checked[c] == CHECKED_BITS
        && wrong_cells[c] == 0 && agrees;
      passed_chains += passed;
      total_wrong_cells += wrong_cells[c];
      report($sformatf("shift_%0d", c), $sformatf("%0d", first_known[c]), $sformatf("%0d", length[c]), passed,
        $sformatf("scan_in[%0d] to scan_out[%0d], first known output after %0d cycles, %0d of %0d bits wrong, %s, %0d of %0d cells wrong%s",
          scan_in_port[c], scan_out_port[c], first_known[c], wrong[c], checked[c],
          parity[c] ? "inverting" : "not inverting", wrong_cells[c], cells[c],
          agrees ? "" : $sformatf(", the trace gives %0d cells, %s", traced_length[c],
                                  traced_parity[c] ? "inverting" : "not inverting")));
    end
    report("cells", $sformatf("%0d", total_wrong_cells), "0", total_wrong_cells == 0,
      $sformatf("%0d cells and %0d lockup latches of the definitions checked after the shift", cell_inversion.num(),
        lockup_inversion.num()));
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
