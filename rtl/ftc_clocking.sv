// Clock selection and reset synchronization for the three clock domains.
module ftc_clocking (
  input  logic clk_core,
  input  logic clk_tap,
  input  logic clk_cfg,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic tap_rst_n,
  input  logic cfg_rst_n,
  output logic clk_core_i,
  output logic clk_tap_i,
  output logic clk_cfg_i,
  output logic core_rst,
  output logic tap_rst,
  output logic cfg_rst
);

  logic core_pulse_clk;
  logic tap_pulse_clk;

  // CORE CLOCK
  ftc_clock_ctrl u_core_clock_ctrl (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .pulse_clk (core_pulse_clk)
  );

  ftc_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .scan_clk  (scan_clk),
    .scan_gate (scan_en),
    .pulse_clk (core_pulse_clk),
    .select    (test_mode),
    .clk_out   (clk_core_i)
  );

  // TAP CLOCK
  ftc_clock_ctrl u_tap_clock_ctrl (
    .clk       (clk_tap),
    .scan_en   (scan_en),
    .pulse_clk (tap_pulse_clk)
  );

  ftc_clock_mux u_tap_clock_mux (
    .clk_func  (clk_tap),
    .scan_clk  (scan_clk),
    .scan_gate (scan_en),
    .pulse_clk (tap_pulse_clk),
    .select    (test_mode),
    .clk_out   (clk_tap_i)
  );

  // CONFIGURATION CLOCK
  // scan_clk reaches this domain ungated so that it also clocks the capture. It still passes
  // the test clock cell, which keeps the shift path of all three trees alike.
  ftc_clock_mux u_cfg_clock_mux (
    .clk_func  (clk_cfg),
    .scan_clk  (scan_clk),
    .scan_gate (1'b1),
    .pulse_clk (1'b0),
    .select    (test_mode),
    .clk_out   (clk_cfg_i)
  );

  // RESETS
  ftc_reset_sync u_core_reset_sync (
    .clk       (clk_core_i),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  ftc_reset_sync u_tap_reset_sync (
    .clk       (clk_tap_i),
    .rst_n     (tap_rst_n),
    .test_mode (test_mode),
    .rst       (tap_rst)
  );

  ftc_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg_i),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

endmodule
