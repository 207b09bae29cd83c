// Minor counter decoder
module koala_format_decode (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [7:0]   format_tag,
  input  logic [383:0] minor_field,
  input  logic [6:0]   slot,
  output logic [383:0] field_q,
  output logic [7:0]   minor,
  output logic [7:0]   count
);

  import koala_pkg::*;

  localparam int CHUNKS = 4;
  localparam int CHUNK_BITS = 128 / CHUNKS;

  logic                   base_delta;
  logic                   zero_compressed;
  logic [127:0]           uniform_nonzero;
  logic [127:0]           base_delta_nonzero;
  logic [127:0]           below_slot;
  logic [127:0]           masked_map;
  logic [CHUNKS-1:0][5:0] map_partial;
  logic [CHUNKS-1:0][5:0] uniform_partial;
  logic [CHUNKS-1:0][5:0] base_delta_partial;
  logic [CHUNKS-1:0][5:0] partial;

  logic                   stage_clk;
  logic                   base_delta_q;
  logic                   zero_compressed_q;
  logic [6:0]             slot_q;
  logic [CHUNKS-1:0][5:0] partial_q;

  logic [7:0]             total;
  logic [2:0]             uniform_minor;
  logic [23:0]            group;
  logic [1:0]             delta;
  logic [7:0]             packed_value;
  logic [7:0]             zero_compressed_minor;

  // decode the format tag
  assign base_delta = format_tag == FORMAT_BASE_DELTA;
  assign zero_compressed = format_tag == FORMAT_ZERO_COMPRESSED;

  // flag nonzero minors
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      uniform_nonzero[i] = |minor_field[3*i +: 3];
      base_delta_nonzero[i] = (|minor_field[24*(i/8) +: 8]) |
                              (|minor_field[24*(i/8) + 8 + 2*(i%8) +: 2]);
    end
  end

  // mask the map below the slot
  always_comb begin
    for (int i = 0; i < 128; i++)
      below_slot[i] = 4'(i / 8) < slot[6:3] || (4'(i / 8) == slot[6:3] && 3'(i % 8) < slot[2:0]);
  end

  assign masked_map = minor_field[127:0] & below_slot;

  // Each format's vector is counted and the format picks one count afterwards, which keeps
  // the format select out of the first half.
  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    koala_format_count u_map_count (
      .bits  (masked_map[CHUNK_BITS*c +: CHUNK_BITS]),
      .count (map_partial[c])
    );

    koala_format_count u_uniform_count (
      .bits  (uniform_nonzero[CHUNK_BITS*c +: CHUNK_BITS]),
      .count (uniform_partial[c])
    );

    koala_format_count u_base_delta_count (
      .bits  (base_delta_nonzero[CHUNK_BITS*c +: CHUNK_BITS]),
      .count (base_delta_partial[c])
    );
  end

  assign partial = zero_compressed ? map_partial : base_delta ? base_delta_partial : uniform_partial;

  koala_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    field_q <= minor_field;
    base_delta_q <= base_delta;
    zero_compressed_q <= zero_compressed;
    slot_q <= slot;
    partial_q <= partial;
  end

  // add the partial counts
  assign total = (8'(partial_q[0]) + 8'(partial_q[1])) + (8'(partial_q[2]) + 8'(partial_q[3]));

  // extract the minor
  assign group = field_q[24*slot_q[6:3] +: 24];
  assign uniform_minor = group[3*slot_q[2:0] +: 3];
  assign delta = group[8 + 2*slot_q[2:0] +: 2];
  assign packed_value = field_q[128 + 8*total[4:0] +: 8];
  assign zero_compressed_minor = field_q[{2'd0, slot_q}] ? packed_value : 8'd0;

  always_ff @(posedge clk) begin
    count <= total;
    if (zero_compressed_q)
      minor <= zero_compressed_minor;
    else if (base_delta_q)
      minor <= group[7:0] + 8'(delta);
    else
      minor <= 8'(uniform_minor);
  end

endmodule
