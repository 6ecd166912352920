module dmc_channel (a, y);
  input a;
  output y;
  wire [2:0] n;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_second (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_third (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_R u_fourth (.A(n[2]), .Y(y));
endmodule
