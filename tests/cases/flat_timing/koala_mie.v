// Top of five one-flop partitions in a row, with an inverter chain between
// u_bank0 and u_bank1 that the period leaves no room for
module koala_mie (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire bank0_q;
  wire stage1;
  wire stage2;
  wire stage3;
  wire stage4;
  wire bank1_q;
  wire bank2_q;
  wire bank3_q;

  koala_bank u_bank0 (.clk(clk), .d(data_in), .q(bank0_q));
  INVx1_ASAP7_75t_R inverter1 (.A(bank0_q), .Y(stage1));
  INVx1_ASAP7_75t_R inverter2 (.A(stage1), .Y(stage2));
  INVx1_ASAP7_75t_R inverter3 (.A(stage2), .Y(stage3));
  INVx1_ASAP7_75t_R inverter4 (.A(stage3), .Y(stage4));
  koala_bank u_bank1 (.clk(clk), .d(stage4), .q(bank1_q));
  koala_bank u_bank2 (.clk(clk), .d(bank1_q), .q(bank2_q));
  koala_bank u_bank3 (.clk(clk), .d(bank2_q), .q(bank3_q));
  koala_mac u_mac (.clk(clk), .d(bank3_q), .q(data_out));
endmodule
