// Clock gates enabled from a port and a partition output
module gate_enable_part (
  input  logic clk,
  output logic ready
);

  always_ff @(posedge clk) begin
    ready <= !ready;
  end

endmodule

module gate_enable_bad (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] from_port,
  output logic [7:0] from_part,
  output logic [7:0] from_flop
);

  logic ready;
  logic load_q;
  logic port_clk;
  logic part_clk;
  logic flop_clk;

  gate_enable_part u_part (
    .clk   (clk),
    .ready (ready)
  );

  always_ff @(posedge clk) begin
    load_q <= load;
  end

  // enabled straight from an input port
  koala_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // enabled through logic from a partition output
  koala_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (ready && load_q),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  // enabled from a register, which passes
  koala_clock_gate u_flop_gate (
    .clk         (clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .gated_clk   (flop_clk)
  );

  always_ff @(posedge port_clk) begin
    from_port <= data;
  end

  always_ff @(posedge part_clk) begin
    from_part <= data;
  end

  always_ff @(posedge flop_clk) begin
    from_flop <= data;
  end

endmodule
