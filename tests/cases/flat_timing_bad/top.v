module tiny_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire a_q;
  wire middle;
  tiny_block u_a (.clk(clk), .d(d), .q(a_q));
  BUFx2_ASAP7_75t_L wire_buf (.A(a_q), .Y(middle));
  tiny_block u_b (.clk(clk), .d(middle), .q(q));
endmodule
