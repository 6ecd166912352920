class dmc_apb_master;

  localparam int WAIT_LIMIT = 200;

  virtual dmc_bench_if bench;

  function new(virtual dmc_bench_if bench);
    this.bench = bench;
  endfunction

  // inputs change on the falling edge, results are taken on the rising edge
  task transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge bench.pclk);
    bench.apb_psel = 1'b1;
    bench.apb_penable = 1'b0;
    bench.apb_pwrite = write;
    bench.apb_paddr = address;
    bench.apb_pwdata = write ? data : 32'($urandom());
    @(negedge bench.pclk);
    bench.apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge bench.pclk);
      if (bench.apb_pready)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        dmc_tb_pkg::fail($sformatf("apb: no pready within %0d cycles at 0x%03h", WAIT_LIMIT, address));
        break;
      end
    end
    read_data = bench.apb_prdata;
    error = bench.apb_pslverr;

    // a refused read returns 0, whatever refused it
    if (error && !write && read_data != '0)
      dmc_tb_pkg::fail($sformatf("apb: read of 0x%03h refused with pslverr returned 0x%08h, expected 0", address,
                                 read_data));

    // leave the bus idle unless the next transfer starts on the coming falling edge
    #1;
    bench.apb_psel = 1'b0;
    bench.apb_penable = 1'b0;
    bench.apb_paddr = 12'($urandom());
  endtask

  task write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, address, data, unused, error);
    if (error)
      dmc_tb_pkg::fail($sformatf("apb: write 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, '0, data, error);
    if (error)
      dmc_tb_pkg::fail($sformatf("apb: read of 0x%03h ended with pslverr", address));
  endtask

  task expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      dmc_tb_pkg::fail($sformatf("apb: %s at 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                                 data, expected, mask));
  endtask

endclass
