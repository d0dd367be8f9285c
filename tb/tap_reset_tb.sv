`timescale 1ns/1ps

module tap_reset_tb;
  import ftc_ref_pkg::*;

  localparam int TAPS = 2;
  localparam real TAP_PERIOD = 1.280;
  localparam int RESET_LOW_CYCLES = 8;        // minimum of tap_rst_n in clk_tap cycles
  localparam int BRING_UP_CYCLES = 150;       // clk_core cycles, 140 until ready for traffic
  localparam int FILL_EDGES = 64;
  localparam int GAP_MIN_EDGES = 14;          // taps ready again 12 clk_tap cycles after the rise
  localparam int GAP_MAX_EDGES = 40;
  localparam int SHORT_MIN_EDGES = 5;
  localparam int SHORT_MAX_EDGES = 12;
  localparam int DRAIN_CYCLES = 4000;
  localparam int QUIET_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;
  localparam int SPARSE_EDGES = 120;          // light traffic ahead of a reset, so that both FIFOs drain
  localparam int SPARSE_PERCENT = 20;         // chance of a new beat on an edge of light traffic
  localparam int LEAD_MIN_EDGES = 2;          // a beat on every edge from this far ahead of the fall
  localparam int LEAD_MAX_EDGES = 16;

  // Reset edges keep this far from every clk_tap edge, so that no edge sees the port change.
  localparam real EDGE_MARGIN = 0.060;

  // CLOCKS
  real  core_period;
  logic clocks_on;
  logic clk_core;
  logic clk_tap;
  logic clk_cfg;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    wait (clocks_on === 1'b1);
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_tap = 1'b0;
    wait (clocks_on === 1'b1);
    #0.3;
    forever begin
      #(TAP_PERIOD / 2.0);
      clk_tap = ~clk_tap;
    end
  end

  // PORTS
  logic         core_rst_n;
  logic         tap_rst_n;
  logic         cfg_rst_n;
  logic [127:0] tap_data [TAPS];
  logic [14:0]  tap_type [TAPS];
  logic [TAPS-1:0] tap_valid;
  logic [TAPS-1:0] tap_ready;
  logic [127:0] evt_data;
  logic         evt_valid;
  logic         evt_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic [15:0]  scan_out;

  bream_ftc dut (
    .clk_core    (clk_core),
    .clk_tap     (clk_tap),
    .clk_cfg     (clk_cfg),
    .scan_clk    (1'b0),
    .core_rst_n  (core_rst_n),
    .tap_rst_n   (tap_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .tap_a_data  (tap_data[0]),
    .tap_a_type  (tap_type[0]),
    .tap_a_valid (tap_valid[0]),
    .tap_a_ready (tap_ready[0]),
    .tap_b_data  (tap_data[1]),
    .tap_b_type  (tap_type[1]),
    .tap_b_valid (tap_valid[1]),
    .tap_b_ready (tap_ready[1]),
    .evt_data    (evt_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  int      seed;
  int      resets;
  int      failures;
  logic    watching;                 // bring-up over, outputs must be known
  logic    sending [TAPS];
  logic    stopping;
  logic    dense;                    // a beat offered on every edge
  int      sparse_percent;
  int      falls;
  int      long_resets;
  int      short_gaps;               // resets that fell 5 to 12 clk_tap edges after the last rise
  int      low_edges;                // clk_tap edges since the fall, while tap_rst_n is low
  real     phase_min;
  real     phase_max;

  // Beats of each tap, numbered from 0 in the order taken
  int      events_named [TAPS][$];
  int      taken_edge [TAPS][$];     // edge after the fall while low, else 0
  realtime taken_at [TAPS][$];

  int      taken_before [TAPS];      // before the first fall
  int      taken_early [TAPS][2];    // edges 1 and 2 after a fall
  int      taken_late [TAPS];        // edge 3 or later with tap_rst_n low
  int      taken_after [TAPS];       // after a rise
  int      events_seen;
  int      events_matched;
  int      events_stray;

  function automatic string tap_name(int tap);
    return tap == 0 ? "A" : "B";
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // NUMBERED BEATS
  // A SACK beat with no packet open gives one descriptor error event, which carries data[47:0]
  // as its timestamp and type[10:3] as its flow. The tag puts the tap and the beat number there.
  function automatic logic [47:0] beat_tag(int tap, int number);
    return {8'(8'hA0 + tap), 40'(number)};
  endfunction

  function automatic beat_t numbered_beat(int tap, int number);
    logic [47:0] tag;
    tag = beat_tag(tap, number);
    return sack_beat(tag[31:0], {16'd0, tag[47:32]}, 1'b1, {4'd0, 8'(number)});
  endfunction

  function automatic logic [127:0] beat_event(int tap, int number);
    beat_t beat;
    beat = numbered_beat(tap, number);
    return event_word(EV_DESCRIPTOR, tap[0], beat_flow(beat), beat_ts(beat), REASON_ORPHAN_SACK, 32'd0);
  endfunction

  // TAP PORTS
  function automatic void take_beat(int tap);
    int number;
    int edge_number;
    number = events_named[tap].size();
    edge_number = 0;
    if (tap_rst_n === 1'b0) begin
      edge_number = low_edges;
      if (low_edges <= 2) begin
        taken_early[tap][low_edges - 1]++;
      end else begin
        taken_late[tap]++;
        fail($sformatf("tap %s beat %0d taken on clk_tap edge %0d after tap_rst_n fell, with tap_rst_n still low",
                       tap_name(tap), number, low_edges));
      end
    end else if (falls == 0) begin
      taken_before[tap]++;
    end else begin
      taken_after[tap]++;
    end
    events_named[tap].push_back(0);
    taken_edge[tap].push_back(edge_number);
    taken_at[tap].push_back($realtime);
  endfunction

  always @(posedge clk_tap) begin
    if (tap_rst_n === 1'b0) begin
      low_edges++;
    end

    for (int t = 0; t < TAPS; t++) begin
      if (watching && tap_ready[t] !== 1'b0 && tap_ready[t] !== 1'b1) begin
        fail($sformatf("tap %s ready is %b", tap_name(t), tap_ready[t]));
      end
      if (tap_valid[t] && tap_ready[t] === 1'b1) begin
        take_beat(t);
        if (stopping) begin
          sending[t] = 1'b0;
        end
      end
    end

    // NEXT BEAT
    // A beat is held until it transfers, and the next number follows each handshake. In light
    // traffic a new beat is offered on a share of the edges only.
    for (int t = 0; t < TAPS; t++) begin
      beat_t beat;
      logic  held;
      held = tap_valid[t] && tap_ready[t] !== 1'b1;
      beat = numbered_beat(t, events_named[t].size());
      tap_valid[t] <= sending[t] && (held || dense || $urandom_range(99) < sparse_percent);
      tap_data[t] <= beat.data;
      tap_type[t] <= beat.beat_type;
    end
  end

  // EVENT PORT
  function automatic void check_event(logic [127:0] word);
    int          tap;
    logic [39:0] number;
    tap = int'(word[4]);
    number = word[55:16];
    events_seen++;
    if (word[63:56] != 8'(8'hA0 + tap) || number >= 40'(events_named[tap].size())
        || word !== beat_event(tap, int'(number))) begin
      events_stray++;
      fail($sformatf("event names no accepted beat: %s", describe_event(word)));
      return;
    end
    events_named[tap][number]++;
    if (events_named[tap][number] == 1) begin
      events_matched++;
    end else begin
      fail($sformatf("tap %s beat %0d named by %0d events: %s", tap_name(tap), number,
                     events_named[tap][number], describe_event(word)));
    end
  endfunction

  always @(posedge clk_core) begin
    if (watching && evt_valid !== 1'b0 && evt_valid !== 1'b1) begin
      fail($sformatf("evt_valid is %b", evt_valid));
    end
    if (evt_valid === 1'b1 && evt_ready) begin
      check_event(evt_data);
    end
  end

  // TAP RESET
  // The fall lands at a phase drawn within its own slice of the clk_tap cycle, so the phases
  // spread over the whole cycle. The port stays low for exactly 8 or 9 clk_tap cycles.
  task automatic tap_reset(input int index);
    real span;
    real phase;
    int  cycles;
    span = TAP_PERIOD - 2.0 * EDGE_MARGIN;
    phase = EDGE_MARGIN + span * (index + $urandom_range(999) / 1000.0) / resets;
    phase = $floor(phase * 1000.0) / 1000.0;
    cycles = RESET_LOW_CYCLES + $urandom_range(1);
    if (falls == 0 || phase < phase_min) begin
      phase_min = phase;
    end
    if (falls == 0 || phase > phase_max) begin
      phase_max = phase;
    end

    @(posedge clk_tap);
    #(phase);
    low_edges = 0;
    tap_rst_n = 1'b0;
    falls++;
    if (cycles > RESET_LOW_CYCLES) begin
      long_resets++;
    end
    #(cycles * TAP_PERIOD);
    tap_rst_n = 1'b1;
  endtask

  // BRING-UP
  // All three resets overlap from power-up, so that the first tap reset clears the FIFO
  // pointers, and each is held beyond its minimum.
  task automatic bring_up();
    core_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clocks_on = 1'b1;
    repeat (12) @(posedge clk_cfg);
    @(negedge clk_tap);
    tap_rst_n = 1'b1;
    @(negedge clk_core);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (BRING_UP_CYCLES) @(posedge clk_core);
    watching = 1'b1;
    for (int t = 0; t < TAPS; t++) begin
      if (tap_ready[t] !== 1'b1) begin
        fail($sformatf("tap %s not ready %0d clk_core cycles after the resets", tap_name(t), BRING_UP_CYCLES));
      end
    end
  endtask

  // DRAIN
  function automatic int beats_taken();
    return events_named[0].size() + events_named[1].size();
  endfunction

  task automatic drain();
    int cycles;
    stopping = 1'b1;
    cycles = 0;
    while ((sending[0] || sending[1] || events_matched < beats_taken()) && cycles < DRAIN_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    repeat (QUIET_CYCLES) @(posedge clk_core);
  endtask

  // REPORT
  task automatic report();
    int lost;
    int lost_late;
    int named_twice;
    for (int t = 0; t < TAPS; t++) begin
      for (int n = 0; n < events_named[t].size(); n++) begin
        if (events_named[t][n] == 0) begin
          lost++;
          if (taken_edge[t][n] >= 3) begin
            lost_late++;
          end
          // Listed apart from the other failures, which can fill the report first
          failures++;
          if (lost <= REPORT_LIMIT) begin
            $display("FAIL: tap %s beat %0d taken at %0.3f ns (%s) has no event", tap_name(t), n,
                     taken_at[t][n], taken_edge[t][n] == 0 ? "tap_rst_n high"
                     : $sformatf("clk_tap edge %0d after the fall", taken_edge[t][n]));
          end
        end else if (events_named[t][n] > 1) begin
          named_twice++;
        end
      end
    end
    if (falls < 20) begin
      fail($sformatf("%0d tap resets, at least 20 needed", falls));
    end
    for (int t = 0; t < TAPS; t++) begin
      if (taken_after[t] == 0) begin
        fail($sformatf("tap %s took no beat after a tap reset", tap_name(t)));
      end
      // A port that takes a beat on edge 2 still has room on edge 3, so the edge 3 check of that
      // reset sees a ready that is not gated by the reset.
      if (4 * taken_early[t][1] < 3 * falls) begin
        fail($sformatf("tap %s took a beat on edge 2 in %0d of %0d resets, at least three in four needed",
                       tap_name(t), taken_early[t][1], falls));
      end
    end

    $display("TAP RESET %0d resets of tap_rst_n (%0d of 8 and %0d of 9 clk_tap cycles), falls %0.3f to %0.3f ns after a clk_tap edge, %0d of them %0d to %0d edges after the last rise, clk_core at %0.3f ns",
             falls, falls - long_resets, long_resets, phase_min, phase_max, short_gaps, SHORT_MIN_EDGES, SHORT_MAX_EDGES, core_period);
    for (int t = 0; t < TAPS; t++) begin
      $display("TAP RESET tap %s: %0d beats taken, %0d before the first reset, %0d on edge 1, %0d on edge 2, %0d on edge 3 or later with tap_rst_n low, %0d after a rise",
               tap_name(t), events_named[t].size(), taken_before[t], taken_early[t][0], taken_early[t][1],
               taken_late[t], taken_after[t]);
    end
    $display("TAP RESET events: %0d seen, %0d matched, %0d beats without an event (%0d taken on edge 3 or later), %0d beats named more than once, %0d naming no accepted beat",
             events_seen, events_matched, lost, lost_late, named_twice, events_stray);
    if (failures == 0) begin
      $display("PASS tap reset bench: %0d tap resets, %0d beats taken and each named by exactly one event",
               falls, beats_taken());
      $finish;
    end
    $display("FAIL tap reset bench: %0d failed check%s", failures, failures == 1 ? "" : "s");
    $error("tap reset bench failed");
    $finish;
  endtask

  // MAIN
  initial begin
    clocks_on = 1'b0;
    core_period = 1.176;
    seed = 1;
    resets = 24;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    sparse_percent = SPARSE_PERCENT;
    void'($value$plusargs("sparse_percent=%d", sparse_percent));
    void'($urandom(seed));
    failures = 0;
    watching = 1'b0;
    stopping = 1'b0;
    dense = 1'b1;
    falls = 0;
    long_resets = 0;
    short_gaps = 0;
    low_edges = 0;
    phase_min = 0.0;
    phase_max = 0.0;
    events_seen = 0;
    events_matched = 0;
    events_stray = 0;
    evt_ready = 1'b1;
    for (int t = 0; t < TAPS; t++) begin
      sending[t] = 1'b0;
      tap_valid[t] = 1'b0;
      tap_data[t] = '0;
      tap_type[t] = '0;
      taken_before[t] = 0;
      taken_early[t] = '{0, 0};
      taken_late[t] = 0;
      taken_after[t] = 0;
    end

    bring_up();

    // TRAFFIC AND RESETS
    // The merge serves tap B only while tap A has no head, so under a beat on every edge of both
    // taps tap B's FIFO fills. Light traffic ahead of each reset that follows a long gap lets
    // both FIFOs drain, and a beat is then offered on every edge from a few edges ahead of the
    // fall. Every other reset falls around the edge on which the taps become ready again.
    sending = '{1'b1, 1'b1};
    repeat (FILL_EDGES) @(posedge clk_tap);
    for (int k = 0; k < resets; k++) begin
      if (k % 2 == 0) begin
        dense = 1'b0;
        repeat (SPARSE_EDGES) @(posedge clk_tap);
        dense = 1'b1;
        repeat ($urandom_range(LEAD_MAX_EDGES, LEAD_MIN_EDGES)) @(posedge clk_tap);
      end
      tap_reset(k);
      if (k % 2 == 0 || k == resets - 1) begin
        repeat ($urandom_range(GAP_MAX_EDGES, GAP_MIN_EDGES)) @(posedge clk_tap);
      end else begin
        repeat ($urandom_range(SHORT_MAX_EDGES, SHORT_MIN_EDGES)) @(posedge clk_tap);
        short_gaps++;
      end
    end

    drain();
    report();
  end

  // WATCHDOG
  initial begin
    #100us;
    fail("watchdog: run did not finish in 100 us");
    report();
  end

endmodule
