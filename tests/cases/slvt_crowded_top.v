module cahow_dmc (a, y);
  input a;
  output [3:0] y;
  wire b;

  BUFx2_ASAP7_75t_R u_input (.A(a), .Y(b));
  dmc_channel u_ch0 (.a(b), .y(y[0]));
  dmc_channel u_ch1 (.a(b), .y(y[1]));
  dmc_channel u_ch2 (.a(b), .y(y[2]));
  dmc_channel u_ch3 (.a(b), .y(y[3]));
endmodule
