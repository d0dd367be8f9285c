// Static clock mux between a functional clock and its test clock, in two kit cells.
module ftc_clock_mux (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_gate,   // scan_clk passes while high
  input  logic pulse_clk,   // capture pulses of the clock controller
  input  logic select,      // static, high selects the test clock
  output logic clk_out
);

  logic clk_test;
  logic select_n;

  // TEST CLOCK
  // The tester changes scan_en only while scan_clk is low, so this gate cannot glitch.
  AO21x1_ASAP7_75t_R u_test_clk (
    .A1 (scan_clk),
    .A2 (scan_gate),
    .B  (pulse_clk),
    .Y  (clk_test)
  );

  // CLOCK SELECT
  // The kit has no MUX2, so the mux is one AO22 and the functional clock passes exactly one cell.
  assign select_n = ~select;

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
