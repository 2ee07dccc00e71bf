module tiny_scan (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire in0;
  wire q0;
  wire q1;
  wire q1_n;
  wire q2;
  wire gated_clk;
  wire p0;
  wire p1;
  BUFx2_ASAP7_75t_L in_buf (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(q2), .SE(scan_en), .SI(in0), .QN(q0));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_L chain_inv (.A(q1), .Y(q1_n));
  SDFHx1_ASAP7_75t_L third (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_n), .QN(q2));
  BUFx2_ASAP7_75t_L out_buf (.A(q2), .Y(scan_out[0]));
  // the gate's test enable is tied low, so chain 1 never shifts
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L gated_first (.CLK(gated_clk), .D(p1), .SE(scan_en), .SI(scan_in[1]), .QN(p0));
  SDFHx1_ASAP7_75t_L gated_second (.CLK(gated_clk), .D(p0), .SE(scan_en), .SI(p0), .QN(p1));
  assign scan_out[1] = p1;
endmodule
