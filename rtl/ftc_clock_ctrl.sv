// On-chip clock controller that passes two fast pulses for each at-speed capture.
module ftc_clock_ctrl (
  input  logic clk,         // free-running functional clock
  input  logic scan_en,
  output logic pulse_clk
);

  logic scan_en_sync;
  logic scan_en_last;
  logic scan_en_fall;
  logic [1:0] window;
  logic pulse_enable;

  // SCAN ENABLE FALL
  ftc_sync2 #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk (clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  always_ff @(posedge clk) begin
    scan_en_last <= scan_en_sync;
  end

  assign scan_en_fall = scan_en_last & ~scan_en_sync;

  // PULSE WINDOW
  // The window shifts the one-cycle fall strobe through two stages, so it needs no reset
  // and settles within five clock cycles from any start state.
  always_ff @(posedge clk) begin
    window[0] <= scan_en_fall;
    window[1] <= window[0];
  end

  assign pulse_enable = window[0] | window[1];

  // CAPTURE GATE
  ftc_clock_gate u_gate (
    .clk         (clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gated_clk   (pulse_clk)
  );

endmodule
