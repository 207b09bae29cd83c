// One-flop stand-in for the bank partition
module koala_bank (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .QN(q));
endmodule
