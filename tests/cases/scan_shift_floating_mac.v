// Small MAC netlist whose chain 3 breaks in shift: its middle flop's SE is undriven
module koala_mac (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire chain0_a;
  wire chain0_b;
  wire chain1_a;
  wire chain1_b;
  wire chain2_a;
  wire chain2_b;
  wire chain3_a;
  wire chain3_b;
  wire chain3_enable;
  wire chain4_a;
  wire chain4_b;
  wire chain5_a;
  wire chain5_b;
  wire chain6_a;
  wire chain6_b;
  wire chain7_a;
  wire chain7_b;

  SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_a));
  SDFHx1_ASAP7_75t_R chain0_middle (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_a), .QN(chain0_b));
  SDFHx1_ASAP7_75t_R chain0_last (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_b), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_a));
  SDFHx1_ASAP7_75t_R chain1_middle (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_a), .QN(chain1_b));
  SDFHx1_ASAP7_75t_R chain1_last (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_b), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_a));
  SDFHx1_ASAP7_75t_R chain2_middle (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_a), .QN(chain2_b));
  SDFHx1_ASAP7_75t_R chain2_last (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain2_b), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_a));
  SDFHx1_ASAP7_75t_R chain3_middle (.CLK(clk), .D(1'b0), .SE(chain3_enable), .SI(chain3_a), .QN(chain3_b));
  SDFHx1_ASAP7_75t_R chain3_last (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain3_b), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_a));
  SDFHx1_ASAP7_75t_R chain4_middle (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_a), .QN(chain4_b));
  SDFHx1_ASAP7_75t_R chain4_last (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain4_b), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_a));
  SDFHx1_ASAP7_75t_R chain5_middle (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_a), .QN(chain5_b));
  SDFHx1_ASAP7_75t_R chain5_last (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain5_b), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_a));
  SDFHx1_ASAP7_75t_R chain6_middle (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_a), .QN(chain6_b));
  SDFHx1_ASAP7_75t_R chain6_last (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_b), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_a));
  SDFHx1_ASAP7_75t_R chain7_middle (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_a), .QN(chain7_b));
  SDFHx1_ASAP7_75t_R chain7_last (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_b), .QN(scan_out[7]));

endmodule
