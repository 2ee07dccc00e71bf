module tiny_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_L in_buf (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L state_reg (.CLK(clk), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_L out_buf (.A(n2), .Y(q));
endmodule
