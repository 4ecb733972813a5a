// ----------------------------------------------------------------------------
// untraced.v : the tree with a flop clocked from an undriven net
// ----------------------------------------------------------------------------
module clock_tree_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf;
  wire clk_far;
  wire clk_open;
  wire n0;
  wire n1;
  wire n2;

  BUFx4_ASAP7_75t_R root (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R far (.A(clk_leaf), .Y(clk_far));

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_leaf), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_leaf), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_R third (.CLK(clk_open), .D(n1), .QN(n2));

  // Last on the tree, so it would set the insertion if it were counted
  fakeregfile_128x64 memory (.rclk(clk_far), .wclk(clk_far), .wen_in(n2));

  INVx1_ASAP7_75t_R out (.A(n2), .Y(q));
endmodule
