// GF(2^64) hash accumulator
module koala_gf64_hash (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [63:0] key,
  input  logic        block_valid,
  input  logic        block_last,
  input  logic [63:0] block,
  output logic        hash_valid,
  output logic [63:0] hash
);

  logic [63:0][63:0] key_power;
  logic [63:0][63:0] key_column;
  logic [63:0]       operand;
  logic [63:0]       product;
  logic              operand_open;
  logic              operand_final;
  logic              operand_clk;
  logic              hash_clk;

  // Row j is key * x^j mod (x^64 + x^4 + x^3 + x + 1). The rows depend only on the key, which is stable while the
  // engine is enabled, so the reduction leaves the accumulator loop and each product bit is one 64-input XOR tree.
  assign key_power[0] = key;

  for (genvar j = 1; j < 64; j++) begin : g_power
    assign key_power[j] = {key_power[j-1][62:0], 1'b0} ^ (key_power[j-1][63] ? 64'h1b : 64'h0);
  end

  for (genvar r = 0; r < 64; r++) begin : g_column
    for (genvar j = 0; j < 64; j++) begin : g_row
      assign key_column[r][j] = key_power[j][r];
    end
  end

  // multiply the operand by the key
  for (genvar r = 0; r < 64; r++) begin : g_product
    assign product[r] = ^(operand & key_column[r]);
  end

  // The operand register holds the running hash with the next block already added, so the multiply starts
  // straight from a flop. The first block of a line is taken alone, which restarts the hash. The blocks of a line
  // must come on consecutive cycles, because the product of the open operand is taken only in the next cycle.
  koala_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= (operand_open ? product : 64'd0) ^ block;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_open <= 1'b0;
      operand_final <= 1'b0;
      hash_valid <= 1'b0;
    end else begin
      operand_open <= block_valid && !block_last;
      operand_final <= block_valid && block_last;
      hash_valid <= operand_final;
    end
  end

  // keep the hash of the finished line
  koala_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (operand_final),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash <= product;
  end

endmodule
