// Derived reset: asserts at once, releases through the synchronizer
module fvit_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_n
);

  logic released_n;

  // Test mode holds the reset off, so scan shift and capture never see it
  fvit_sync u_sync (
    .clk(clk),
    .reset_n(reset_n | test_mode),
    .synced_n(released_n)
  );

  assign synced_n = released_n | test_mode;

endmodule
