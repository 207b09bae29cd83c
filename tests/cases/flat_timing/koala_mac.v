// One-flop stand-in for the MAC partition
module koala_mac (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .QN(q));
endmodule
