// PRINCE cipher and tag compare
module koala_prince (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] key,
  input  logic         start,
  input  logic [63:0]  plaintext,
  input  logic [63:0]  tag,
  input  logic [4:0]   tag_context,
  output logic         result_valid,
  output logic [63:0]  result,
  output logic         result_match,
  output logic [4:0]   result_context
);

  function automatic logic [63:0] round_constant(input int round);
    case (round)
      0: return 64'h0000000000000000;
      1: return 64'h13198a2e03707344;
      2: return 64'ha4093822299f31d0;
      3: return 64'h082efa98ec4e6c89;
      4: return 64'h452821e638d01377;
      5: return 64'hbe5466cf34e90c6c;
      6: return 64'h7ef84f78fd955cb1;
      7: return 64'h85840851f1ac43aa;
      8: return 64'hc882d32f25323c54;
      9: return 64'h64a51195e0e3610d;
      10: return 64'hd3b5a399ca0c2399;
      default: return 64'hc0ac29b7c97c50dd;
    endcase
  endfunction

  // Nibble 0 is state[63:60] and bit 0 of the linear layer is state[63], the order of the published vectors.
  function automatic logic [63:0] substitute(input logic [63:0] state);
    logic [63:0] result_state;
    for (int n = 0; n < 16; n++) begin
      case (state[4*n +: 4])
        4'h0: result_state[4*n +: 4] = 4'hb;
        4'h1: result_state[4*n +: 4] = 4'hf;
        4'h2: result_state[4*n +: 4] = 4'h3;
        4'h3: result_state[4*n +: 4] = 4'h2;
        4'h4: result_state[4*n +: 4] = 4'ha;
        4'h5: result_state[4*n +: 4] = 4'hc;
        4'h6: result_state[4*n +: 4] = 4'h9;
        4'h7: result_state[4*n +: 4] = 4'h1;
        4'h8: result_state[4*n +: 4] = 4'h6;
        4'h9: result_state[4*n +: 4] = 4'h7;
        4'ha: result_state[4*n +: 4] = 4'h8;
        4'hb: result_state[4*n +: 4] = 4'h0;
        4'hc: result_state[4*n +: 4] = 4'he;
        4'hd: result_state[4*n +: 4] = 4'h5;
        4'he: result_state[4*n +: 4] = 4'hd;
        default: result_state[4*n +: 4] = 4'h4;
      endcase
    end
    return result_state;
  endfunction

  function automatic logic [63:0] substitute_inverse(input logic [63:0] state);
    logic [63:0] result_state;
    for (int n = 0; n < 16; n++) begin
      case (state[4*n +: 4])
        4'h0: result_state[4*n +: 4] = 4'hb;
        4'h1: result_state[4*n +: 4] = 4'h7;
        4'h2: result_state[4*n +: 4] = 4'h3;
        4'h3: result_state[4*n +: 4] = 4'h2;
        4'h4: result_state[4*n +: 4] = 4'hf;
        4'h5: result_state[4*n +: 4] = 4'hd;
        4'h6: result_state[4*n +: 4] = 4'h8;
        4'h7: result_state[4*n +: 4] = 4'h9;
        4'h8: result_state[4*n +: 4] = 4'ha;
        4'h9: result_state[4*n +: 4] = 4'h6;
        4'ha: result_state[4*n +: 4] = 4'h4;
        4'hb: result_state[4*n +: 4] = 4'h0;
        4'hc: result_state[4*n +: 4] = 4'h5;
        4'hd: result_state[4*n +: 4] = 4'he;
        4'he: result_state[4*n +: 4] = 4'hc;
        default: result_state[4*n +: 4] = 4'h1;
      endcase
    end
    return result_state;
  endfunction

  // M' applies M^(0), M^(1), M^(1) and M^(0) to the 16-bit chunks from state[63:48] down. Block (row, column) of
  // M^(0) is the 4x4 identity with diagonal bit (row + column) mod 4 cleared, counted from the top bit of the
  // nibble, and M^(1) clears bit (row + column + 1) mod 4. Column row + distance comes from the chunk rotated by
  // that many nibbles, under the mask for that distance.
  function automatic logic [63:0] mix_mask(input int distance);
    logic [63:0] mask;
    int cleared;
    for (int chunk = 0; chunk < 4; chunk++) begin
      for (int row = 0; row < 4; row++) begin
        cleared = (2 * row + distance + ((chunk == 1 || chunk == 2) ? 1 : 0)) % 4;
        mask[63 - 16*chunk - 4*row -: 4] = ~(4'b1000 >> cleared);
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] MIX_MASK_0 = mix_mask(0);
  localparam logic [63:0] MIX_MASK_1 = mix_mask(1);
  localparam logic [63:0] MIX_MASK_2 = mix_mask(2);
  localparam logic [63:0] MIX_MASK_3 = mix_mask(3);

  function automatic logic [63:0] rotate_chunks(input logic [63:0] state, input int distance);
    logic [63:0] result_state;
    for (int chunk = 0; chunk < 4; chunk++) begin
      result_state[16*chunk +: 16] = (state[16*chunk +: 16] << (4 * distance)) |
                                     (state[16*chunk +: 16] >> (16 - 4 * distance));
    end
    return result_state;
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] state);
    return (state & MIX_MASK_0) ^ (rotate_chunks(state, 1) & MIX_MASK_1) ^ (rotate_chunks(state, 2) & MIX_MASK_2) ^
           (rotate_chunks(state, 3) & MIX_MASK_3);
  endfunction

  // Output nibble n of ShiftRows is input nibble 5n mod 16, nibble 0 being state[63:60].
  function automatic logic [63:0] shift_rows(input logic [63:0] state);
    return {state[63:60], state[43:40], state[23:20], state[3:0],
            state[47:44], state[27:24], state[7:4], state[51:48],
            state[31:28], state[11:8], state[55:52], state[35:32],
            state[15:12], state[59:56], state[39:36], state[19:16]};
  endfunction

  function automatic logic [63:0] shift_rows_inverse(input logic [63:0] state);
    return {state[63:60], state[11:8], state[23:20], state[35:32],
            state[47:44], state[59:56], state[7:4], state[19:16],
            state[31:28], state[43:40], state[55:52], state[3:0],
            state[15:12], state[27:24], state[39:36], state[51:48]};
  endfunction

  // Each step holds one S-layer with the linear layer and round key beside it. Steps 1 to 5 are the forward
  // rounds, steps 6 and 7 the middle layer, and steps 8 to 12 the backward rounds 6 to 10.
  function automatic logic [63:0] step_function(input logic [63:0] state, input int step, input logic [63:0] k1);
    if (step <= 5) begin
      return shift_rows(mix(substitute(state))) ^ k1 ^ round_constant(step);
    end else if (step == 6) begin
      return mix(substitute(state));
    end else if (step == 7) begin
      return substitute_inverse(state);
    end else begin
      return substitute_inverse(mix(shift_rows_inverse(state ^ k1 ^ round_constant(step - 2))));
    end
  endfunction

  // Register the state after steps 2, 4, 6, 9 and 11. Three full rounds do not fit a cycle at the slow corner, so a
  // stage takes two, or three where one is the bare S-layer of step 7. The last stage takes one round and the tag
  // compare.
  localparam logic [11:1] CUT = 11'b101_0010_1010;

  function automatic int cuts_before(input int step);
    int count;
    count = 0;
    for (int s = 1; s < step && s <= 11; s++) begin
      if (CUT[s]) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int STAGES = cuts_before(12);

  logic [63:0]       k0;
  logic [63:0]       k1;
  logic [63:0]       k0_prime;
  logic [63:0]       output_key;
  logic [12:0][63:0] step_state;
  logic [STAGES:0]   stage_valid;
  logic              result_clk;

  assign k0 = key[127:64];
  assign k1 = key[63:0];
  assign k0_prime = {k0[0], k0[63:1]} ^ {63'd0, k0[63]};
  assign output_key = k1 ^ round_constant(11) ^ k0_prime;

  // whiten the input
  assign step_state[0] = plaintext ^ k0 ^ k1 ^ round_constant(0);

  // run the twelve steps
  for (genvar step = 1; step <= 12; step++) begin : g_step
    logic [63:0] step_in;

    if (step > 1 && CUT[step-1]) begin : g_stage
      logic [63:0] state_q;
      logic        gated_clk;

      koala_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_valid[cuts_before(step) - 1]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        state_q <= step_state[step-1];
      end

      assign step_in = state_q;
    end else begin : g_chain
      assign step_in = step_state[step-1];
    end

    assign step_state[step] = step_function(step_in, step, k1);
  end

  // whiten the output and compare
  koala_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // The tag and its context come straight from the input's tag register, which holds them until the next line
  // leaves the buffers at least nine cycles later. The compare runs before the output whitening, against the tag
  // with the whitening key removed, to keep an XOR off the last stage.
  always_ff @(posedge result_clk) begin
    result <= step_state[12] ^ output_key;
    result_match <= step_state[12] == (tag ^ output_key);
    result_context <= tag_context;
  end

  // advance the stage valid bits
  assign stage_valid[0] = start;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[STAGES:1] <= '0;
      result_valid <= 1'b0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
      result_valid <= stage_valid[STAGES];
    end
  end

endmodule
