// Reference node formats for the bank testbench
package koala_bank_reference;

  localparam int UNIFORM = 0;
  localparam int BASE_DELTA = 1;
  localparam int ZERO_COMPRESSED = 2;

  localparam int KEPT = 0;
  localparam int TRANSITION = 1;
  localparam int OVERFLOW = 2;

  typedef int minor_list_t [128];

  // every minor of a minor field
  function automatic void decode_field(input logic [7:0] format_tag, input logic [383:0] field,
                                       output minor_list_t minors);
    int next_slot;
    next_slot = 0;
    for (int i = 0; i < 128; i++) begin
      if (format_tag == 8'd1) begin
        minors[i] = int'(field[24*(i/8) +: 8]) + int'(field[24*(i/8) + 8 + 2*(i%8) +: 2]);
      end else if (format_tag == 8'd2) begin
        minors[i] = 0;
        if (field[i]) begin
          minors[i] = int'(field[128 + 8*next_slot +: 8]);
          next_slot++;
        end
      end else begin
        minors[i] = int'(field[3*i +: 3]);
      end
    end
  endfunction

  function automatic bit format_holds(input minor_list_t minors, input int format);
    int lowest;
    int highest;
    int nonzero;
    if (format == UNIFORM) begin
      foreach (minors[i])
        if (minors[i] > 7)
          return 1'b0;
      return 1'b1;
    end
    if (format == BASE_DELTA) begin
      for (int g = 0; g < 16; g++) begin
        lowest = 1000;
        highest = -1;
        for (int j = 0; j < 8; j++) begin
          if (minors[8*g + j] < lowest)
            lowest = minors[8*g + j];
          if (minors[8*g + j] > highest)
            highest = minors[8*g + j];
        end
        if (highest - lowest > 3)
          return 1'b0;
      end
      return 1'b1;
    end
    nonzero = 0;
    foreach (minors[i])
      if (minors[i] != 0)
        nonzero++;
    return nonzero <= 32;
  endfunction

  function automatic logic [383:0] encode_field(input minor_list_t minors, input int format);
    logic [383:0] field;
    int lowest;
    int next_slot;
    field = '0;
    if (format == UNIFORM) begin
      for (int i = 0; i < 128; i++)
        field[3*i +: 3] = 3'(minors[i]);
    end else if (format == BASE_DELTA) begin
      for (int g = 0; g < 16; g++) begin
        lowest = 1000;
        for (int j = 0; j < 8; j++)
          if (minors[8*g + j] < lowest)
            lowest = minors[8*g + j];
        field[24*g +: 8] = 8'(lowest);
        for (int j = 0; j < 8; j++)
          field[24*g + 8 + 2*j +: 2] = 2'(minors[8*g + j] - lowest);
      end
    end else begin
      next_slot = 0;
      for (int i = 0; i < 128; i++) begin
        if (minors[i] != 0) begin
          field[i] = 1'b1;
          field[128 + 8*next_slot +: 8] = 8'(minors[i]);
          next_slot++;
        end
      end
    end
    return field;
  endfunction

  function automatic logic [511:0] encode_line(input minor_list_t minors, input int format,
                                               input logic [55:0] major, input logic [63:0] mac);
    return {encode_field(minors, format), 8'(format), major, mac};
  endfunction

  // Apply an update as the specification states it. A zero-compressed line that cannot hold
  // the new minor overflows.
  function automatic int apply_update(inout minor_list_t minors, inout int format,
                                      inout logic [55:0] major, input int slot);
    minor_list_t trial;
    trial = minors;
    trial[slot] = minors[slot] + 1;
    if (trial[slot] <= 255) begin
      if (format_holds(trial, format)) begin
        minors = trial;
        return KEPT;
      end
      if (format != ZERO_COMPRESSED) begin
        for (int candidate = UNIFORM; candidate <= ZERO_COMPRESSED; candidate++) begin
          if (format_holds(trial, candidate)) begin
            minors = trial;
            format = candidate;
            return TRANSITION;
          end
        end
      end
    end
    foreach (minors[i])
      minors[i] = 0;
    minors[slot] = 1;
    format = UNIFORM;
    major = major + 56'd1;
    return OVERFLOW;
  endfunction

endpackage
