interface dmc_bench_if
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          pclk,
  input  logic                          tck,
  input  longint                        cycle,
  input  logic [NUM_CLIENTS-1:0]        link_ready,
  input  logic [NUM_CLIENTS-1:0]        cpl_valid,
  input  logic [NUM_CHANNELS-1:0]       dfi_cs,
  input  logic [NUM_CHANNELS-1:0]       dfi_wck_en,
  input  logic                          rdbus_out_valid,
  input  logic [NUM_CHANNELS-1:0]       dfi_lp_ctrl_req,
  input  logic [NUM_CHANNELS-1:0]       dfi_lp_ctrl_ack,
  input  logic                          alarm_error,
  input  logic                          alarm_warning,
  input  logic                          alarm_info,
  input  logic [31:0]                   apb_prdata,
  input  logic                          apb_pready,
  input  logic                          apb_pslverr,
  input  logic                          tdo,
  input  logic                          tdo_en
);

  logic power_on_n = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  logic tms = 1'b1;
  logic tdi = 1'b0;

  // added to the clk period while a test moves clk against pclk
  real clock_stretch_ns = 0.0;

  bit [NUM_CHANNELS-1:0] phy_update = '0;
  int controller_update_cycles = 12;

endinterface
