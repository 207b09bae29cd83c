// Population count of 32 bits
module koala_format_count (
  input  logic [31:0] bits,
  output logic [5:0]  count
);

  logic [15:0][1:0] pairs;
  logic [7:0][2:0]  quads;
  logic [3:0][3:0]  octets;
  logic [1:0][4:0]  halves;

  // balanced adder tree
  always_comb begin
    for (int k = 0; k < 16; k++)
      pairs[k] = 2'(bits[2*k]) + 2'(bits[2*k + 1]);
    for (int k = 0; k < 8; k++)
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k + 1]);
    for (int k = 0; k < 4; k++)
      octets[k] = 4'(quads[2*k]) + 4'(quads[2*k + 1]);
    for (int k = 0; k < 2; k++)
      halves[k] = 5'(octets[2*k]) + 5'(octets[2*k + 1]);
  end

  assign count = 6'(halves[0]) + 6'(halves[1]);

endmodule
