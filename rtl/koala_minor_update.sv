// In-place minor increment
module koala_minor_update (
  input  logic [7:0]   format_tag,
  input  logic [383:0] minor_field,
  input  logic [6:0]   slot,
  input  logic [5:0]   rank,
  input  logic [7:0]   nonzero_count,
  input  logic         write,
  input  logic         rebase,
  output logic [7:0]   minor,
  output logic [7:0]   next_minor,
  output logic [383:0] next_field,
  output logic         fits,
  output logic         transition,
  output logic         target_zero_compressed,
  output logic         overflow,
  output logic         insertion,
  output logic         became_nonzero
);

  import koala_pkg::*;

  logic                 base_delta;
  logic                 zero_compressed;
  logic [3:0]           group_index;
  logic [2:0]           member;
  logic [23:0]          group;
  logic [7:0]           base;
  logic [7:0][1:0]      deltas;
  logic [2:0]           uniform_minor;
  logic                 present;
  logic [31:0][7:0]     packed_minors;
  logic [31:0][7:0]     shifted_minors;
  logic                 at_limit;
  logic                 other_zero_delta;
  logic                 unique_minimum;
  logic                 full;
  logic [23:0]          next_group;
  logic [7:0]           packed_write;

  logic [15:0]          group_spans_fit;
  logic [15:0]          group_all_high;
  logic                 base_delta_holds;
  logic                 zero_compressed_holds;

  assign base_delta = format_tag == FORMAT_BASE_DELTA;
  assign zero_compressed = format_tag == FORMAT_ZERO_COMPRESSED;
  assign group_index = slot[6:3];
  assign member = slot[2:0];

  // A uniform minor lies in the same 24 bits as its base-plus-delta group, so one group
  // select serves both formats.
  assign group = minor_field[24*group_index +: 24];
  assign base = group[7:0];
  assign deltas = group[23:8];
  assign uniform_minor = group[3*member +: 3];

  assign present = minor_field[{2'd0, slot}];
  assign packed_minors = minor_field[383:128];
  assign shifted_minors = {packed_minors[30:0], 8'd0};
  assign full = packed_minors[31] != 8'd0;

  always_comb begin
    if (zero_compressed)
      minor = present ? packed_minors[rank[4:0]] : 8'd0;
    else if (base_delta)
      minor = base + 8'(deltas[member]);
    else
      minor = 8'(uniform_minor);
  end

  assign next_minor = minor + 8'd1;
  assign at_limit = minor == 8'hff;
  assign became_nonzero = minor == 8'd0;
  assign insertion = zero_compressed && !present;

  // rebase a group that loses its only minimum
  always_comb begin
    other_zero_delta = 1'b0;
    for (int j = 0; j < 8; j++)
      if (3'(j) != member && deltas[j] == 2'd0)
        other_zero_delta = 1'b1;
  end

  assign unique_minimum = deltas[member] == 2'd0 && !other_zero_delta;

  always_comb begin
    next_group = group;
    if (!base_delta) begin
      next_group[3*member +: 3] = uniform_minor + 3'd1;
    end else if (unique_minimum) begin
      next_group[7:0] = base + 8'd1;
      for (int j = 0; j < 8; j++)
        if (3'(j) != member)
          next_group[8 + 2*j +: 2] = deltas[j] - 2'd1;
    end else begin
      next_group[8 + 2*member +: 2] = deltas[member] + 2'd1;
    end
  end

  // check the uniform group spans
  for (genvar g = 0; g < 16; g++) begin : g_span
    logic [3:0] low_at_most;
    logic [3:0] high_at_least;
    logic       all_high;

    always_comb begin
      low_at_most = '0;
      high_at_least = '0;
      all_high = 1'b1;
      for (int j = 0; j < 8; j++) begin
        for (int t = 0; t < 4; t++) begin
          if (!minor_field[24*g + 3*j + 2] && minor_field[24*g + 3*j +: 2] <= 2'(t))
            low_at_most[t] = 1'b1;
          if (minor_field[24*g + 3*j + 2] && minor_field[24*g + 3*j +: 2] >= 2'(t))
            high_at_least[t] = 1'b1;
        end
        if (minor_field[24*g + 3*j +: 3] < 3'd5)
          all_high = 1'b0;
      end
    end

    assign group_spans_fit[g] = !(|(low_at_most & high_at_least));
    assign group_all_high[g] = all_high;
  end

  always_comb begin
    base_delta_holds = 1'b1;
    for (int g = 0; g < 16; g++) begin
      if (4'(g) == group_index)
        base_delta_holds = base_delta_holds & group_all_high[g];
      else
        base_delta_holds = base_delta_holds & group_spans_fit[g];
    end
  end

  assign zero_compressed_holds = nonzero_count <= 8'd32;

  // classify the update
  always_comb begin
    fits = 1'b0;
    transition = 1'b0;
    overflow = 1'b0;
    target_zero_compressed = 1'b0;
    if (zero_compressed) begin
      fits = !at_limit && (present || !full);
      overflow = !fits;
    end else if (base_delta) begin
      fits = !at_limit && (unique_minimum || deltas[member] != 2'd3);
      transition = !fits && !at_limit && zero_compressed_holds;
      target_zero_compressed = 1'b1;
      overflow = !fits && !transition;
    end else begin
      fits = uniform_minor != 3'd7;
      transition = !fits && (base_delta_holds || zero_compressed_holds);
      target_zero_compressed = !base_delta_holds;
      overflow = !fits && !transition;
    end
  end

  // rewrite the field
  assign packed_write = present ? next_minor : 8'd1;

  always_comb begin
    next_field = minor_field;
    if (rebase) begin
      next_field = '0;
      next_field[3*slot] = 1'b1;
    end else if (write && zero_compressed) begin
      next_field[{2'd0, slot}] = 1'b1;
      for (int k = 0; k < 32; k++) begin
        if (6'(k) == rank)
          next_field[128 + 8*k +: 8] = packed_write;
        else if (insertion && 6'(k) > rank)
          next_field[128 + 8*k +: 8] = shifted_minors[k];
      end
    end else if (write) begin
      next_field[24*group_index +: 24] = next_group;
    end
  end

endmodule
