`timescale 1ps/1ps

module ftc_clock_ctrl_tb;

  localparam int TAP_HALF = 640;
  localparam int SCAN_HALF = 5000;
  localparam int CAPTURE_WAIT = 40000;    // scan_en low, long enough for both controllers
  localparam int SETTLE = 30000;          // after test_mode changes
  localparam int CAPTURES = 8;
  localparam int WATCHDOG = 3000000;

  localparam int DOMAINS = 3;             // core, tap, cfg
  localparam int FAST = 2;                // domains with a clock controller

  typedef enum logic [1:0] {
    SETTLING,
    FUNCTIONAL,
    SHIFT,
    CAPTURE
  } phase_t;

  // CLOCKS AND TEST PORTS
  logic clk_core = 1'b0;
  logic clk_tap = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic core_rst_n = 1'b0;
  logic tap_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // The core period comes from +core_period_ps=N (1176 unless given), and clk_cfg follows it.
  function automatic int core_period_ps();
    int period;
    period = 1176;
    void'($value$plusargs("core_period_ps=%d", period));
    return period;
  endfunction

  function automatic int clock_latency_ps();
    int latency;
    latency = 0;
    void'($value$plusargs("clock_latency_ps=%d", latency));
    return latency;
  endfunction

  // Every pulse width must be within this of half a period. A netlist with delays takes a wider
  // bound from +width_tolerance_ps=N, because its cells rise and fall at different speeds.
  function automatic int width_tolerance_ps();
    int tolerance;
    tolerance = 2;
    void'($value$plusargs("width_tolerance_ps=%d", tolerance));
    return tolerance;
  endfunction

  int core_half = core_period_ps() / 2;

  always #(core_half) clk_core = ~clk_core;

  // The tap clock starts at an odd phase, since it is asynchronous to the core clock.
  initial begin
    #(217);
    forever #(TAP_HALF) clk_tap = ~clk_tap;
  end

  always @(posedge clk_core) begin
    clk_cfg <= ~clk_cfg;
  end

  // DESIGN
  logic clk_core_i;
  logic clk_tap_i;
  logic clk_cfg_i;
  logic core_rst;
  logic tap_rst;
  logic cfg_rst;
  logic core_pulse;
  logic tap_pulse;

  ftc_clocking u_clocking (
    .clk_core   (clk_core),
    .clk_tap    (clk_tap),
    .clk_cfg    (clk_cfg),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .tap_rst_n  (tap_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .clk_core_i (clk_core_i),
    .clk_tap_i  (clk_tap_i),
    .clk_cfg_i  (clk_cfg_i),
    .core_rst   (core_rst),
    .tap_rst    (tap_rst),
    .cfg_rst    (cfg_rst)
  );

  // The controllers are also checked at their own output. In a netlist they are the clock gate
  // outputs inside the clocking cells, which the gate-level module names as probes.
`ifdef CLOCK_CTRL_NETLIST
  assign core_pulse = u_clocking.core_pulse_clk;
  assign tap_pulse = u_clocking.tap_pulse_clk;
`else
  ftc_clock_ctrl u_core_ctrl (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .pulse_clk (core_pulse)
  );

  ftc_clock_ctrl u_tap_ctrl (
    .clk       (clk_tap),
    .scan_en   (scan_en),
    .pulse_clk (tap_pulse)
  );
`endif

  // CHECK STATE
  phase_t phase = SETTLING;
  int     errors = 0;

  logic [DOMAINS-1:0] domain_clk;
  logic [DOMAINS-1:0] func_clk;
  logic [FAST-1:0]    ctrl_clk;

  assign domain_clk = {clk_cfg_i, clk_tap_i, clk_core_i};
  assign func_clk = {clk_cfg, clk_tap, clk_core};
  assign ctrl_clk = {tap_pulse, core_pulse};

  // In capture the fast clocks are compared with their functional clock, and the
  // pulse count and widths are checked separately.
  function automatic logic reference_level(int d);
    if (phase == FUNCTIONAL || (phase == CAPTURE && d < FAST)) begin
      return func_clk[d];
    end
    return scan_clk;
  endfunction

  function automatic int half_period(int d);
    return d == 0 ? core_half : TAP_HALF;
  endfunction

  function automatic string domain_name(int d);
    case (d)
      0: return "clk_core";
      1: return "clk_tap";
      default: return "clk_cfg";
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // DOMAIN CLOCK FOLLOWS ITS REFERENCE
  // Every edge of a domain clock must land on its reference clock's level, and in
  // functional mode and shift both give the same number of rising edges.
  int domain_rises [DOMAINS];
  int reference_rises [DOMAINS];

  // A netlist with delays gives +clock_latency_ps=N, the most that a domain clock may lag its
  // reference (0 for the RTL). Its edges are then not compared with the reference for N ps after
  // a phase change, a domain rise counts only where the reference rise it follows was counted,
  // and a count check waits N ps for the last domain rises.
  int  latency = clock_latency_ps();
  time phase_start = 0;
  bit  counting = 1'b1;
  bit  func_rise_counted [DOMAINS];
  bit  scan_rise_counted [DOMAINS];
  time reference_edge [DOMAINS] = '{default: 0};
  time largest_lag [DOMAINS] = '{default: 0};
  logic [DOMAINS-1:0] reference_now;

  always @(phase) begin
    phase_start = $time;
  end

  function automatic bit domain_rise_counts(int d);
    if (latency == 0) begin
      return phase == FUNCTIONAL || phase == SHIFT;
    end
    return phase == FUNCTIONAL ? func_rise_counted[d] : phase == SHIFT && scan_rise_counted[d];
  endfunction

  for (genvar d = 0; d < DOMAINS; d++) begin : g_follow
    assign reference_now[d] = phase == FUNCTIONAL || (phase == CAPTURE && d < FAST) ? func_clk[d] : scan_clk;

    always @(reference_now[d]) begin
      reference_edge[d] = $time;
    end

    always @(domain_clk[d]) begin
      if (phase != SETTLING && $time - phase_start >= time'(latency)) begin
        if (domain_clk[d] !== reference_level(d)) begin
          fail($sformatf("%s is %b, its reference is %b", domain_name(d), domain_clk[d], reference_level(d)));
        end else if (latency > 0 && $time - reference_edge[d] > time'(latency)) begin
          fail($sformatf("%s lags its reference by %0t ps", domain_name(d), $time - reference_edge[d]));
        end else if ($time - reference_edge[d] > largest_lag[d]) begin
          largest_lag[d] = $time - reference_edge[d];
        end
      end
    end

    always @(posedge domain_clk[d]) begin
      if (domain_rise_counts(d)) begin
        domain_rises[d]++;
      end
    end

    always @(posedge func_clk[d]) begin
      func_rise_counted[d] = phase == FUNCTIONAL && counting;
      if (func_rise_counted[d]) begin
        reference_rises[d]++;
      end
    end

    always @(posedge scan_clk) begin
      scan_rise_counted[d] = phase == SHIFT && counting;
      if (scan_rise_counted[d]) begin
        reference_rises[d]++;
      end
    end
  end

  task automatic check_follow_counts(string mode);
    if (latency > 0) begin
      counting = 1'b0;
      #(latency);
      counting = 1'b1;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      if (reference_rises[d] == 0) begin
        fail($sformatf("%s: no %s edge to compare", mode, domain_name(d)));
      end
      if (domain_rises[d] != reference_rises[d]) begin
        fail($sformatf("%s: %s rose %0d times, its reference %0d times", mode, domain_name(d),
                       domain_rises[d], reference_rises[d]));
      end
      domain_rises[d] = 0;
      reference_rises[d] = 0;
    end
  endtask

  // CAPTURE PULSES
  // Index p counts domain clock p below FAST, and the output of controller p - FAST above.
  int   pulses [2 * FAST];
  time  last_rise [2 * FAST];
  time  last_fall [2 * FAST];
  logic [2 * FAST - 1:0] pulse_clk;
  int   captures_checked = 0;

  assign pulse_clk = {ctrl_clk, domain_clk[FAST-1:0]};

  function automatic string pulse_name(int p);
    return p < FAST ? domain_name(p) : {domain_name(p - FAST), " controller"};
  endfunction

  int tolerance = width_tolerance_ps();
  int largest_width_error = 0;

  function automatic bit width_off(time width, int p);
    int error;
    error = int'(width) - half_period(p % FAST);
    error = error < 0 ? -error : error;
    if (error > largest_width_error) begin
      largest_width_error = error;
    end
    return error > tolerance;
  endfunction

  for (genvar p = 0; p < 2 * FAST; p++) begin : g_pulse
    always @(posedge pulse_clk[p]) begin
      if (phase == CAPTURE) begin
        pulses[p]++;
        if (pulses[p] > 1 && width_off($time - last_fall[p], p)) begin
          fail($sformatf("capture %s: low for %0t ps before pulse %0d", pulse_name(p), $time - last_fall[p],
                         pulses[p]));
        end
        last_rise[p] = $time;
      end
    end

    always @(negedge pulse_clk[p]) begin
      if (phase == CAPTURE && pulses[p] > 0) begin
        if (width_off($time - last_rise[p], p)) begin
          fail($sformatf("capture %s: pulse %0d high for %0t ps", pulse_name(p), pulses[p], $time - last_rise[p]));
        end
        last_fall[p] = $time;
      end
    end
  end

  // CONTROLLER QUIET OUTSIDE CAPTURE
  for (genvar d = 0; d < FAST; d++) begin : g_quiet
    always @(posedge ctrl_clk[d]) begin
      if (phase == SHIFT) begin
        fail($sformatf("%s controller pulsed during shift", domain_name(d)));
      end
    end
  end

  // TESTER ACTIONS
  task automatic shift_cycles(int count);
    repeat (count) begin
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
    end
  endtask

  // One capture: scan_en falls while scan_clk is low, the fast domains take their two
  // pulses, and clk_cfg takes one scan_clk pulse unless scan_clk is held low throughout.
  task automatic capture(int offset, bit cfg_pulse);
    #(offset);
    check_follow_counts("shift");
    for (int p = 0; p < 2 * FAST; p++) begin
      pulses[p] = 0;
      last_rise[p] = 0;
      last_fall[p] = 0;
    end
    phase = CAPTURE;
    scan_en = 1'b0;

    #(CAPTURE_WAIT / 2);
    if (cfg_pulse) begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
    end
    #(CAPTURE_WAIT / 2);

    for (int p = 0; p < 2 * FAST; p++) begin
      if (pulses[p] != 2) begin
        fail($sformatf("capture %s: %0d pulses", pulse_name(p), pulses[p]));
      end
      if (pulse_clk[p] !== 1'b0) begin
        fail($sformatf("capture %s: %b at the end of the capture", pulse_name(p), pulse_clk[p]));
      end
    end
    $display("capture %0d at %0t ps: clk_core %0d pulses, clk_tap %0d pulses, scan_clk %0s", captures_checked,
             $time, pulses[0], pulses[1], cfg_pulse ? "pulsed once" : "held low");
    captures_checked++;
    scan_en = 1'b1;
    phase = SHIFT;
  endtask

  // SEQUENCE
  initial begin
    $display("clock controller bench: core %0d ps, tap %0d ps, scan %0d ps, widths within %0d ps",
             2 * core_half, 2 * TAP_HALF, 2 * SCAN_HALF, tolerance);
    if (core_half < 100 || 2 * core_half != core_period_ps()) begin
      $fatal(1, "BENCH FAIL (core period of %0d ps, an even number of 200 ps or more expected)", core_period_ps());
    end
    if (latency < 0 || latency >= core_half) begin
      $fatal(1, "BENCH FAIL (clock latency of %0d ps, below half the core period expected)", latency);
    end

    // The controllers have no reset and settle within a few clock cycles.
    #(SETTLE);
    core_rst_n = 1'b1;
    tap_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Shift, then captures in a row with varying phase to the fast clocks
    phase = SHIFT;
    shift_cycles(8);
    for (int k = 0; k < CAPTURES; k++) begin
      capture((k * 389) % (2 * TAP_HALF) + 13, k % 2 == 1);
      shift_cycles(k % 3 + 1);
    end
    check_follow_counts("shift");

    // Functional mode ignores scan_en and scan_clk
    phase = SETTLING;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(SETTLE);
    phase = FUNCTIONAL;
    #(50 * 2 * core_half);
    for (int k = 0; k < 4; k++) begin
      scan_en = ~scan_en;
      #(1111);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(2 * SCAN_HALF + 307 * k);
    end
    check_follow_counts("functional");

    // Back to test mode: two more captures, scan_clk held low in the second
    phase = SETTLING;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(SETTLE);
    phase = SHIFT;
    shift_cycles(4);
    capture(531, 1'b1);
    shift_cycles(1);
    capture(1009, 1'b0);
    shift_cycles(2);
    check_follow_counts("shift");

    if (captures_checked != CAPTURES + 2) begin
      fail($sformatf("%0d captures checked", captures_checked));
    end
    $display("largest pulse width error %0d ps, bound %0d ps", largest_width_error, tolerance);
    if (latency > 0) begin
      $display("largest lag behind the reference: clk_core %0t ps, clk_tap %0t ps, clk_cfg %0t ps, bound %0d ps",
               largest_lag[0], largest_lag[1], largest_lag[2], latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    end
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "BENCH FAIL (watchdog at %0d ps)", WATCHDOG);
  end

endmodule
