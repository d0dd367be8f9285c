// Reset synchronizer with asynchronous assertion and synchronized release.
module ftc_reset_sync (
  input  logic clk,
  input  logic rst_n,       // reset port, asynchronous
  input  logic test_mode,
  output logic rst
);

  logic released;

  // RELEASE SYNCHRONIZER
  ftc_sync2 #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // RESET OUTPUT
  // The port asserts the reset at once, and only its release waits for the two flops.
  // In test mode the synchronizer is bypassed so that the port alone controls the reset in capture.
  assign rst = ~rst_n | (~test_mode & ~released);

endmodule
