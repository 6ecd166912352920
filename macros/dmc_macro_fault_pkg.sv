package dmc_macro_fault_pkg;

  // planted stuck-at cell, set by the testbench
  bit fault_enable = 1'b0;
  bit [7:0] fault_address = '0;
  bit [4:0] fault_bit = '0;
  bit fault_value = 1'b0;

  // read data bit inverted in every fakeregfile_64x64, set by the testbench
  bit read_flip_enable = 1'b0;
  bit [5:0] read_flip_bit = '0;

endpackage
