// Scan output gate that holds a chain output low outside test mode.
module ftc_scan_out_gate (
  input  logic test_mode,
  input  logic chain_end,   // tied low until scan stitching
  output logic scan_out
);

  // A kit cell keeps the gate through synthesis even with its input tied low.
  AND2x2_ASAP7_75t_R u_and (
    .A (test_mode),
    .B (chain_end),
    .Y (scan_out)
  );

endmodule
