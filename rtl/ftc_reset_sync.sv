// Reset synchronizer that passes the reset port into its clock domain through two flops.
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
  // Both edges of the port pass the two flops, so the raw reset reaches no other flop in
  // functional mode. In test mode the synchronizer is bypassed so that the port alone controls
  // the reset in capture.
  assign rst = test_mode ? ~rst_n : ~released;

endmodule
