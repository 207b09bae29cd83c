// MAC line buffers and block sequencing
module koala_mac_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] line_data,
  input  logic         in_valid,
  input  logic [32:0]  in_addr,
  input  logic [63:0]  in_counter,
  input  logic [4:0]   in_context,
  output logic         credit,
  output logic         block_valid,
  output logic         block_last,
  output logic [63:0]  block,
  output logic [63:0]  tag,
  output logic [4:0]   tag_context
);

  logic [8:0][63:0] candidate [2];
  logic [63:0]      buffer_expected [2];
  logic [4:0]       buffer_context [2];
  logic [1:0]       buffer_load;
  logic [1:0]       buffer_full;
  logic [8:0]       step_select [2];
  logic [8:0]       step;
  logic             write_select;
  logic             read_select;
  logic             tag_clk;

  assign block_valid = buffer_full[read_select];
  assign block_last = block_valid && step[8];

  // load the line buffers
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic [447:0] line_q;
    logic [63:0]  expected_q;
    logic [32:0]  addr_q;
    logic [63:0]  counter_q;
    logic [4:0]   context_q;
    logic         gated_clk;

    assign buffer_load[i] = in_valid && (write_select == 1'(i));

    koala_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line_q <= line_data[511:64];
      expected_q <= line_data[63:0];
      addr_q <= in_addr;
      counter_q <= in_counter;
      context_q <= in_context;
    end

    for (genvar b = 0; b < 7; b++) begin : g_line_block
      assign candidate[i][b] = line_q[64*b +: 64];
    end
    assign candidate[i][7] = {31'd0, addr_q};
    assign candidate[i][8] = counter_q;
    assign buffer_expected[i] = expected_q;
    assign buffer_context[i] = context_q;
    assign step_select[i] = (read_select == 1'(i)) ? step : 9'd0;

    // The buffer is free once its last block is taken. A load wins because the top refills only after the credit.
    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_full[i] <= 1'b0;
      end else if (buffer_load[i]) begin
        buffer_full[i] <= 1'b1;
      end else if (block_last && read_select == 1'(i)) begin
        buffer_full[i] <= 1'b0;
      end
    end
  end

  // advance the write pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 1'b0;
    end else if (in_valid) begin
      write_select <= !write_select;
    end
  end

  // step through nine blocks of the oldest line
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 9'd1;
      read_select <= 1'b0;
    end else if (block_valid) begin
      step <= {step[7:0], step[8]};
      read_select <= read_select ^ step[8];
    end
  end

  // select the block
  always_comb begin
    block = 64'd0;
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < 9; b++) begin
        block |= {64{step_select[i][b]}} & candidate[i][b];
      end
    end
  end

  // return a credit as a buffer empties
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= block_last;
    end
  end

  // Keep the stored tag and context of the last line to leave the buffers. They are held until the next line
  // leaves, at least nine cycles later, which covers the hash and the cipher.
  koala_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (block_last),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= buffer_expected[read_select];
    tag_context <= buffer_context[read_select];
  end

endmodule
