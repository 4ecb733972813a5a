// ----------------------------------------------------------------------------
// over_limit.v : netlist with half of its cells in SLVT
// ----------------------------------------------------------------------------
module stage (clk, d, q);
  input clk, d;
  output q;
  wire n1;
  INVx2_ASAP7_75t_SL u_inv (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule

module over_limit (clk, d, q);
  input clk, d;
  output q;
  wire n1, n2;
  stage u_first (.clk(clk), .d(d), .q(n1));
  stage u_second (.clk(clk), .d(n1), .q(n2));
  BUFx2_ASAP7_75t_SL u_out (.A(n2), .Y(q));
  BUFx2_ASAP7_75t_L u_spare (.A(1'b0), .Y());
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
