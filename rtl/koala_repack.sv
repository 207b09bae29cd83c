// Line re-encoder for format transitions
module koala_repack #(
  parameter int WIDTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [383:0] source_field,
  input  logic         source_base_delta,
  input  logic         target_zero_compressed,
  input  logic [6:0]   slot,
  input  logic [7:0]   value,
  input  logic         result_taken,
  output logic         busy,
  output logic         result_valid,
  output logic [383:0] result_field,
  output logic [7:0]   result_tag
);

  import koala_pkg::*;

  localparam int STEPS = 128 / WIDTH;
  localparam int CHUNK_BITS = 3 * WIDTH;
  localparam int GROUPS = WIDTH / 8;
  localparam int STEP_BITS = $clog2(STEPS + 1);
  localparam int MEMBER_BITS = $clog2(WIDTH);
  localparam int COUNT_BITS = $clog2(WIDTH + 1);
  localparam int LEVELS = $clog2(WIDTH);

  logic                                       active;
  logic [STEP_BITS-1:0]                       step;
  logic                                       data_clk;
  logic [383:0]                               work;
  logic [255:0]                               packed_slots;
  logic [5:0]                                 pointer;
  logic                                       source_base_delta_q;
  logic                                       target_zero_compressed_q;
  logic [6:0]                                 slot_q;
  logic [7:0]                                 value_q;
  logic [WIDTH-1:0][7:0]                      minors_q;
  logic [WIDTH-1:0]                           nonzero_q;
  logic [WIDTH-1:0][COUNT_BITS-1:0]           zeros_below_q;
  logic [COUNT_BITS-1:0]                      nonzero_count_q;

  logic                                       decoding;
  logic                                       encoding;
  logic [CHUNK_BITS-1:0]                      chunk;
  logic [WIDTH-1:0][7:0]                      minors;
  logic [WIDTH-1:0]                           nonzero;
  logic [WIDTH-1:0]                           counted;
  logic [CHUNK_BITS-1:0]                      base_delta_bits;
  logic [CHUNK_BITS-1:0]                      encoded;
  logic [WIDTH-1:0][COUNT_BITS-1:0]           zeros_below;
  logic [COUNT_BITS-1:0]                      nonzero_count;
  logic [WIDTH*8-1:0]                         level_value [LEVELS+1];
  logic [WIDTH-1:0]                           level_valid [LEVELS+1];
  logic [WIDTH*COUNT_BITS-1:0]                level_shift [LEVELS+1];
  logic [WIDTH*8-1:0]                         compacted;
  logic [127:0]                               map;

  assign busy = active || result_valid;

  // step through the chunks
  assign decoding = active && step < STEP_BITS'(STEPS);
  assign encoding = active && step != '0;

  // The step returns to zero at the end of a pass, so a start sets only the active flag.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      result_valid <= 1'b0;
      step <= '0;
    end else if (active) begin
      if (step == STEP_BITS'(STEPS)) begin
        active <= 1'b0;
        result_valid <= 1'b1;
        step <= '0;
      end else begin
        step <= step + 1'b1;
      end
    end else if (start && !busy) begin
      active <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  koala_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active || (start && !busy)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The source leaves from its low chunk while the encoding enters at the top. A chunk is
  // encoded one step after it is decoded, so the first entry is empty and has left the
  // bottom by the last of the STEPS + 1 steps.
  always_ff @(posedge data_clk) begin
    if (!active) begin
      work <= source_field;
      packed_slots <= '0;
      pointer <= '0;
      source_base_delta_q <= source_base_delta;
      target_zero_compressed_q <= target_zero_compressed;
      slot_q <= slot;
      value_q <= value;
    end else begin
      work <= {encoded, work[383:CHUNK_BITS]};
      minors_q <= minors;
      nonzero_q <= counted;
      zeros_below_q <= zeros_below;
      nonzero_count_q <= nonzero_count;
      if (encoding) begin
        packed_slots <= packed_slots | (256'(compacted) << (8 * pointer[4:0]));
        pointer <= pointer + 6'(nonzero_count_q);
      end
    end
  end

  // decode a chunk
  assign chunk = work[CHUNK_BITS-1:0];

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      if (source_base_delta_q)
        minors[j] = chunk[24*(j/8) +: 8] + 8'(chunk[24*(j/8) + 8 + 2*(j%8) +: 2]);
      else
        minors[j] = 8'(chunk[3*j +: 3]);
      if (slot_q == 7'({step, MEMBER_BITS'(j)}))
        minors[j] = value_q;
    end
  end

  // Flag the nonzero minors from the fields themselves, without the base-plus-delta sum. A
  // sum is zero when both parts are, or when it wraps to 256.
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      logic [7:0] base;
      logic [1:0] delta;
      base = chunk[24*(j/8) +: 8];
      delta = chunk[24*(j/8) + 8 + 2*(j%8) +: 2];
      if (slot_q == 7'({step, MEMBER_BITS'(j)}))
        nonzero[j] = value_q != 8'd0;
      else if (source_base_delta_q)
        nonzero[j] = ((|base) | (|delta)) && !(delta != 2'd0 && base == 8'd0 - 8'(delta));
      else
        nonzero[j] = |chunk[3*j +: 3];
    end
  end

  // encode base-plus-delta groups around their smallest minor
  for (genvar q = 0; q < GROUPS; q++) begin : g_group
    logic [3:0][7:0] pair_low;
    logic [1:0][7:0] quad_low;
    logic [7:0]      base;

    always_comb begin
      for (int j = 0; j < 4; j++)
        pair_low[j] = minors_q[8*q + 2*j] < minors_q[8*q + 2*j + 1] ? minors_q[8*q + 2*j] :
                                                                      minors_q[8*q + 2*j + 1];
      for (int j = 0; j < 2; j++)
        quad_low[j] = pair_low[2*j] < pair_low[2*j + 1] ? pair_low[2*j] : pair_low[2*j + 1];
      base = quad_low[0] < quad_low[1] ? quad_low[0] : quad_low[1];
    end

    assign base_delta_bits[24*q +: 8] = base;
    for (genvar j = 0; j < 8; j++) begin : g_delta
      assign base_delta_bits[24*q + 8 + 2*j +: 2] = minors_q[8*q + j][1:0] - base[1:0];
    end
  end

  // place the map bits
  assign encoded = target_zero_compressed_q ? CHUNK_BITS'(nonzero_q) : base_delta_bits;

  // Count the zeros below each minor while decoding, so that the encode step starts from
  // registered shifts.
  assign counted = decoding ? nonzero : '0;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      zeros_below[j] = '0;
      for (int k = 0; k < WIDTH; k++)
        if (k < j)
          zeros_below[j] = zeros_below[j] + COUNT_BITS'(!counted[k]);
    end
  end

  koala_format_count #(
    .WIDTH (WIDTH)
  ) u_count (
    .bits  (counted),
    .count (nonzero_count)
  );

  assign level_value[0] = minors_q;
  assign level_valid[0] = nonzero_q;
  assign level_shift[0] = zeros_below_q;

  // Each level moves a minor down by one bit of its zero count. Minors never collide, because
  // the zero count grows by at most the distance between two minors.
  for (genvar level = 0; level < LEVELS; level++) begin : g_compact
    localparam int STRIDE = 1 << level;

    for (genvar p = 0; p < WIDTH; p++) begin : g_position
      logic from_above;

      if (p + STRIDE < WIDTH) begin : g_above
        assign from_above = level_valid[level][p + STRIDE] &&
                            level_shift[level][COUNT_BITS*(p + STRIDE) + level];
      end else begin : g_edge
        assign from_above = 1'b0;
      end

      if (p + STRIDE < WIDTH) begin : g_move
        assign level_value[level+1][8*p +: 8] = from_above ? level_value[level][8*(p + STRIDE) +: 8] :
                                                level_value[level][8*p +: 8];
        assign level_shift[level+1][COUNT_BITS*p +: COUNT_BITS] =
          from_above ? level_shift[level][COUNT_BITS*(p + STRIDE) +: COUNT_BITS] :
                       level_shift[level][COUNT_BITS*p +: COUNT_BITS];
      end else begin : g_stay
        assign level_value[level+1][8*p +: 8] = level_value[level][8*p +: 8];
        assign level_shift[level+1][COUNT_BITS*p +: COUNT_BITS] =
          level_shift[level][COUNT_BITS*p +: COUNT_BITS];
      end

      assign level_valid[level+1][p] = from_above ||
                                       (level_valid[level][p] && !level_shift[level][COUNT_BITS*p + level]);
    end
  end

  for (genvar p = 0; p < WIDTH; p++) begin : g_compacted
    assign compacted[8*p +: 8] = level_valid[LEVELS][p] ? level_value[LEVELS][8*p +: 8] : 8'd0;
  end

  // gather the result
  always_comb begin
    for (int c = 0; c < STEPS; c++)
      map[WIDTH*c +: WIDTH] = work[CHUNK_BITS*c +: WIDTH];
  end

  assign result_field = target_zero_compressed_q ? {packed_slots, map} : work;
  assign result_tag = target_zero_compressed_q ? FORMAT_ZERO_COMPRESSED : FORMAT_BASE_DELTA;

endmodule
