// Reset release synchronizer
module koala_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic released_n;

  koala_sync u_sync (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (1'b1),
    .q       (released_n)
  );

  // bypass the synchronizer in test mode so scan controls the reset
  assign reset_sync_n = test_mode ? reset_n : released_n;

endmodule
