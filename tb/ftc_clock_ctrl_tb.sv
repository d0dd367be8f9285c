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
  localparam int LEAVES = 3;              // register clock pins taken from each tree
  localparam int FOLLOWERS = DOMAINS + DOMAINS * LEAVES;
  localparam int RESET_CYCLES = 8;        // minimum reset length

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

  // Register clock pins at the ends of the trees: the nearest, the farthest and the one whose
  // pulse width changes most. The RTL has no tree, so there they are the domain clocks.
  logic [LEAVES-1:0] core_leaf;
  logic [LEAVES-1:0] tap_leaf;
  logic [LEAVES-1:0] cfg_leaf;

`ifdef CLOCK_CTRL_NETLIST
  assign core_leaf = u_clocking.core_leaf_clk;
  assign tap_leaf = u_clocking.tap_leaf_clk;
  assign cfg_leaf = u_clocking.cfg_leaf_clk;
`else
  assign core_leaf = {LEAVES{clk_core_i}};
  assign tap_leaf = {LEAVES{clk_tap_i}};
  assign cfg_leaf = {LEAVES{clk_cfg_i}};
`endif

  // CHECK STATE
  phase_t phase = SETTLING;
  int     errors = 0;

  logic [DOMAINS-1:0]   domain_clk;
  logic [DOMAINS-1:0]   func_clk;
  logic [FAST-1:0]      ctrl_clk;
  logic [FOLLOWERS-1:0] follower_clk;

  assign domain_clk = {clk_cfg_i, clk_tap_i, clk_core_i};
  assign func_clk = {clk_cfg, clk_tap, clk_core};
  assign ctrl_clk = {tap_pulse, core_pulse};
  assign follower_clk = {cfg_leaf, tap_leaf, core_leaf, domain_clk};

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

  function automatic string leaf_role(int k);
    case (k)
      0: return "nearest";
      1: return "farthest";
      default: return "distorted";
    endcase
  endfunction

  // Index f counts the domain clocks below DOMAINS, and the leaves of the trees above.
  function automatic int follower_domain(int f);
    return f < DOMAINS ? f : (f - DOMAINS) / LEAVES;
  endfunction

  function automatic string follower_name(int f);
    if (f < DOMAINS) begin
      return domain_name(f);
    end
    return {domain_name(follower_domain(f)), " leaf ", leaf_role((f - DOMAINS) % LEAVES)};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // DOMAIN CLOCK FOLLOWS ITS REFERENCE
  // Every edge of a domain clock or leaf must land on its reference clock's level, and in
  // functional mode and shift both give the same number of rising edges.
  int follower_rises [FOLLOWERS];
  int reference_rises [DOMAINS];

  // A netlist with delays gives +clock_latency_ps=N, the most that a domain clock or leaf may lag
  // its reference (0 for the RTL). Its edges are then not compared with the reference for N ps
  // after a phase change, a rise counts only where the reference rise it follows was counted,
  // and a count check waits N ps for the last rises.
  int  latency = clock_latency_ps();
  time phase_start = 0;
  bit  counting = 1'b1;
  bit  func_rise_counted [DOMAINS];
  bit  scan_rise_counted [DOMAINS];
  time reference_edge [DOMAINS] = '{default: 0};
  time largest_lag [FOLLOWERS] = '{default: 0};
  logic [DOMAINS-1:0] reference_now;

  always @(phase) begin
    phase_start = $time;
  end

  function automatic bit follower_rise_counts(int d);
    if (latency == 0) begin
      return phase == FUNCTIONAL || phase == SHIFT;
    end
    return phase == FUNCTIONAL ? func_rise_counted[d] : phase == SHIFT && scan_rise_counted[d];
  endfunction

  for (genvar f = 0; f < FOLLOWERS; f++) begin : g_follower
    localparam int DOMAIN = follower_domain(f);

    always @(follower_clk[f]) begin
      if (phase != SETTLING && $time - phase_start >= time'(latency)) begin
        if (follower_clk[f] !== reference_level(DOMAIN)) begin
          fail($sformatf("%s is %b, its reference is %b", follower_name(f), follower_clk[f], reference_level(DOMAIN)));
        end else if (latency > 0 && $time - reference_edge[DOMAIN] > time'(latency)) begin
          fail($sformatf("%s lags its reference by %0t ps", follower_name(f), $time - reference_edge[DOMAIN]));
        end else if ($time - reference_edge[DOMAIN] > largest_lag[f]) begin
          largest_lag[f] = $time - reference_edge[DOMAIN];
        end
      end
    end

    always @(posedge follower_clk[f]) begin
      if (follower_rise_counts(DOMAIN)) begin
        follower_rises[f]++;
      end
    end
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_follow
    assign reference_now[d] = phase == FUNCTIONAL || (phase == CAPTURE && d < FAST) ? func_clk[d] : scan_clk;

    always @(reference_now[d]) begin
      reference_edge[d] = $time;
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
    end
    for (int f = 0; f < FOLLOWERS; f++) begin
      if (follower_rises[f] != reference_rises[follower_domain(f)]) begin
        fail($sformatf("%s: %s rose %0d times, its reference %0d times", mode, follower_name(f),
                       follower_rises[f], reference_rises[follower_domain(f)]));
      end
      follower_rises[f] = 0;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      reference_rises[d] = 0;
    end
  endtask

  // CAPTURE PULSES
  // Index p counts domain clock p below FAST, the output of controller p - FAST up to 2 * FAST,
  // and the leaves of the fast trees above. The clk_cfg leaves follow scan_clk in capture, which
  // the follower check above judges.
  localparam int PULSED = FAST * (2 + LEAVES);

  int   pulses [PULSED];
  time  last_rise [PULSED];
  time  last_fall [PULSED];
  logic [PULSED-1:0] pulse_clk;
  int   captures_checked = 0;

  assign pulse_clk = {tap_leaf, core_leaf, ctrl_clk, domain_clk[FAST-1:0]};

  function automatic int pulse_domain(int p);
    return p < 2 * FAST ? p % FAST : (p - 2 * FAST) / LEAVES;
  endfunction

  function automatic string pulse_name(int p);
    if (p < FAST) begin
      return domain_name(p);
    end else if (p < 2 * FAST) begin
      return {domain_name(p - FAST), " controller"};
    end
    return follower_name(p - 2 * FAST + DOMAINS);
  endfunction

  int tolerance = width_tolerance_ps();
  int largest_width_error [PULSED] = '{default: 0};
  int largest_period_error = 0;

  function automatic bit width_off(time width, int p);
    int error;
    error = int'(width) - half_period(pulse_domain(p));
    error = error < 0 ? -error : error;
    if (error > largest_width_error[p]) begin
      largest_width_error[p] = error;
    end
    return error > tolerance;
  endfunction

  function automatic bit period_off(time period, int p);
    int error;
    error = int'(period) - 2 * half_period(pulse_domain(p));
    error = error < 0 ? -error : error;
    if (error > largest_period_error) begin
      largest_period_error = error;
    end
    return error > tolerance;
  endfunction

  for (genvar p = 0; p < PULSED; p++) begin : g_pulse
    always @(posedge pulse_clk[p]) begin
      if (phase == CAPTURE) begin
        pulses[p]++;
        if (pulses[p] > 1 && width_off($time - last_fall[p], p)) begin
          fail($sformatf("capture %s: low for %0t ps before pulse %0d", pulse_name(p), $time - last_fall[p],
                         pulses[p]));
        end
        if (pulses[p] > 1 && period_off($time - last_rise[p], p)) begin
          fail($sformatf("capture %s: pulse %0d rose %0t ps after the one before", pulse_name(p), pulses[p],
                         $time - last_rise[p]));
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

  function automatic string leaf_pulses();
    string text;
    text = "";
    for (int p = 2 * FAST; p < PULSED; p++) begin
      text = {text, p > 2 * FAST ? " " : "", $sformatf("%0d", pulses[p])};
    end
    return text;
  endfunction

  // CONTROLLER QUIET OUTSIDE CAPTURE
  for (genvar d = 0; d < FAST; d++) begin : g_quiet
    always @(posedge ctrl_clk[d]) begin
      if (phase == SHIFT) begin
        fail($sformatf("%s controller pulsed during shift", domain_name(d)));
      end
    end
  end

  // RESETS
  // In functional mode a reset output must change on the second rising edge of its domain's
  // functional clock after the port, before the third. The port only changes at a falling edge of
  // that clock, half a period clear of the edges that the synchronizer samples on. In test mode
  // the port only changes while scan_clk is low, and the output must follow it within half that
  // low phase, with no edge of the domain clock. No other change of an output is allowed while
  // the resets are checked.
  localparam int DIRECT_LIMIT = SCAN_HALF / 2;

  typedef enum logic [1:0] {
    UNCHECKED,
    SYNCHRONIZED,
    DIRECT
  } reset_check_t;

  reset_check_t reset_check = UNCHECKED;
  time          reset_check_start = 0;

  logic [DOMAINS-1:0] reset_port;
  logic [DOMAINS-1:0] reset_out;

  assign reset_port = {cfg_rst_n, tap_rst_n, core_rst_n};
  assign reset_out = {cfg_rst, tap_rst, core_rst};

  time port_change [DOMAINS] = '{default: 0};
  time output_change [DOMAINS] = '{default: 0};
  time second_edge [DOMAINS] = '{default: 0};
  int  edges_after_port [DOMAINS] = '{default: 0};
  int  domain_edges_after_port [DOMAINS] = '{default: 0};
  int  port_changes [DOMAINS] = '{default: 0};
  int  output_changes [DOMAINS] = '{default: 0};
  time largest_assert [DOMAINS] = '{default: 0};
  time largest_release [DOMAINS] = '{default: 0};
  time largest_direct [DOMAINS] = '{default: 0};

  function automatic string reset_name(int d);
    case (d)
      0: return "core_rst";
      1: return "tap_rst";
      default: return "cfg_rst";
    endcase
  endfunction

  function automatic string edge_word(logic level);
    return level ? "rose" : "fell";
  endfunction

  // The windows are printed for the timing checks of the synchronizers, which count inside them.
  task automatic set_reset_check(reset_check_t mode, string where);
    if (mode != UNCHECKED) begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (reset_out[d] !== ~reset_port[d]) begin
          fail($sformatf("%s is %b %s, %s_n is %b", reset_name(d), reset_out[d], where, reset_name(d), reset_port[d]));
        end
      end
      reset_check_start = $time;
    end else if (reset_check != UNCHECKED) begin
      $display("resets checked from %0t ps to %0t ps", reset_check_start, $time);
    end
    reset_check = mode;
  endtask

  for (genvar d = 0; d < DOMAINS; d++) begin : g_reset
    always @(reset_port[d]) begin
      port_change[d] = $time;
      edges_after_port[d] = 0;
      domain_edges_after_port[d] = 0;
      if (reset_check != UNCHECKED) begin
        port_changes[d]++;
      end
    end

    always @(posedge func_clk[d]) begin
      edges_after_port[d]++;
      if (edges_after_port[d] == 2) begin
        second_edge[d] = $time;
      end
      if (reset_check == SYNCHRONIZED && edges_after_port[d] == 3 && reset_out[d] !== ~reset_port[d]) begin
        fail($sformatf("%s is %b on the third %s edge after %s_n %s", reset_name(d), reset_out[d], domain_name(d),
                       reset_name(d), edge_word(reset_port[d])));
      end
    end

    always @(posedge domain_clk[d]) begin
      domain_edges_after_port[d]++;
    end

    always @(reset_out[d]) begin
      output_change[d] = $time;
      if (reset_check != UNCHECKED) begin
        output_changes[d]++;
        if (reset_out[d] !== ~reset_port[d]) begin
          fail($sformatf("%s went to %b with %s_n at %b", reset_name(d), reset_out[d], reset_name(d), reset_port[d]));
        end
      end
      if (reset_check == SYNCHRONIZED && reset_out[d] === ~reset_port[d]) begin
        if (edges_after_port[d] != 2) begin
          fail($sformatf("%s %s %0d %s edges after %s_n %s", reset_name(d), edge_word(reset_out[d]),
                         edges_after_port[d], domain_name(d), reset_name(d), edge_word(reset_port[d])));
        end else if (reset_out[d] && $time - second_edge[d] > largest_assert[d]) begin
          largest_assert[d] = $time - second_edge[d];
        end else if (!reset_out[d] && $time - second_edge[d] > largest_release[d]) begin
          largest_release[d] = $time - second_edge[d];
        end
      end
    end

    // The test mode deadline is taken after the port change, so that the times of both changes
    // are known whatever their order within one time step.
    always @(reset_port[d]) begin
      if (reset_check == DIRECT) begin
        #(DIRECT_LIMIT);
        if (reset_check == DIRECT) begin
          if (reset_out[d] !== ~reset_port[d] || output_change[d] < port_change[d]) begin
            fail($sformatf("%s did not follow %s_n within %0d ps in test mode", reset_name(d), reset_name(d),
                           DIRECT_LIMIT));
          end else if (domain_edges_after_port[d] > 0) begin
            fail($sformatf("%s edge within %0d ps of a %s_n change in test mode", domain_name(d), DIRECT_LIMIT,
                           reset_name(d)));
          end else if (output_change[d] - port_change[d] > largest_direct[d]) begin
            largest_direct[d] = output_change[d] - port_change[d];
          end
        end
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
    for (int p = 0; p < PULSED; p++) begin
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

    for (int p = 0; p < PULSED; p++) begin
      if (pulses[p] != 2) begin
        fail($sformatf("capture %s: %0d pulses", pulse_name(p), pulses[p]));
      end
      if (pulse_clk[p] !== 1'b0) begin
        fail($sformatf("capture %s: %b at the end of the capture", pulse_name(p), pulse_clk[p]));
      end
    end
    $display("capture %0d at %0t ps: clk_core %0d pulses, clk_tap %0d pulses, leaves %0s, scan_clk %0s",
             captures_checked, $time, pulses[0], pulses[1], leaf_pulses(), cfg_pulse ? "pulsed once" : "held low");
    captures_checked++;
    scan_en = 1'b1;
    phase = SHIFT;
  endtask

  task automatic set_reset_port(int d, logic level);
    case (d)
      0: core_rst_n = level;
      1: tap_rst_n = level;
      default: cfg_rst_n = level;
    endcase
  endtask

  task automatic wait_falling_edge(int d);
    case (d)
      0: @(negedge clk_core);
      1: @(negedge clk_tap);
      default: @(negedge clk_cfg);
    endcase
  endtask

  // A minimum-length reset of one domain in functional mode, at its clock's falling edges
  task automatic functional_reset(int d);
    wait_falling_edge(d);
    set_reset_port(d, 1'b0);
    repeat (RESET_CYCLES) begin
      wait_falling_edge(d);
    end
    set_reset_port(d, 1'b1);
    repeat (4) begin
      wait_falling_edge(d);
    end
  endtask

  // Resets in test mode between shift cycles, while every domain clock is low
  task automatic test_mode_reset(logic [DOMAINS-1:0] domains);
    #(SCAN_HALF / 2);
    for (int d = 0; d < DOMAINS; d++) begin
      if (domains[d]) begin
        set_reset_port(d, 1'b0);
      end
    end
    #(SCAN_HALF);
    shift_cycles(2);
    #(SCAN_HALF / 2);
    for (int d = 0; d < DOMAINS; d++) begin
      if (domains[d]) begin
        set_reset_port(d, 1'b1);
      end
    end
    #(SCAN_HALF);
  endtask

  function automatic int largest_of(int first, int last);
    int largest;
    largest = 0;
    for (int p = first; p < last; p++) begin
      largest = largest_width_error[p] > largest ? largest_width_error[p] : largest;
    end
    return largest;
  endfunction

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
    set_reset_check(DIRECT, "in shift");
    for (int k = 0; k < CAPTURES; k++) begin
      capture((k * 389) % (2 * TAP_HALF) + 13, k % 2 == 1);
      shift_cycles(k % 3 + 1);
    end

    // Resets in test mode, each alone and then all together
    for (int d = 0; d < DOMAINS; d++) begin
      test_mode_reset(DOMAINS'(1 << d));
    end
    test_mode_reset('1);
    check_follow_counts("shift");

    // Functional mode ignores scan_en and scan_clk
    set_reset_check(UNCHECKED, "");
    phase = SETTLING;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(SETTLE);
    phase = FUNCTIONAL;
    #(50 * 2 * core_half);

    // Resets in functional mode, each alone and then all together. The scan_en toggles below
    // would shift the synchronizers of a scan netlist, so the resets are not checked there.
    set_reset_check(SYNCHRONIZED, "in functional mode");
    for (int d = 0; d < DOMAINS; d++) begin
      functional_reset(d);
    end
    fork
      functional_reset(0);
      functional_reset(1);
      functional_reset(2);
    join
    set_reset_check(UNCHECKED, "");

    for (int k = 0; k < 4; k++) begin
      scan_en = ~scan_en;
      #(1111);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(2 * SCAN_HALF + 307 * k);
    end
    check_follow_counts("functional");

    // Back to test mode: two more captures, scan_clk held low in the second, and the tap reset
    // held through the first
    phase = SETTLING;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(SETTLE);
    phase = SHIFT;
    shift_cycles(3);
    set_reset_check(DIRECT, "in shift");
    #(SCAN_HALF / 2);
    tap_rst_n = 1'b0;
    #(SCAN_HALF / 2);
    shift_cycles(1);
    capture(531, 1'b1);
    shift_cycles(1);
    #(SCAN_HALF / 2);
    tap_rst_n = 1'b1;
    #(SCAN_HALF / 2);
    shift_cycles(1);
    capture(1009, 1'b0);
    shift_cycles(2);
    check_follow_counts("shift");
    set_reset_check(UNCHECKED, "");

    // FIGURES
    if (captures_checked != CAPTURES + 2) begin
      fail($sformatf("%0d captures checked", captures_checked));
    end
    for (int d = 0; d < DOMAINS; d++) begin
      if (port_changes[d] == 0 || output_changes[d] != port_changes[d]) begin
        fail($sformatf("%s changed %0d times for %0d checked changes of %s_n", reset_name(d), output_changes[d],
                       port_changes[d], reset_name(d)));
      end
    end
    $display("largest pulse width error %0d ps (controllers %0d ps, tree roots %0d ps, leaves %0d ps), bound %0d ps",
             largest_of(0, PULSED), largest_of(FAST, 2 * FAST), largest_of(0, FAST), largest_of(2 * FAST, PULSED),
             tolerance);
    $display("largest period error %0d ps, bound %0d ps", largest_period_error, tolerance);
    if (latency > 0) begin
      $display("largest lag behind the reference: clk_core %0t ps, clk_tap %0t ps, clk_cfg %0t ps, bound %0d ps",
               largest_lag[0], largest_lag[1], largest_lag[2], latency);
      for (int f = DOMAINS; f < FOLLOWERS; f++) begin
        if (follower_domain(f) < FAST) begin
          $display("leaf %s %s: lag %0t ps, largest pulse width error %0d ps", domain_name(follower_domain(f)),
                   leaf_role((f - DOMAINS) % LEAVES), largest_lag[f], largest_width_error[f - DOMAINS + 2 * FAST]);
        end else begin
          $display("leaf %s %s: lag %0t ps", domain_name(follower_domain(f)), leaf_role((f - DOMAINS) % LEAVES),
                   largest_lag[f]);
        end
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      $display("reset %s: %0d changes, %0t ps and %0t ps after the second %s edge to assert and release, %0t ps after %s_n in test mode",
               reset_name(d), output_changes[d], largest_assert[d], largest_release[d], domain_name(d), largest_direct[d],
               reset_name(d));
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
