module tiny_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;

  BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_Q u_missing (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk), .D(n2), .QN(y));
endmodule
