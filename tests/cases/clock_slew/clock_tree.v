// Test input of the clock-path slew check (tests/clock_slew_test.sh): a clock port, two
// buffers of a tree and one register.
module clock_tree (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_root;
  wire clk_leaf;
  BUFx2_ASAP7_75t_R root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R leaf (.A(clk_root), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L register (.CLK(clk_leaf), .D(d), .QN(q));
endmodule
