// MAC partition
module koala_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [63:0]  key_hash,
  input  logic [127:0] key_cipher,
  input  logic [511:0] line_data,
  input  logic         mac_in_valid,
  input  logic [32:0]  mac_in_addr,
  input  logic [63:0]  mac_in_counter,
  input  logic [4:0]   mac_in_ctx,
  output logic         mac_in_credit,
  output logic         mac_out_valid,
  output logic [63:0]  mac_out_mac,
  output logic         mac_out_match,
  output logic [4:0]   mac_out_ctx
);

  logic         reset_n;
  logic         reset;
  logic [63:0]  hash_key;
  logic [127:0] cipher_key;
  logic         block_valid;
  logic         block_last;
  logic [63:0]  block;
  logic [63:0]  tag;
  logic [4:0]   tag_context;
  logic         hash_valid;
  logic [63:0]  hash;

  // Scan stitching inserts the chains, so the RTL leaves the outputs at 0.
  assign scan_out = 8'd0;

  // register the reset at the boundary
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  // Register the keys at the boundary. These flops stay off the scan chains and clear while test_mode
  // or scan_en is 1.
  always_ff @(posedge clk) begin
    if (test_mode || scan_en) begin
      hash_key <= '0;
      cipher_key <= '0;
    end else begin
      hash_key <= key_hash;
      cipher_key <= key_cipher;
    end
  end

  // buffer lines and issue blocks
  koala_mac_input u_input (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .line_data       (line_data),
    .in_valid        (mac_in_valid),
    .in_addr         (mac_in_addr),
    .in_counter      (mac_in_counter),
    .in_context      (mac_in_ctx),
    .credit          (mac_in_credit),
    .block_valid     (block_valid),
    .block_last      (block_last),
    .block           (block),
    .tag             (tag),
    .tag_context     (tag_context)
  );

  // hash one block a cycle
  koala_gf64_hash u_hash (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .key         (hash_key),
    .block_valid (block_valid),
    .block_last  (block_last),
    .block       (block),
    .hash_valid  (hash_valid),
    .hash        (hash)
  );

  // encrypt the hash and compare with the stored tag
  koala_prince u_prince (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .key            (cipher_key),
    .start          (hash_valid),
    .plaintext      (hash),
    .tag            (tag),
    .tag_context    (tag_context),
    .result_valid   (mac_out_valid),
    .result         (mac_out_mac),
    .result_match   (mac_out_match),
    .result_context (mac_out_ctx)
  );

endmodule
