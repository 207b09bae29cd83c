// Population count
module koala_format_count #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  // sum every bit in one expression, which synthesis builds as a carry-save tree
  always_comb begin
    count = '0;
    for (int i = 0; i < WIDTH; i++)
      count = count + COUNT_BITS'(bits[i]);
  end

endmodule
