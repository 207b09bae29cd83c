// Minor extraction and in-place increment
module koala_minor_update (
  input  logic                clk,

  // cycle 6, the line that the node will have in cycle 7
  input  logic [383:0]        field,
  input  logic                field_base_delta,
  input  logic                field_zero_compressed,
  input  logic [1:0][391:0]   registers,
  input  logic                from_field,
  input  logic                from_register,
  input  logic [7:0][4:0]     partial,
  input  logic [15:0][3:0]    nonzero_partial,
  input  logic [1:0]          correction,
  input  logic [6:0]          read_slot,
  input  logic                same_node,
  input  logic                rebased,
  input  logic [6:0]          rebase_slot,

  // cycle 7
  input  logic [6:0]          slot,
  input  logic [383:0]        minor_field,
  input  logic                full,
  input  logic [7:0]          nonzero_count,
  input  logic                write,
  output logic [7:0]          count,
  output logic [7:0]          minor,
  output logic [7:0]          next_minor,
  output logic [383:0]        next_field,
  output logic                fits,
  output logic                transition,
  output logic                target_zero_compressed,
  output logic                overflow,
  output logic                insertion,
  output logic                became_nonzero
);

  logic [383:0]        source;
  logic                source_base_delta;
  logic                source_zero_compressed;
  logic [1:0]          register_base_delta;
  logic [391:0]        register_source;
  logic [1:0]          register_zero_compressed;
  logic [7:0]          rank_read;
  logic [7:0]          nonzero_total;
  logic [23:0]         read_group;
  logic [2:0]          read_member;
  logic [7:0]          read_minor;
  logic                read_present;
  logic [7:0]          read_packed;
  logic [15:0]         read_spans_fit;
  logic [23:0]         rebased_group;
  logic [23:0]         kept_group;
  logic [7:0]          kept_minor;

  logic                base_delta;
  logic                zero_compressed;
  logic [23:0]         group_read;
  logic [7:0]          minor_read;
  logic                present_read;
  logic [15:0]         spans_fit_read;
  logic                at_limit_read;
  logic                top_read;
  logic                all_high_read;
  logic                same_node_q;
  logic                same_slot_q;
  logic                same_group_q;
  logic                below_q;

  logic                last_write;
  logic                last_insertion;
  logic [23:0]         last_group;
  logic [7:0]          last_minor;
  logic [3:0]          last_group_index;
  logic                last_spans_fit;
  logic                last_at_limit;
  logic                last_top;
  logic                last_all_high;

  logic                forward;
  logic                forward_slot;
  logic                forward_group;
  logic [5:0]          rank;
  logic [31:0]         rank_hot;
  logic [31:0]         rank_above;
  logic [3:0]          group_index;
  logic [2:0]          member;
  logic [23:0]         group;
  logic [7:0]          base;
  logic [7:0][1:0]     deltas;
  logic                present;
  logic [15:0]         spans_fit;
  logic                at_limit;
  logic                other_zero_delta;
  logic                unique_minimum;
  logic                all_high;
  logic                top;
  logic                base_delta_holds;
  logic                zero_compressed_holds;
  logic [23:0]         next_group;
  logic [31:0][7:0]    packed_minors;
  logic [31:0][7:0]    shifted_minors;
  logic [7:0]          packed_write;

  // check that the minors of one uniform group span at most 3
  function automatic logic span_fits(input logic [23:0] minors);
    logic [3:0] low_at_most;
    logic [3:0] high_at_least;
    low_at_most = '0;
    high_at_least = '0;
    for (int j = 0; j < 8; j++) begin
      for (int t = 0; t < 4; t++) begin
        if (!minors[3*j + 2] && minors[3*j +: 2] <= 2'(t))
          low_at_most[t] = 1'b1;
        if (minors[3*j + 2] && minors[3*j +: 2] >= 2'(t))
          high_at_least[t] = 1'b1;
      end
    end
    return !(|(low_at_most & high_at_least));
  endfunction

  // check that every minor of a uniform group is at least 5
  function automatic logic group_high(input logic [23:0] minors);
    logic high;
    high = 1'b1;
    for (int j = 0; j < 8; j++)
      if (minors[3*j +: 3] < 3'd5)
        high = 1'b0;
    return high;
  endfunction

  // pick the line of cycle 7
  for (genvar r = 0; r < 2; r++) begin : g_format
    assign register_base_delta[r] = registers[r][7:0] == koala_pkg::FORMAT_BASE_DELTA;
    assign register_zero_compressed[r] = registers[r][7:0] == koala_pkg::FORMAT_ZERO_COMPRESSED;
  end

  assign register_source = registers[from_register];

  always_comb begin
    if (from_field) begin
      source = field;
      source_base_delta = field_base_delta;
      source_zero_compressed = field_zero_compressed;
    end else begin
      source = register_source[391:8];
      source_base_delta = register_base_delta[from_register];
      source_zero_compressed = register_zero_compressed[from_register];
    end
  end

  // finish the rank count
  assign rank_read = 8'(partial[0]) + 8'(partial[1]) + 8'(partial[2]) + 8'(partial[3]) +
                     8'(partial[4]) + 8'(partial[5]) + 8'(partial[6]) + 8'(partial[7]) +
                     8'(correction);

  // finish the nonzero count of a line read from the SRAMs
  always_comb begin
    nonzero_total = '0;
    for (int c = 0; c < 16; c++)
      nonzero_total = nonzero_total + 8'(nonzero_partial[c]);
  end

  // extract the minor
  assign read_group = source[24*read_slot[6:3] +: 24];
  assign read_member = read_slot[2:0];
  assign read_present = source[9'(read_slot)];
  assign read_packed = source[128 + 8*rank_read[4:0] +: 8];

  always_comb begin
    if (source_zero_compressed)
      read_minor = read_present ? read_packed : 8'd0;
    else if (source_base_delta)
      read_minor = read_group[7:0] + 8'(read_group[8 + 2*read_member +: 2]);
    else
      read_minor = 8'(read_group[3*read_member +: 3]);
  end

  for (genvar g = 0; g < 16; g++) begin : g_span
    assign read_spans_fit[g] = span_fits(source[24*g +: 24]);
  end

  // A register rebased in this cycle holds a uniform line with a single 1 at the rebase slot.
  always_comb begin
    rebased_group = '0;
    if (rebase_slot[6:3] == read_slot[6:3])
      rebased_group[3*rebase_slot[2:0]] = 1'b1;
  end

  assign kept_group = rebased ? rebased_group : read_group;
  assign kept_minor = rebased ? 8'(rebase_slot == read_slot) : read_minor;

  always_ff @(posedge clk) begin
    base_delta <= source_base_delta && !rebased;
    zero_compressed <= source_zero_compressed && !rebased;
    count <= source_zero_compressed ? rank_read : nonzero_total;
    group_read <= kept_group;
    minor_read <= kept_minor;
    present_read <= read_present;
    spans_fit_read <= rebased ? '1 : read_spans_fit;
    at_limit_read <= kept_minor == 8'hff;
    top_read <= kept_minor[2:0] == 3'd7;
    all_high_read <= group_high(kept_group);
    same_node_q <= same_node;
    same_slot_q <= read_slot == slot;
    same_group_q <= read_slot[6:3] == slot[6:3];
    below_q <= slot < read_slot;
  end

  // Keep the update written in cycle 7. The next request read its line in cycle 6, before
  // that write, so it takes the written group and minor from here.
  always_ff @(posedge clk) begin
    last_write <= write;
    last_insertion <= write && insertion;
    last_group <= next_group;
    last_minor <= next_minor;
    last_group_index <= group_index;
    last_spans_fit <= span_fits(next_group);
    last_at_limit <= next_minor == 8'hff;
    last_top <= next_minor[2:0] == 3'd7;
    last_all_high <= group_high(next_group);
  end

  // forward the previous update
  assign forward = last_write && same_node_q;
  assign forward_slot = forward && same_slot_q;
  assign forward_group = forward && same_group_q;

  assign group = forward_group ? last_group : group_read;
  assign minor = forward_slot ? last_minor : minor_read;
  assign present = present_read || forward_slot;
  assign rank = count[5:0] + 6'(forward && last_insertion && below_q);

  always_comb begin
    spans_fit = spans_fit_read;
    if (forward && !base_delta && !zero_compressed)
      spans_fit[last_group_index] = last_spans_fit;
  end

  assign group_index = slot[6:3];
  assign member = slot[2:0];
  assign base = group[7:0];
  assign deltas = group[23:8];

  // classify the update
  assign next_minor = minor + 8'd1;
  assign at_limit = forward_slot ? last_at_limit : at_limit_read;
  assign top = forward_slot ? last_top : top_read;
  assign became_nonzero = minor == 8'd0;
  assign insertion = zero_compressed && !present;

  always_comb begin
    other_zero_delta = 1'b0;
    for (int j = 0; j < 8; j++)
      if (3'(j) != member && deltas[j] == 2'd0)
        other_zero_delta = 1'b1;
  end

  assign unique_minimum = deltas[member] == 2'd0 && !other_zero_delta;

  assign all_high = forward_group ? last_all_high : all_high_read;

  always_comb begin
    base_delta_holds = all_high;
    for (int g = 0; g < 16; g++)
      if (4'(g) != group_index && !spans_fit[g])
        base_delta_holds = 1'b0;
  end

  assign zero_compressed_holds = nonzero_count <= 8'd32;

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
      fits = !top;
      transition = !fits && (base_delta_holds || zero_compressed_holds);
      target_zero_compressed = !base_delta_holds;
      overflow = !fits && !transition;
    end
  end

  // Rebase a group that loses its only minimum. The member and group writes below go through
  // decoded loops, because Yosys reads a variable part-select write as a shift by a negative
  // amount, which Verilator evaluates wrongly in the netlist simulation.
  always_comb begin
    next_group = group;
    if (!base_delta) begin
      for (int j = 0; j < 8; j++)
        if (3'(j) == member)
          next_group[3*j +: 3] = next_minor[2:0];
    end else if (unique_minimum) begin
      next_group[7:0] = base + 8'd1;
      for (int j = 0; j < 8; j++)
        if (3'(j) != member)
          next_group[8 + 2*j +: 2] = deltas[j] - 2'd1;
    end else begin
      for (int j = 0; j < 8; j++)
        if (3'(j) == member)
          next_group[8 + 2*j +: 2] = deltas[j] + 2'd1;
    end
  end

  // rewrite the field
  assign packed_minors = minor_field[383:128];
  assign shifted_minors = {packed_minors[30:0], 8'd0};
  assign packed_write = present ? next_minor : 8'd1;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      rank_hot[k] = 6'(k) == rank;
      rank_above[k] = 6'(k) > rank;
    end
  end

  always_comb begin
    next_field = minor_field;
    if (zero_compressed) begin
      next_field[9'(slot)] = 1'b1;
      for (int k = 0; k < 32; k++) begin
        if (rank_hot[k])
          next_field[128 + 8*k +: 8] = packed_write;
        else if (insertion && rank_above[k])
          next_field[128 + 8*k +: 8] = shifted_minors[k];
      end
    end else begin
      for (int g = 0; g < 16; g++)
        if (4'(g) == group_index)
          next_field[24*g +: 24] = next_group;
    end
  end

endmodule
