`timescale 1ns/1ps

module bream_ftc_tb;
  import ftc_ref_pkg::*;
  import ftc_stim_pkg::*;

  localparam int HOLES = 2;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_WAIT_LIMIT  = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_FLOW_CMD    = 12'h020;
  localparam logic [11:0] ADDR_FLOW_STATUS = 12'h024;
  localparam logic [11:0] ADDR_FLOW_DATA   = 12'h040;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h080;
  localparam logic [11:0] ADDR_COUNT       = 12'h100;
  localparam logic [31:0] ID_VALUE         = 32'h4654_4301;
  localparam logic [1:0]  RESP_OKAY        = 2'd0;
  localparam logic [1:0]  RESP_SLVERR      = 2'd2;

  // CHECK MODES
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_MODEL = 1;
  localparam int CHECK_IDS   = 2;

  // Beats that a core reset alone may drop per tap: the head buffer, the read in progress,
  // the operations in flight and the formatter's entries.
  localparam int CORE_DROP_LIMIT = 28;

  localparam real SETTLE_NS = 0.05;

  // The first event after a core reset, with beats waiting, is taken on this clk_core edge
  // after core_rst_n rises: two synchronizer cycles, the 128-cycle record clear, the merge, the
  // pipeline and the formatter.
  localparam int FIRST_EVENT_AGE = 138;

  localparam int TAP_READY_EDGES = 12;

  // POINTER-CLEAR WINDOWS
  // In clk_core cycles at the ports: a clear when tap_rst_n falls up to CLEAR_AFTER_CORE after
  // core_rst_n rises, pointers kept when core_rst_n stays high from KEEP_BEFORE_TAP before the
  // fall of tap_rst_n until KEEP_AFTER_TAP after its rise.
  localparam int CLEAR_AFTER_CORE = 120;
  localparam int KEEP_BEFORE_TAP  = 135;
  localparam int KEEP_AFTER_TAP   = 8;
  localparam int OUTCOME_CLEAR    = 0;
  localparam int OUTCOME_KEEP     = 1;
  localparam int OUTCOME_EITHER   = 2;

  // CLOCKS AND RESETS
  real  core_period;
  real  tap_period;
  logic clocks_on;
  logic clk_core;
  logic clk_tap;
  logic clk_cfg;
  logic scan_clk;
  logic core_rst_n;
  logic tap_rst_n;
  logic cfg_rst_n;

  // TAPS
  logic [127:0] tap_data [2];
  logic [14:0]  tap_type [2];
  logic [1:0]   tap_valid;
  logic [1:0]   tap_ready;

  // EVENTS
  logic [127:0] evt_data;
  logic         evt_valid;
  logic         evt_ready;

  // AXI4-LITE
  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;

  // TEST PORTS
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bream_ftc dut (
    .clk_core    (clk_core),
    .clk_tap     (clk_tap),
    .clk_cfg     (clk_cfg),
    .scan_clk    (scan_clk),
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
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  string        test_name;
  int           seed;
  logic         trace;              // prints every beat and event
  int           failures;
  logic         judge;              // outputs are judged, off while the bench drives test mode
  logic         core_acted;         // the domain's reset has acted since the start
  logic         tap_acted;
  logic         cfg_acted;
  logic         manual;             // a task drives the ports instead of the clocked drivers
  int           check_mode;
  ftc_ref_model model;
  ftc_stim      stim;
  longint       core_cycles;
  realtime      core_edge_time;
  realtime      tap_edge_time;

  // tap side
  tap_item_t    current [2];
  logic         loaded [2];
  logic         presenting [2];
  int           idle_left [2];
  logic         id_source [2];
  int           accepted [2];
  int           ready_low_run [2];
  int           ready_low_max [2];
  logic         ready_seen_low [2];
  int           tap_low_edges;
  int           tap_high_edges;
  int           tap_reset_request;
  int           tap_reset_left;
  event         beat_accepted;
  event         tap_reset_released;

  // core side
  int           evt_ready_percent;
  int           events_seen;
  int           events_from_tap [2];
  logic         held_valid;
  logic [127:0] held_data;
  int           core_low_edges;
  int           core_reset_request;
  int           core_reset_left;
  int           release_age;        // clk_core edges since core_rst_n was last seen high
  int           first_event_age;    // release_age of the first event after it, -1 before
  event         event_taken;
  event         core_reset_released;

  // register side
  int           cfg_low_edges;
  int           cfg_high_edges;
  logic         write_taken;
  logic         read_taken;
  logic         write_open;         // a write was accepted and its response has not left
  logic         read_open;
  realtime      last_write_time;
  logic [31:0]  counter_base [16];

  // id checks
  typedef struct {
    int tap;
    int first;
    int last;      // exclusive
    int limit;     // beats that may be missing in the window, -1 for any number
    realtime at;   // fall of the reset port, which names the reset
  } window_t;

  beat_t        id_beats [2][$];
  logic         id_seen [2][$];
  int           last_id [2];
  window_t      windows [$];
  int           stale_before [2];   // beats of a cleared FIFO, which must give no event
  realtime      stale_from;

  // reset edges at the ports
  realtime      core_fall_at [$];
  realtime      core_rise_at [$];
  int           core_first [2][$];  // oldest beat that each core reset may drop
  int           core_last [2][$];   // beats accepted when it fell
  realtime      tap_fall_at;
  realtime      tap_rise_at;
  int           at_tap_fall [2];
  int           at_tap_rise [2];

  // tap resets beside core resets, judged once the traffic has drained
  typedef struct {
    int    tap;
    int    outcome;
    int    first;       // oldest beat that the resets may drop
    int    tap_fall;    // beats accepted before tap_rst_n fell
    int    tap_rise;    // beats accepted before tap_rst_n rose, the last one before ready fell
    int    core_first;
    int    core_last;
    int    core_count;  // core resets in the record
    int    last;        // exclusive
    string when;
  } handshake_t;

  handshake_t   handshakes [$];

  // REPORTING
  function automatic void finish_run();
    $display("%0d events checked, %0d and %0d beats accepted", events_seen, accepted[0], accepted[1]);
    $display("FIGURE cycles %0d", core_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
    if (failures == 20) begin
      finish_run();
    end
  endfunction

  // CLOCKS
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
      #(tap_period / 2.0);
      clk_tap = ~clk_tap;
      tap_edge_time = $realtime;
    end
  end

  // TAP DRIVERS
  function automatic void accept_beat(int tap, beat_t beat);
    if (trace) begin
      $display("%0.3f ns: tap %0d beat %0d %s", $realtime, tap, accepted[tap], describe_beat(beat));
    end
    accepted[tap]++;
    if (check_mode == CHECK_MODEL) begin
      model.push(tap, beat);
    end else if (check_mode == CHECK_IDS) begin
      if (int'(beat.data[39:0]) != id_beats[tap].size()) begin
        fail($sformatf("bench: tap %0d id %0d accepted as beat %0d", tap, beat.data[39:0],
                       id_beats[tap].size()));
      end
      id_beats[tap].push_back(beat);
      id_seen[tap].push_back(1'b0);
    end
  endfunction

  always @(posedge clk_tap) begin
    if (tap_rst_n !== 1'b1) begin
      tap_low_edges++;
      tap_high_edges = 0;
      if (tap_low_edges >= 3) begin
        tap_acted = 1'b1;
      end
    end else begin
      tap_low_edges = 0;
      tap_high_edges++;
    end

    // ACCEPTANCE AND READY
    for (int t = 0; t < 2; t++) begin
      if (judge && tap_acted && tap_valid[t] && tap_ready[t] === 1'b1) begin
        accept_beat(t, current[t].beat);
        presenting[t] = 1'b0;
        -> beat_accepted;
      end
      if (judge && tap_acted && tap_low_edges >= 3 && tap_ready[t] !== 1'b0) begin
        fail($sformatf("tap %0d ready is %b while tap_rst_n is low", t, tap_ready[t]));
      end

      // The reset leaves the domain through two synchronizer flops.
      if (judge && tap_acted && tap_high_edges >= 1 && tap_high_edges <= 2 && tap_ready[t] !== 1'b0) begin
        fail($sformatf("tap %0d ready is %b %0d cycles after tap_rst_n rose", t, tap_ready[t],
                       tap_high_edges));
      end
      if (judge && tap_acted && tap_valid[t] && tap_ready[t] !== 1'b1) begin
        ready_low_run[t]++;
        ready_seen_low[t] = 1'b1;
        if (ready_low_run[t] > ready_low_max[t]) begin
          ready_low_max[t] = ready_low_run[t];
        end
      end else begin
        ready_low_run[t] = 0;
      end
    end

    // TAP RESET
    if (tap_reset_left > 0) begin
      tap_reset_left--;
      if (tap_reset_left == 0) begin
        tap_rst_n <= 1'b1;
        -> tap_reset_released;
      end
    end else if (tap_reset_request > 0) begin
      tap_rst_n <= 1'b0;
      tap_reset_left = tap_reset_request;
      tap_reset_request = 0;
      if (check_mode == CHECK_IDS) begin
        for (int t = 0; t < 2; t++) begin
          windows.push_back('{tap: t, first: accepted[t] - 2, last: accepted[t], limit: 0,
                              at: $realtime});
        end
      end
    end

    // NEXT BEAT
    for (int t = 0; t < 2; t++) begin
      if (!presenting[t] && !loaded[t]) begin
        if (stim.items[t].size() == 0 && id_source[t]) begin
          stim.add(t, stim.id_beat(t));
        end
        if (stim.items[t].size() != 0) begin
          current[t] = stim.items[t].pop_front();
          idle_left[t] = int'(current[t].gap);
          loaded[t] = 1'b1;
        end
      end
      if (loaded[t] && !presenting[t]) begin
        if (idle_left[t] == 0) begin
          presenting[t] = 1'b1;
          loaded[t] = 1'b0;
        end else begin
          idle_left[t]--;
        end
      end
      if (!manual) begin
        tap_valid[t] <= presenting[t] && tap_reset_left == 0;
        tap_data[t] <= current[t].beat.data;
        tap_type[t] <= current[t].beat.beat_type;
      end
    end
  end

  // EVENT PORT
  function automatic void check_id_event(logic [127:0] word);
    int           tap;
    int           id;
    beat_t        beat;
    logic [127:0] expected;
    logic [31:0]  reason;
    tap = int'(word[4]);
    id = int'(word[55:16]);
    if (word[63:56] != 8'(8'hA0 + tap) || id >= id_beats[tap].size()) begin
      fail($sformatf("event for no accepted beat: observed %s", describe_event(word)));
      return;
    end
    beat = id_beats[tap][id];
    reason = (beat_kind(beat) == KIND_SACK) ? REASON_ORPHAN_SACK : REASON_RESERVED;
    expected = event_word(EV_DESCRIPTOR, tap[0], beat_flow(beat), beat_ts(beat), reason, 32'd0);
    if (word !== expected) begin
      fail($sformatf("event mismatch: expected %s observed %s", describe_event(expected),
                     describe_event(word)));
    end
    if (id <= last_id[tap]) begin
      fail($sformatf("tap %0d beat %0d repeated or out of order after beat %0d: observed %s",
                     tap, id, last_id[tap], describe_event(word)));
      return;
    end
    if ($realtime > stale_from && id < stale_before[tap]) begin
      fail($sformatf("tap %0d beat %0d left after its FIFO was cleared: observed %s", tap, id,
                     describe_event(word)));
    end
    last_id[tap] = id;
    id_seen[tap][id] = 1'b1;
  endfunction

  function automatic void take_event(logic [127:0] word);
    string message;
    if (trace) begin
      $display("%0.3f ns: event %0d %s", $realtime, events_seen, describe_event(word));
    end
    events_seen++;
    events_from_tap[word[4]]++;
    if (check_mode == CHECK_MODEL) begin
      if (!model.check_event(word, message)) begin
        fail(message);
      end
    end else if (check_mode == CHECK_IDS) begin
      check_id_event(word);
    end else begin
      fail($sformatf("unexpected event: observed %s", describe_event(word)));
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycles++;
    core_edge_time = $realtime;
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      release_age = 0;
      first_event_age = -1;
      if (core_low_edges >= 3) begin
        core_acted = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      release_age++;
    end

    // OUTPUT CHECKS
    if (judge && core_acted) begin
      if (core_low_edges >= 4 && evt_valid !== 1'b0) begin
        fail($sformatf("evt_valid is %b while core_rst_n is low", evt_valid));
      end
      if (held_valid && core_low_edges == 0 && (evt_valid !== 1'b1 || evt_data !== held_data)) begin
        fail($sformatf("event changed while held: was %s now valid=%b %s",
                       describe_event(held_data), evt_valid, describe_event(evt_data)));
      end
      if (evt_valid === 1'b1 && evt_ready && core_low_edges < 4) begin
        take_event(evt_data);
        if (first_event_age < 0) begin
          first_event_age = release_age;
        end
        -> event_taken;
      end
    end
    held_valid = judge && core_acted && evt_valid === 1'b1 && !evt_ready && core_low_edges == 0;
    held_data = evt_data;

    // CORE RESET
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        -> core_reset_released;
      end
    end else if (core_reset_request > 0) begin
      core_rst_n <= 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      if (check_mode == CHECK_IDS) begin
        for (int t = 0; t < 2; t++) begin
          windows.push_back('{tap: t, first: last_id[t] + 1, last: accepted[t],
                              limit: CORE_DROP_LIMIT, at: $realtime});
        end
      end
    end

    if (judge && scan_out !== 16'd0) begin
      fail($sformatf("scan_out is 0x%04h with test_mode low", scan_out));
    end

    // EVENT READY
    if (!manual) begin
      evt_ready <= evt_ready_percent >= 100 || $urandom_range(99) < evt_ready_percent;
    end
  end

  // RESET EDGES
  always @(negedge core_rst_n) begin
    core_fall_at.push_back($realtime);
    for (int t = 0; t < 2; t++) begin
      core_first[t].push_back(last_id[t] + 1);
      core_last[t].push_back(accepted[t]);
    end
  end

  always @(posedge core_rst_n) begin
    if (core_fall_at.size() == core_rise_at.size()) begin
      core_fall_at.push_back(0.0);
      for (int t = 0; t < 2; t++) begin
        core_first[t].push_back(0);
        core_last[t].push_back(0);
      end
    end
    core_rise_at.push_back($realtime);
  end

  always @(negedge tap_rst_n) begin
    tap_fall_at = $realtime;
    at_tap_fall = accepted;
  end

  always @(posedge tap_rst_n) begin
    tap_rise_at = $realtime;
    at_tap_rise = accepted;
  end

  // REGISTER PORT CHECKS
  always @(posedge clk_cfg) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= 3) begin
        cfg_acted = 1'b1;
      end
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    if (judge && cfg_acted) begin
      if ((cfg_low_edges >= 3 || (cfg_high_edges >= 1 && cfg_high_edges <= 2))
          && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
        fail($sformatf("AXI ready high with the register domain in reset: aw=%b w=%b ar=%b",
                       axi_awready, axi_wready, axi_arready));
      end
      if (cfg_low_edges == 0 && axi_awready !== axi_wready) begin
        fail($sformatf("axi_awready=%b and axi_wready=%b differ", axi_awready, axi_wready));
      end
      if (cfg_low_edges == 0 && write_taken && axi_bvalid !== 1'b1) begin
        fail("axi_bvalid did not follow the write in the next cycle");
      end
      if (cfg_low_edges == 0 && read_taken && axi_rvalid !== 1'b1) begin
        fail("axi_rvalid did not follow the read in the next cycle");
      end
      if (cfg_low_edges == 0 && write_taken && axi_awready === 1'b1) begin
        fail("axi_awready high in the cycle after a write was accepted");
      end
      if (cfg_low_edges == 0 && read_taken && axi_arready === 1'b1) begin
        fail("axi_arready high in the cycle after a read was accepted");
      end
    end
    write_taken = judge && cfg_acted && cfg_low_edges == 0 && axi_awvalid && axi_wvalid && axi_awready === 1'b1;
    read_taken = judge && cfg_acted && cfg_low_edges == 0 && axi_arvalid && axi_arready === 1'b1;

    // RESPONSES WITHOUT A REQUEST
    if (judge && cfg_acted && cfg_low_edges == 0) begin
      if (axi_bvalid === 1'b1 && !write_open) begin
        fail("axi_bvalid high with no write accepted");
      end
      if (axi_rvalid === 1'b1 && !read_open) begin
        fail("axi_rvalid high with no read accepted");
      end
    end
    if (cfg_low_edges != 0) begin
      write_open = 1'b0;
      read_open = 1'b0;
    end else begin
      if (axi_bvalid === 1'b1 && axi_bready) begin
        write_open = 1'b0;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        read_open = 1'b0;
      end
      if (write_taken) begin
        write_open = 1'b1;
      end
      if (read_taken) begin
        read_open = 1'b1;
      end
    end
  end

  // AXI ACCESSES
  // Bench tasks drive and sample a little after a clock edge, so that every simulator orders
  // them the same way against the design's flops. A value sampled there holds until the next
  // edge, where a handshake seen in it takes place.
  task automatic cfg_step();
    @(posedge clk_cfg);
    #(SETTLE_NS);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int waited;
    cfg_step();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    response = 2'b11;
    waited = 0;
    #(SETTLE_NS);
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    cfg_step();
    last_write_time = $realtime;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (waited >= 100) begin
      fail($sformatf("write to 0x%03h not accepted", address));
      return;
    end
    waited = 0;
    #(SETTLE_NS);
    while (axi_bvalid !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    if (waited >= 100) begin
      fail($sformatf("no write response from 0x%03h", address));
      return;
    end
    response = axi_bresp;
    cfg_step();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int waited;
    cfg_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    data = '0;
    response = 2'b11;
    waited = 0;
    #(SETTLE_NS);
    while (axi_arready !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    cfg_step();
    axi_arvalid = 1'b0;
    if (waited >= 100) begin
      fail($sformatf("read of 0x%03h not accepted", address));
      return;
    end
    waited = 0;
    #(SETTLE_NS);
    while (axi_rvalid !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    if (waited >= 100) begin
      fail($sformatf("no read response from 0x%03h", address));
      return;
    end
    data = axi_rdata;
    response = axi_rresp;
    cfg_step();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write to 0x%03h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%03h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h expected 0x%08h observed 0x%08h (mask 0x%08h)",
                     what, address, expected, data, mask));
    end
  endtask

  // Every register as cfg_rst_n leaves it. STATUS comes from the other domains.
  task automatic register_defaults(input string when, input logic with_status);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, when);
    expect_register(ADDR_CTRL, 32'h1, 32'h1, when);
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h400, when);
    if (with_status) begin
      expect_register(ADDR_STATUS, 32'h3, 32'h0, when);
    end
    expect_register(ADDR_FLOW_CMD, 32'h7F, 32'h0, when);
    expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h0, when);
    for (int n = 0; n < 8; n++) begin
      expect_register(ADDR_FLOW_DATA + 12'(4 * n), 32'hFFFF_FFFF, 32'h0, when);
    end
    expect_register(ADDR_SNAPSHOT, 32'h1, 32'h0, when);
    for (int n = 0; n < 16; n++) begin
      expect_register(ADDR_COUNT + 12'(4 * n), 32'hFFFF_FFFF, 32'h0, when);
    end
  endtask

  // COUNTERS
  task automatic snapshot(input logic clear);
    logic [31:0] status;
    int          polls;
    write_register(ADDR_SNAPSHOT, {30'd0, clear, 1'b1});
    polls = 0;
    do begin
      read_register(ADDR_SNAPSHOT, status);
      polls++;
    end while (status[0] === 1'b1 && polls < 50);
    if (polls >= 50) begin
      fail("snapshot stays in progress");
    end
  endtask

  task automatic read_counters(output logic [31:0] counts [16]);
    for (int n = 0; n < 16; n++) begin
      read_register(ADDR_COUNT + 12'(4 * n), counts[n]);
    end
  endtask

  // Compares the counters, plus the counts read before a clear, with the model. Counters 14
  // and 15 may include the beats already in a head buffer.
  function automatic string counter_mismatch(logic [31:0] counts [16], logic [31:0] cleared [16]);
    logic [31:0] expected;
    logic [31:0] extra;
    for (int n = 0; n < 16; n++) begin
      expected = model.count[n] - counter_base[n];
      extra = model.slack[n];
      if (n >= COUNT_TAP_A) begin
        extra += 32'((model.pending(n - COUNT_TAP_A) > 4) ? 4 : model.pending(n - COUNT_TAP_A));
      end
      if (cleared[n] + counts[n] - expected > extra) begin
        return $sformatf("COUNT%0d expected %0d%s observed %0d%s", n, expected,
                         (extra != 0) ? $sformatf(" to %0d", expected + extra) : "",
                         counts[n], (cleared[n] != 0) ? $sformatf(" after %0d", cleared[n]) : "");
      end
    end
    return "";
  endfunction

  // The last beats may give no event, so the design can still be taking them when the events
  // have drained, and the check is repeated for a while before it fails.
  task automatic check_counters(input string when, input logic [31:0] cleared [16] = '{default: 0});
    logic [31:0] counts [16];
    string       message;
    for (int attempt = 0; attempt < 6; attempt++) begin
      snapshot(1'b0);
      read_counters(counts);
      message = counter_mismatch(counts, cleared);
      if (message == "") begin
        return;
      end
      wait_core(100);
    end
    fail($sformatf("%s: %s", when, message));
  endtask

  // FLOW READS
  task automatic flow_read(input int connection, output logic [255:0] result,
                           output logic [31:0] status);
    int polls;
    write_register(ADDR_FLOW_CMD, 32'(connection));
    polls = 0;
    do begin
      read_register(ADDR_FLOW_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 60);
    if (polls >= 60) begin
      fail($sformatf("flow read of connection %0d never done, FLOW_STATUS 0x%0h", connection, status));
    end
    for (int n = 0; n < 8; n++) begin
      read_register(ADDR_FLOW_DATA + 12'(4 * n), result[32*n +: 32]);
    end
  endtask

  // The last beats of a test may still be in the design when the events have drained, and a
  // flow read goes ahead of them, so a read that does not match yet is repeated for a while.
  task automatic check_flow(input int connection, input string when);
    logic [255:0] result;
    logic [31:0]  status;
    logic [255:0] expected;
    expected = model.scoreboard.flow_read(connection);
    for (int attempt = 0; attempt < 6; attempt++) begin
      flow_read(connection, result, status);
      if (status[2:0] !== 3'b010) begin
        fail($sformatf("%s: flow read of %0d ends with FLOW_STATUS 0x%0h, expected DONE only",
                       when, connection, status));
        return;
      end
      if (result === expected) begin
        return;
      end
      wait_core(100);
    end
    fail($sformatf("%s: flow read of %0d expected 0x%064h observed 0x%064h", when, connection,
                   expected, result));
  endtask

  // WAITS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic logic taps_idle();
    return stim.pending() == 0 && !presenting[0] && !presenting[1] && !loaded[0] && !loaded[1];
  endfunction

  // Waits until every beat has been sent and every expected event has left.
  task automatic drain(input int limit, input string when);
    int cycles;
    cycles = 0;
    while (!(taps_idle() && model.expected_left() == 0) && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: not drained after %0d cycles, %0d beats to send, %0d events expected, next A %s, next B %s",
                     when, limit, stim.pending(), model.expected_left(),
                     describe_event(model.next_expected(0)), describe_event(model.next_expected(1))));
      finish_run();
    end
    wait_core(24);
  endtask

  // Waits until the taps have sent everything and no event has come for a while.
  task automatic drain_ids(input int limit, input string when);
    int cycles;
    int quiet;
    int seen;
    cycles = 0;
    quiet = 0;
    seen = events_seen;
    while (quiet < 200 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
      if (events_seen != seen || !taps_idle()) begin
        quiet = 0;
        seen = events_seen;
      end else begin
        quiet++;
      end
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: events still flowing after %0d cycles", when, limit));
    end
  endtask

  // Every beat accepted must have given its event, unless a reset window allows it to be lost.
  // A beat lies in the window of every reset that fell before its tap sent a later event, so a
  // tap that sends nothing between resets has one beat in several windows. Each lost beat is
  // charged, in id order, to the window that holds it and ends first among those with room
  // left. That finds a charge within every reset's limit whenever one exists. core_limit stands
  // for CORE_DROP_LIMIT, so that the least limit which explains the losses can be found.
  window_t resets [$];

  function automatic int charge_lost(int core_limit, logic report, string when);
    int   charged [$];
    int   limit;
    int   pick;
    int   held;
    int   held_first;
    int   held_last;
    int   left;
    logic free;
    foreach (resets[r]) begin
      charged.push_back(0);
    end
    left = 0;
    for (int t = 0; t < 2; t++) begin
      for (int id = 0; id < id_seen[t].size(); id++) begin
        if (!id_seen[t][id]) begin
          free = 1'b0;
          pick = -1;
          held = 0;
          held_first = id;
          held_last = id;
          foreach (resets[r]) begin
            if (resets[r].tap == t && id >= resets[r].first && id < resets[r].last) begin
              held++;
              if (resets[r].first < held_first) begin
                held_first = resets[r].first;
              end
              if (resets[r].last - 1 > held_last) begin
                held_last = resets[r].last - 1;
              end
              limit = (resets[r].limit == CORE_DROP_LIMIT) ? core_limit : resets[r].limit;
              if (limit < 0) begin
                free = 1'b1;
              end else if (charged[r] < limit && (pick < 0 || resets[r].last < resets[pick].last)) begin
                pick = r;
              end
            end
          end
          if (free) begin
            continue;
          end
          if (pick >= 0) begin
            charged[pick]++;
            continue;
          end
          left++;
          if (report && held == 0) begin
            fail($sformatf("%s: tap %0d beat %0d was accepted and never gave its event: %s", when,
                           t, id, describe_beat(id_beats[t][id])));
          end else if (report) begin
            fail($sformatf("%s: tap %0d beat %0d is lost beyond the limits of the reset windows that hold it (%0d windows, beats %0d to %0d)",
                           when, t, id, held, held_first, held_last));
          end
        end
      end
    end
    return left;
  endfunction

  function automatic void check_ids(string when);
    int   pick;
    int   lost;
    int   least;

    // One window per reset, since a reset may be recorded twice.
    resets.delete();
    foreach (windows[w]) begin
      pick = -1;
      foreach (resets[r]) begin
        if (resets[r].tap == windows[w].tap && resets[r].at == windows[w].at
            && resets[r].limit == windows[w].limit) begin
          pick = r;
        end
      end
      if (pick < 0) begin
        resets.push_back(windows[w]);
      end else begin
        if (windows[w].first < resets[pick].first) begin
          resets[pick].first = windows[w].first;
        end
        if (windows[w].last > resets[pick].last) begin
          resets[pick].last = windows[w].last;
        end
      end
    end

    lost = 0;
    for (int t = 0; t < 2; t++) begin
      for (int id = 0; id < id_seen[t].size(); id++) begin
        if (!id_seen[t][id]) begin
          lost++;
        end
      end
    end
    if (charge_lost(CORE_DROP_LIMIT, 1'b1, when) == 0) begin
      least = 0;
      while (least < CORE_DROP_LIMIT && charge_lost(least, 1'b0, when) != 0) begin
        least++;
      end
      $display("%s: %0d beats lost inside %0d reset windows, explained with at most %0d for each core reset",
               when, lost, resets.size(), least);
    end else begin
      $display("%s: %0d beats lost inside %0d reset windows", when, lost, resets.size());
    end
  endfunction

  // POINTER-CLEAR OUTCOME
  // The outcome that the specification fixes for the last tap reset, from its port edges and
  // those of every core reset so far. It is known from KEEP_AFTER_TAP cycles after the rise.
  function automatic int pointer_outcome();
    realtime rise;
    logic    kept;
    kept = 1'b1;
    for (int n = 0; n < core_fall_at.size(); n++) begin
      rise = (n < core_rise_at.size()) ? core_rise_at[n] : $realtime + 1.0e6;
      if ((core_fall_at[n] >= tap_fall_at && core_fall_at[n] < tap_rise_at)
          || (tap_fall_at >= core_fall_at[n] && tap_fall_at <= rise + CLEAR_AFTER_CORE * core_period)) begin
        return OUTCOME_CLEAR;
      end
      if (rise > tap_fall_at - KEEP_BEFORE_TAP * core_period
          && core_fall_at[n] < tap_rise_at + KEEP_AFTER_TAP * core_period) begin
        kept = 1'b0;
      end
    end
    return kept ? OUTCOME_KEEP : OUTCOME_EITHER;
  endfunction

  // Takes the last tap reset and the core resets that fell from since on. A kept outcome gets
  // the windows of a tap reset and of each core reset alone. A clear, or either outcome, may
  // lose any beat from first on as far as check_ids goes, and check_handshakes judges the
  // pattern once the traffic has drained.
  function automatic int record_handshake(string when, int first [2], realtime since);
    int         outcome;
    handshake_t record;
    outcome = pointer_outcome();
    for (int t = 0; t < 2; t++) begin
      record.tap = t;
      record.outcome = outcome;
      record.first = first[t];
      record.tap_fall = at_tap_fall[t];
      record.tap_rise = at_tap_rise[t];
      record.core_first = accepted[t];
      record.core_last = first[t];
      record.core_count = 0;
      record.last = accepted[t];
      record.when = when;
      for (int n = 0; n < core_fall_at.size(); n++) begin
        if (core_fall_at[n] >= since) begin
          if (core_first[t][n] < record.core_first) begin
            record.core_first = core_first[t][n];
          end
          if (core_last[t][n] > record.core_last) begin
            record.core_last = core_last[t][n];
          end
          record.core_count++;
          if (outcome == OUTCOME_KEEP) begin
            windows.push_back('{tap: t, first: core_first[t][n], last: core_last[t][n],
                                limit: CORE_DROP_LIMIT, at: core_fall_at[n]});
          end
        end
      end
      if (outcome == OUTCOME_KEEP) begin
        windows.push_back('{tap: t, first: record.tap_fall, last: record.tap_rise, limit: 0,
                            at: tap_fall_at});
      end else begin
        windows.push_back('{tap: t, first: record.first, last: record.last, limit: -1,
                            at: tap_fall_at});
      end
      handshakes.push_back(record);
    end
    if (outcome == OUTCOME_CLEAR) begin
      stale_before = at_tap_fall;
      stale_from = $realtime + 4.0 * core_period;
    end
    return outcome;
  endfunction

  // A tap reset far from every core reset, whose windows presume kept pointers.
  function automatic void expect_kept(string when);
    if (pointer_outcome() != OUTCOME_KEEP) begin
      fail($sformatf("bench: %s is near a core reset, so its FIFO pointers may be cleared", when));
    end
  endfunction

  // Every beat lost around these tap resets must be explained, and each reset's part is charged
  // and checked as in check_ids. A clear loses what was still
  // in the FIFO or the head buffer at the decision, a run of beats that ends with the last one
  // accepted before ready fell. A core reset drops at most CORE_DROP_LIMIT beats that it finds
  // in flight, and kept pointers lose nothing, since a tap reset keeps every beat taken. A kept outcome
  // has no run of its own.
  function automatic void check_handshakes(string when);
    int   run_first [$];
    int   core_lost [$];
    logic covered [];
    logic in_run [];
    logic explained;
    int   held;
    int   pick;
    int   free_checked;
    int   free_runs;
    int   cleared_checked;
    free_checked = 0;
    free_runs = 0;
    cleared_checked = 0;
    for (int t = 0; t < 2; t++) begin
      run_first.delete();
      core_lost.delete();
      foreach (handshakes[h]) begin
        run_first.push_back(handshakes[h].tap_rise);
        core_lost.push_back(0);
        if (handshakes[h].tap == t && handshakes[h].outcome != OUTCOME_KEEP) begin
          while (run_first[h] > handshakes[h].first && !id_seen[t][run_first[h] - 1]) begin
            run_first[h]--;
          end
          if (handshakes[h].outcome == OUTCOME_CLEAR) begin
            cleared_checked++;
          end else begin
            free_checked++;
            if (handshakes[h].tap_rise - run_first[h] > 1) begin
              free_runs++;
            end
          end
        end
      end

      covered = new[id_seen[t].size()];
      in_run = new[id_seen[t].size()];
      foreach (covered[id]) begin
        covered[id] = 1'b0;
        in_run[id] = 1'b0;
      end
      foreach (handshakes[h]) begin
        if (handshakes[h].tap == t && handshakes[h].outcome != OUTCOME_KEEP) begin
          for (int id = handshakes[h].first; id < handshakes[h].last; id++) begin
            covered[id] = 1'b1;
          end
          for (int id = run_first[h]; id < handshakes[h].tap_rise; id++) begin
            in_run[id] = 1'b1;
          end
        end
      end

      // Charged as in check_ids: to the core resets of the record that ends first with room
      // left. A tap reset keeps every beat taken, so it takes no charge.
      for (int id = 0; id < id_seen[t].size(); id++) begin
        if (covered[id] && !in_run[id] && !id_seen[t][id]) begin
          explained = 1'b0;
          held = 0;
          pick = -1;
          foreach (handshakes[h]) begin
            if (handshakes[h].tap == t && id >= handshakes[h].core_first
                && id < handshakes[h].core_last) begin
              held++;
              if (core_lost[h] < handshakes[h].core_count * CORE_DROP_LIMIT
                  && (pick < 0 || handshakes[h].core_last < handshakes[pick].core_last)) begin
                pick = h;
              end
            end
          end
          if (pick >= 0) begin
            core_lost[pick]++;
            explained = 1'b1;
          end
          foreach (handshakes[h]) begin
            if (!explained && handshakes[h].tap == t && id >= handshakes[h].tap_fall
                && id < handshakes[h].tap_rise) begin
              held++;
            end
          end
          if (!explained && held == 0) begin
            fail($sformatf("%s: tap %0d beat %0d was lost, which neither a pointer clear nor the resets' drops explain",
                           when, t, id));
          end else if (!explained) begin
            fail($sformatf("%s: tap %0d beat %0d was lost outside a pointer clear, beyond the limits of the reset records that hold it (%0d records, at most %0d for each core reset and none for a tap reset)",
                           when, t, id, held, CORE_DROP_LIMIT));
          end
        end
      end
    end
    if (handshakes.size() != 0) begin
      $display("%s: %0d tap FIFOs checked for a clear, %0d with either outcome, %0d of these lost a run of beats up to the reset",
               when, cleared_checked, free_checked, free_runs);
    end
  endfunction

  // RESETS
  task automatic reset_all();
    core_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge clk_cfg);
    judge = 1'b1;
    repeat (6) @(posedge clk_cfg);
    @(posedge clk_tap);
    #(SETTLE_NS);
    tap_rst_n = 1'b1;
    cfg_step();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(150);
    expect_register(ADDR_STATUS, 32'h3, 32'h0, "after reset");
    for (int t = 0; t < 2; t++) begin
      if (tap_ready[t] !== 1'b1) begin
        fail($sformatf("tap %0d not ready after reset", t));
      end
    end
  endtask

  task automatic core_reset_model(input logic keep_heads = 1'b0);
    int left;
    left = model.core_reset(keep_heads);
    if (left != 0) begin
      fail($sformatf("bench: core reset with %0d events still expected", left));
    end
    for (int n = 0; n < 16; n++) begin
      counter_base[n] = '0;
    end
  endtask

  task automatic pulse_core_reset();
    core_reset_request = 8;
    @(core_reset_released);
  endtask

  task automatic final_heartbeats();
    stim.heartbeat(0);
    stim.heartbeat(1);
  endtask

  // AXI ACCESS PATTERNS
  // A read and a write presented together. Responses are taken as they come, because either
  // request may be accepted first.
  task automatic read_write_together(input logic [11:0] address, input logic [31:0] value,
                                     output logic [31:0] read_value, output int write_at,
                                     output int read_at);
    logic write_done;
    logic read_done;
    logic write_response;
    logic read_response;
    logic write_now;
    logic read_now;
    int   cycle;
    cfg_step();
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    write_response = 1'b0;
    read_response = 1'b0;
    write_at = -1;
    read_at = -1;
    read_value = '0;
    cycle = 0;
    while (!(write_response && read_response) && cycle < 100) begin
      #(SETTLE_NS);
      if (write_done && axi_bvalid === 1'b1) begin
        write_response = 1'b1;
      end
      if (read_done && axi_rvalid === 1'b1 && !read_response) begin
        read_response = 1'b1;
        read_value = axi_rdata;
      end
      write_now = !write_done && axi_awready === 1'b1 && axi_wready === 1'b1;
      read_now = !read_done && axi_arready === 1'b1;
      cfg_step();
      cycle++;
      if (write_now) begin
        write_done = 1'b1;
        write_at = cycle;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (read_now) begin
        read_done = 1'b1;
        read_at = cycle;
        axi_arvalid = 1'b0;
      end
    end
    if (cycle >= 100) begin
      fail("read and write together did not complete");
    end
  endtask

  // A second write must wait while the first one's response is held.
  task automatic response_hold_check();
    int waited;
    cfg_step();
    axi_bready = 1'b0;
    axi_awaddr = ADDR_WAIT_LIMIT;
    axi_wdata = 32'h0000_0111;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    #(SETTLE_NS);
    while (axi_awready !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    cfg_step();
    axi_wdata = 32'h0000_0222;
    repeat (6) begin
      cfg_step();
      if (axi_awready === 1'b1 || axi_bvalid !== 1'b1) begin
        fail($sformatf("response not held or second write accepted: bvalid=%b awready=%b",
                       axi_bvalid, axi_awready));
      end
    end
    axi_bready = 1'b1;
    waited = 0;
    #(SETTLE_NS);
    while (axi_awready !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    cfg_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (waited >= 100) begin
      fail("second write never accepted after the response was taken");
    end
    wait_core(8);
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h0222, "second write after a held response");
  endtask

  // A read response is held with its data until axi_rready, and no read is accepted meanwhile.
  task automatic read_hold_check();
    int          waited;
    logic [31:0] held;
    cfg_step();
    axi_rready = 1'b0;
    axi_araddr = ADDR_ID;
    axi_arvalid = 1'b1;
    waited = 0;
    #(SETTLE_NS);
    while (axi_arready !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    cfg_step();
    axi_araddr = ADDR_WAIT_LIMIT;
    cfg_step();
    held = axi_rdata;
    repeat (6) begin
      cfg_step();
      if (axi_rvalid !== 1'b1 || axi_rdata !== held || axi_arready === 1'b1) begin
        fail($sformatf("read response not held or second read accepted: rvalid=%b rdata=0x%08h arready=%b",
                       axi_rvalid, axi_rdata, axi_arready));
      end
    end
    if (held !== ID_VALUE) begin
      fail($sformatf("held read of ID returned 0x%08h", held));
    end
    axi_rready = 1'b1;
    waited = 0;
    #(SETTLE_NS);
    while (axi_arready !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    cfg_step();
    axi_arvalid = 1'b0;
    #(SETTLE_NS);
    while (axi_rvalid !== 1'b1 && waited < 200) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    if (axi_rdata[15:0] !== 16'h0333) begin
      fail($sformatf("read after a held response returned 0x%08h", axi_rdata));
    end
    cfg_step();
  endtask

  // An address without its data, or data without an address, is not a write.
  task automatic half_write_check();
    int waited;
    cfg_step();
    axi_awaddr = ADDR_WAIT_LIMIT;
    axi_wdata = 32'h0000_0333;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    repeat (4) begin
      cfg_step();
      if (axi_awready === 1'b1 || axi_wready === 1'b1) begin
        fail("write accepted with axi_wvalid low");
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b1;
    repeat (4) begin
      cfg_step();
      if (axi_awready === 1'b1 || axi_wready === 1'b1) begin
        fail("write accepted with axi_awvalid low");
      end
    end
    axi_awvalid = 1'b1;
    waited = 0;
    #(SETTLE_NS);
    while (axi_awready !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    cfg_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    wait_core(8);
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h0333, "write with address and data apart");
  endtask

  // TRAFFIC HELPERS
  task automatic send_data(input int connection, input int direction, input int length);
    stim.update_ack(connection, direction, 1'b1);
    stim.header(connection, direction, stim.snd_nxt[connection][direction],
                stim.acked[connection][1-direction], 16'(length),
                stim.ack_flag(connection, direction), 0);
    stim.snd_nxt[connection][direction] += 32'(length);
  endtask

  task automatic random_traffic(input int first, input int connections, input int packets);
    int connection;
    int direction;
    int pick;
    for (int n = 0; n < packets; n++) begin
      connection = first + $urandom_range(connections - 1);
      direction = $urandom_range(1);
      pick = $urandom_range(99);
      if (pick < 4) begin
        stim.heartbeat($urandom_range(1));
      end else if (pick < 5) begin
        stim.rst(connection, direction);
      end else if (pick < 7) begin
        stim.syn(connection, direction, $urandom);
      end else if (pick < 9) begin
        stim.fin(connection, direction);
      end else if (pick < 12) begin
        stim.dup_acks(connection, direction, $urandom_range(4, 2));
      end else begin
        stim.packet(connection, direction);
      end
    end
  endtask

  task automatic wait_events_from(input int tap, input int count_before, input int limit,
                                  input string what);
    int cycles;
    cycles = 0;
    while (events_from_tap[tap] == count_before && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: no event from tap %0d within %0d cycles", what, tap, limit));
    end
  endtask

  // Flow reads while traffic on the connection is in flight. The read sees the operations
  // issued before it, so its result must be one of the entry's states since the last read.
  // The model runs ahead of the design, so the states are recorded from before the traffic.
  task automatic watch_flow(input int connection);
    model.watch_conn = connection;
    model.history.delete();
    model.history.push_back(model.scoreboard.flow_read(connection));
  endtask

  task automatic watched_flow_reads(input int connection, input int reads, input int spacing);
    logic [255:0] result;
    logic [31:0]  status;
    int           position;
    int           found;
    position = 0;
    for (int r = 0; r < reads; r++) begin
      wait_core(spacing);
      flow_read(connection, result, status);
      found = -1;
      for (int i = position; i < model.history.size(); i++) begin
        if (model.history[i] === result) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("flow read of %0d during traffic matches no state since the last read: 0x%064h",
                       connection, result));
      end else begin
        position = found;
      end
    end
    model.watch_conn = -1;
  endtask

  // WORKLOAD
  task automatic run_workload();
    logic [31:0] ops_start;
    logic [31:0] ops_end;
    realtime     start_time;
    realtime     end_time;
    int          cycles;
    int          waited;
    real         ratio;

    check_mode = CHECK_MODEL;
    evt_ready_percent = 100;
    stim.step_min = 1;
    stim.step_max = 15;
    for (int n = 0; n < 1800; n++) begin
      stim.packet($urandom_range(127), $urandom_range(1));
    end

    // SATURATION
    waited = 0;
    while (!(ready_seen_low[0] && ready_seen_low[1]) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 2000) begin
      fail("workload: the taps were never back-pressured");
    end

    // MEASUREMENT WINDOW
    // Both snapshots take the same time to reach the counters, so the window is the time
    // between the two accepted writes.
    snapshot(1'b0);
    start_time = last_write_time;
    read_register(ADDR_COUNT + 12'(4 * COUNT_OPERATIONS), ops_start);
    while (stim.items[0].size() != 0 && stim.items[1].size() != 0) begin
      @(posedge clk_core);
    end
    snapshot(1'b0);
    end_time = last_write_time;
    read_register(ADDR_COUNT + 12'(4 * COUNT_OPERATIONS), ops_end);
    cycles = int'((end_time - start_time) / core_period);
    ratio = real'(ops_end - ops_start) / real'(cycles);
    $display("FIGURE ops_per_cycle %0.3f", ratio);
    $display("FIGURE window_cycles %0d", cycles);
    $display("FIGURE window_start_ns %0.1f", start_time);
    $display("FIGURE window_end_ns %0.1f", end_time);
    if (ratio < 0.99) begin
      fail($sformatf("workload: %0d operations in %0d cycles, below 0.99 per cycle",
                     ops_end - ops_start, cycles));
    end

    // The heartbeat left at a head must not reach the wait limit before the run ends.
    final_heartbeats();
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    drain(20000, "workload");
    check_counters("workload");
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    check_mode = CHECK_MODEL;
    evt_ready_percent = 60;
    stim.gap_percent = 30;
    stim.gap_max = 8;
    stim.step_min = 0;
    stim.step_max = 24;
    stim.loss_percent = 6;
    stim.retx_percent = 5;
    stim.pure_ack_percent = 5;
    stim.ack_percent = 40;
    for (int c = 0; c < 24; c++) begin
      stim.swap[c] = 1'($urandom_range(1));
      if (c % 2 == 0) begin
        stim.syn(c, 0, $urandom);
        stim.syn(c, 1, $urandom);
      end
    end
    watch_flow(0);
    random_traffic(0, 24, 2400);
    final_heartbeats();
    watched_flow_reads(0, 4, 400);
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    drain(40000, "random");
    check_counters("random");
    for (int c = 0; c < 4; c++) begin
      check_flow(c, "random");
    end
  endtask

  // DESCRIPTOR ERRORS
  task automatic run_errors();
    int tap;
    int pick;
    int connection;
    check_mode = CHECK_MODEL;
    evt_ready_percent = 100;
    write_register(ADDR_WAIT_LIMIT, 32'd0);

    // connection 4 with direction 0 on tap A
    stim.add(0, header_beat(stim.tick(), 8'h04, 32'd1000, 32'd0, 16'd0, FLAG_SYN, 1'b1));
    stim.add(1, header_beat(stim.tick(), 8'h84, 32'd5000, 32'd1001, 16'd0, FLAG_SYN | FLAG_ACK, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h04, 32'd1001, 32'd5001, 16'd100, FLAG_ACK, 1'b1));
    stim.add(1, header_beat(stim.tick(), 8'h84, 32'd5001, 32'd1001, 16'd50, FLAG_ACK, 1'b1));

    // ORPHAN AND RESERVED BEATS
    stim.add(0, sack_beat(32'h1111_2222, 32'h3333_4444, 1'b1, 12'h5A5));
    stim.add(1, sack_beat(32'hAAAA_BBBB, 32'hCCCC_DDDD, 1'b0, 12'h0F0));
    stim.add(0, reserved_beat({$urandom, $urandom, $urandom, $urandom}, 8'h3C, 1'b1));
    stim.add(1, reserved_beat({$urandom, $urandom, $urandom, $urandom}, 8'hC3, 1'b0));
    stim.heartbeat(0);
    stim.heartbeat(1);

    // PACKET NOT CLOSED
    // The second header is a retransmit whose ACK completes the RTT sample of direction 0.
    stim.add(1, header_beat(stim.tick(), 8'h84, 32'd5051, 32'd1001, 16'd0, FLAG_ACK, 1'b0));
    stim.add(1, header_beat(stim.tick(), 8'h84, 32'd5001, 32'd1101, 16'd50, FLAG_ACK, 1'b1));
    stim.heartbeat(0);

    // RESERVED BEAT INSIDE A PACKET
    stim.add(0, header_beat(stim.tick(), 8'h04, 32'd1101, 32'd5051, 16'd200, FLAG_ACK, 1'b0));
    stim.add(0, reserved_beat({$urandom, $urandom, $urandom, $urandom}, 8'h77, 1'b1));
    stim.add(0, sack_beat(32'd5001, 32'd5051, 1'b1, 12'h000));
    stim.heartbeat(1);

    // HEADER CLOSED BY A HEARTBEAT
    stim.add(1, header_beat(stim.tick(), 8'h84, 32'd5051, 32'd1301, 16'd10, FLAG_ACK, 1'b0));
    stim.heartbeat(1);
    stim.heartbeat(0);

    // FIVE SACK BEATS
    stim.add(0, header_beat(stim.tick(), 8'h04, 32'd1301, 32'd5061, 16'd0, FLAG_ACK, 1'b0));
    for (int n = 0; n < 5; n++) begin
      stim.add(0, sack_beat(32'd5061 + 32'(100 * n), 32'd5111 + 32'(100 * n), n == 4, 12'($urandom)));
    end
    stim.heartbeat(1);

    // ORPHAN WHILE THE OTHER TAP HAS A PACKET OPEN
    stim.add(0, header_beat(stim.tick(), 8'h04, 32'd1301, 32'd5061, 16'd0, FLAG_ACK, 1'b0));
    stim.add_after(1, sack_beat($urandom, $urandom, 1'b1, 12'($urandom)), 0);
    stim.add_after(0, sack_beat(32'd5061, 32'd5161, 1'b1, 12'($urandom)), 40);
    stim.heartbeat(1);
    stim.heartbeat(0);
    drain(3000, "errors directed");
    check_flow(4, "errors directed");

    // ERRORS IN TRAFFIC
    stim.gap_percent = 20;
    stim.gap_max = 4;
    for (int n = 0; n < 300; n++) begin
      pick = $urandom_range(99);
      tap = $urandom_range(1);
      connection = 8 + $urandom_range(7);
      if (pick < 6) begin
        stim.add(tap, sack_beat($urandom, $urandom, 1'($urandom), 12'($urandom)));
      end else if (pick < 10) begin
        stim.add(tap, reserved_beat({$urandom, $urandom, $urandom, $urandom}, 8'($urandom), 1'($urandom)));
      end else if (pick < 15) begin
        stim.add(stim.tap_of(connection, tap),
                 header_beat(stim.tick(), 8'({tap[0], 7'(connection)}), stim.snd_nxt[connection][tap],
                             stim.acked[connection][1-tap], 16'd0, FLAG_ACK, 1'b0));
      end else if (pick < 20) begin
        stim.heartbeat(tap);
      end else begin
        stim.packet(connection, tap);
      end
    end
    final_heartbeats();
    drain(20000, "errors");
    check_counters("errors");
  endtask

  // TIMESTAMP AND SEQUENCE WRAP
  task automatic run_wrap();
    check_mode = CHECK_MODEL;
    evt_ready_percent = 90;
    stim.now = 48'hFFFF_FFFF_FFFF - 48'd9999;
    stim.step_min = 20;
    stim.step_max = 60;
    for (int c = 0; c < 16; c++) begin
      for (int d = 0; d < 2; d++) begin
        stim.open_flow(c, d, 32'hFFFF_FFFF - 32'($urandom_range(5000, 500)), 1'b0);
      end
    end

    // BOTH TAPS BUSY ACROSS THE WRAP
    for (int n = 0; n < 320; n++) begin
      stim.packet($urandom_range(15), $urandom_range(1));
    end
    if (stim.now > 48'h0000_FFFF_FFFF) begin
      fail("bench: timestamps did not wrap");
    end

    // TAP B SENDS HEARTBEATS ONLY
    for (int n = 0; n < 240; n++) begin
      if (n % 3 == 2) begin
        stim.heartbeat(1);
      end else begin
        stim.packet($urandom_range(15), 0);
      end
    end

    // HALF-RANGE DISTANCES
    // Numbers exactly 2^31 apart are neither before nor after each other, so the last header
    // and its SACK block of connection 60 change nothing.
    stim.add(0, header_beat(stim.tick(), 8'h3C, 32'h1000_0000, 32'd0, 16'd100, 4'd0, 1'b1));
    stim.add(1, header_beat(stim.tick(), 8'hBC, 32'h2000_0000, 32'h1000_0000, 16'd0, FLAG_ACK, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h3C, 32'h9000_0064, 32'd0, 16'd10, 4'd0, 1'b1));
    stim.add(1, header_beat(stim.tick(), 8'hBC, 32'hA000_0000, 32'h9000_0000, 16'd10, FLAG_ACK, 1'b0));
    stim.add(1, sack_beat(32'h9000_0000, 32'h9000_0064, 1'b1, 12'h000));
    final_heartbeats();
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    drain(20000, "wrap");
    check_flow(60, "half-range distances");
    check_counters("wrap");
    for (int c = 0; c < 4; c++) begin
      check_flow(c, "wrap");
    end
  endtask

  // FLOWS LEARNED AFTER A CORE RESET
  task automatic run_learned();
    logic [31:0] isn;
    check_mode = CHECK_MODEL;
    evt_ready_percent = 100;
    write_register(ADDR_WAIT_LIMIT, 32'd0);

    // CONNECTIONS FROM THEIR HANDSHAKE
    for (int c = 0; c < 8; c++) begin
      stim.syn(c, 0, $urandom);
      stim.syn(c, 1, $urandom);
    end
    for (int n = 0; n < 80; n++) begin
      stim.packet($urandom_range(7), $urandom_range(1));
    end
    final_heartbeats();
    drain(8000, "learned before reset");
    check_flow(0, "learned before reset");

    // CORE RESET ALONE
    // The connections then go on from where they were, so the first header of each direction
    // meets a cleared record and must report nothing.
    core_reset_model();
    pulse_core_reset();
    wait_core(150);
    for (int n = 0; n < 120; n++) begin
      stim.packet($urandom_range(15), $urandom_range(1));
    end
    final_heartbeats();
    drain(8000, "learned mid-connection");
    check_flow(1, "learned mid-connection");

    // ONE MILLISECOND ROUND TRIP
    stim.syn(20, 0, $urandom);
    stim.syn(20, 1, $urandom);
    for (int n = 0; n < 3; n++) begin
      send_data(20, 0, 1000);
      stim.now += 48'd1_000_000;
      send_data(20, 1, 500);
      stim.now += 48'd1_000_000;
      send_data(20, 0, 0);
    end

    // HANDSHAKE, RETRANSMITTED SYN, DATA, FIN IN BOTH DIRECTIONS
    isn = $urandom;
    stim.syn(21, 0, isn);
    stim.syn(21, 0, isn);
    isn = $urandom;
    stim.syn(21, 1, isn);
    stim.syn(21, 1, isn);
    send_data(21, 0, 0);
    for (int n = 0; n < 5; n++) begin
      send_data(21, 0, $urandom_range(1460, 1));
      send_data(21, 1, $urandom_range(1460, 1));
    end
    stim.fin(21, 0);
    send_data(21, 1, 0);
    stim.fin(21, 1);
    send_data(21, 0, 0);

    // REUSE OF THE FLOW INDEX
    stim.syn(21, 0, $urandom);
    stim.syn(21, 1, $urandom);
    for (int n = 0; n < 4; n++) begin
      send_data(21, 0, $urandom_range(1460, 1));
      send_data(21, 1, $urandom_range(1460, 1));
    end

    // RST
    // Both records of connection 21 are left unlearned and otherwise unchanged.
    stim.rst(21, 1);
    final_heartbeats();
    drain(3000, "RST");
    check_flow(21, "after RST");
    for (int n = 0; n < 4; n++) begin
      stim.packet(21, n % 2);
    end
    final_heartbeats();
    drain(8000, "learned");
    check_counters("learned");
    check_flow(20, "learned");
    check_flow(21, "learned");
  endtask

  // REGISTERS
  task automatic run_axi();
    logic [31:0]  data;
    logic [1:0]   response;
    logic [255:0] result;
    logic [255:0] previous;
    logic [31:0]  status;
    logic [31:0]  counts_before [16];
    logic [31:0]  counts_after [16];
    logic [31:0]  expected;
    int           write_at;
    int           read_at;
    int           waited;
    logic [11:0]  unmapped [$];

    check_mode = CHECK_MODEL;
    evt_ready_percent = 100;

    register_defaults("reset value", 1'b1);
    expect_register(ADDR_ID | 12'h3, 32'hFFFF_FFFF, ID_VALUE, "address bits 1:0 ignored");

    // READ-ONLY REGISTERS
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_FLOW_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_FLOW_DATA, 32'hFFFF_FFFF);
    write_register(ADDR_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read-only");
    expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h0, "read-only");
    expect_register(ADDR_FLOW_DATA, 32'hFFFF_FFFF, 32'h0, "read-only");
    expect_register(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0, "read-only");

    // BYTE STROBES
    axi_write(ADDR_WAIT_LIMIT, 32'h1234_5678, 4'b0010, response);
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h5600, "strobe 0010");
    axi_write(ADDR_WAIT_LIMIT, 32'h1234_56AB, 4'b0001, response);
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h56AB, "strobe 0001");
    axi_write(ADDR_WAIT_LIMIT, 32'hFFFF_FFFF, 4'b1100, response);
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h56AB, "strobe 1100");
    axi_write(ADDR_WAIT_LIMIT, 32'h0000_0000, 4'b0000, response);
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h56AB, "strobe 0000");
    axi_write(ADDR_CTRL, 32'h0, 4'b1110, response);
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "strobe 1110");
    axi_write(ADDR_CTRL, 32'h0, 4'b0001, response);
    expect_register(ADDR_CTRL, 32'h1, 32'h0, "strobe 0001");
    axi_write(ADDR_CTRL, 32'h1, 4'b0001, response);
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "strobe 0001");

    // UNMAPPED ADDRESSES
    unmapped = '{12'h010, 12'h01C, 12'h028, 12'h03C, 12'h060, 12'h07C, 12'h084, 12'h0FC,
                 12'h140, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response !== RESP_SLVERR || data !== 32'd0) begin
        fail($sformatf("read of unmapped 0x%03h: response %0d data 0x%08h, expected SLVERR and 0",
                       unmapped[i], response, data));
      end
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("write to unmapped 0x%03h: response %0d, expected SLVERR", unmapped[i],
                       response));
      end
    end
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h56AB, "after unmapped writes");
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "after unmapped writes");

    // READ AND WRITE IN ONE CYCLE
    read_write_together(ADDR_WAIT_LIMIT, 32'h0000_0123, data, write_at, read_at);
    expected = (read_at <= write_at) ? 32'h56AB : 32'h0123;
    if (read_at != write_at) begin
      $display("note: read accepted in cycle %0d and write in cycle %0d", read_at, write_at);
    end
    if (data[15:0] !== expected[15:0]) begin
      fail($sformatf("read with a write in one cycle: expected 0x%04h observed 0x%04h",
                     expected[15:0], data[15:0]));
    end
    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h0123, "after the write");
    response_hold_check();
    half_write_check();
    read_hold_check();

    // TAP RESET STATUS
    tap_reset_request = 40;
    repeat (24) @(posedge clk_tap);
    expect_register(ADDR_STATUS, 32'h3, 32'h2, "during tap reset");
    @(tap_reset_released);
    repeat (40) @(posedge clk_tap);
    expect_register(ADDR_STATUS, 32'h3, 32'h0, "after tap reset");
    for (int t = 0; t < 2; t++) begin
      if (tap_ready[t] !== 1'b1) begin
        fail($sformatf("tap %0d not ready after tap reset", t));
      end
    end

    // CONFIGURATION RESET DURING A FLOW READ
    write_register(ADDR_FLOW_CMD, 32'd5);
    cfg_rst_n = 1'b0;
    repeat (8) begin
      cfg_step();
    end
    cfg_rst_n = 1'b1;
    axi_araddr = ADDR_WAIT_LIMIT;
    axi_arvalid = 1'b1;
    waited = 0;
    #(SETTLE_NS);
    while (axi_arready !== 1'b1 && waited < 100) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    cfg_step();
    axi_arvalid = 1'b0;
    #(SETTLE_NS);
    while (axi_rvalid !== 1'b1 && waited < 200) begin
      cfg_step();
      #(SETTLE_NS);
      waited++;
    end
    if (waited >= 200 || axi_rdata[15:0] !== 16'h0400 || axi_rresp !== RESP_OKAY) begin
      fail($sformatf("read in the first cycle after cfg_rst_n: WAIT_LIMIT 0x%08h response %0d",
                     axi_rdata, axi_rresp));
    end
    wait_core(60);
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "after cfg reset");
    expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h0, "after cfg reset");
    expect_register(ADDR_FLOW_CMD, 32'h7F, 32'h0, "after cfg reset");
    for (int n = 0; n < 8; n++) begin
      expect_register(ADDR_FLOW_DATA + 12'(4 * n), 32'hFFFF_FFFF, 32'h0, "after cfg reset");
    end
    check_flow(5, "after cfg reset");

    // FLOW READS AFTER TRAFFIC
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    for (int c = 40; c < 48; c++) begin
      stim.syn(c, 0, $urandom);
      stim.syn(c, 1, $urandom);
    end
    random_traffic(40, 8, 150);
    final_heartbeats();
    drain(10000, "axi traffic");
    check_flow(100, "untouched connection");
    for (int c = 40; c < 48; c++) begin
      check_flow(c, "after traffic");
    end

    // FLOW READ WHILE BUSY
    previous = model.scoreboard.flow_read(47);
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_FLOW_CMD, 32'd41);
    expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h1, "flow read held by CTRL.ENABLE");
    for (int n = 0; n < 8; n++) begin
      expect_register(ADDR_FLOW_DATA + 12'(4 * n), 32'hFFFF_FFFF, previous[32*n +: 32],
                      "data while busy");
    end
    write_register(ADDR_FLOW_CMD, 32'd42);
    expect_register(ADDR_FLOW_CMD, 32'h7F, 32'd41, "write while busy");
    write_register(ADDR_CTRL, 32'h1);
    waited = 0;
    do begin
      read_register(ADDR_FLOW_STATUS, status);
      waited++;
    end while (status[1] !== 1'b1 && waited < 60);
    for (int n = 0; n < 8; n++) begin
      read_register(ADDR_FLOW_DATA + 12'(4 * n), result[32*n +: 32]);
    end
    if (status[2:0] !== 3'b010 || result !== model.scoreboard.flow_read(41)) begin
      fail($sformatf("flow read of 41 after a write while busy: status 0x%0h expected 0x%064h observed 0x%064h",
                     status, model.scoreboard.flow_read(41), result));
    end

    // FLOW READ DURING TRAFFIC ON THE SAME CONNECTION
    stim.gap_percent = 50;
    stim.gap_max = 4;
    watch_flow(44);
    for (int n = 0; n < 80; n++) begin
      stim.packet(44, $urandom_range(1));
    end
    final_heartbeats();
    watched_flow_reads(44, 6, 40);
    drain(10000, "flow read during traffic");
    model.watch_conn = -1;
    check_flow(44, "after traffic on the same connection");

    // SNAPSHOT WITH CLEAR AGAINST INCREMENTS
    check_counters("before snapshot with clear");
    random_traffic(40, 8, 100);
    final_heartbeats();
    while (stim.pending() > 60) begin
      @(posedge clk_core);
    end
    snapshot(1'b1);
    read_counters(counts_before);
    drain(10000, "snapshot with clear");
    check_counters("snapshot with clear", counts_before);
    read_counters(counts_after);
    for (int n = 0; n < 16; n++) begin
      counter_base[n] = model.count[n] - counts_after[n];
    end

    // SNAPSHOT WRITES BACK TO BACK
    // The copy is taken one clk_core cycle after the write, before any read or write can
    // follow, so the second write with its clear is taken and the progress bit reads 0.
    write_register(ADDR_SNAPSHOT, 32'h1);
    read_register(ADDR_SNAPSHOT, status);
    write_register(ADDR_SNAPSHOT, 32'h3);
    snapshot(1'b0);
    read_register(ADDR_COUNT + 12'(4 * COUNT_HEADERS), data);
    expected = status[0] ? counts_after[COUNT_HEADERS] : 32'd0;
    if (status[0] !== 1'b0) begin
      fail("SNAPSHOT[0] read as 1 just after a snapshot write");
    end else begin
      for (int n = 0; n < 16; n++) begin
        counter_base[n] = model.count[n];
      end
    end
    if (data !== expected) begin
      fail($sformatf("COUNT1 after a snapshot write %s: expected %0d observed %0d",
                     status[0] ? "while in progress" : "with clear", expected, data));
    end
    snapshot_back_to_back();

    // CORE RESET DURING A FLOW READ
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_FLOW_CMD, 32'd43);
    expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h1, "flow read before core reset");
    core_reset_model();
    core_reset_request = 8;
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "during core reset");
    while (core_reset_left > 0 || core_reset_request > 0) begin
      @(posedge clk_core);
    end
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "during record clear");
    waited = 0;
    do begin
      read_register(ADDR_FLOW_STATUS, status);
      waited++;
    end while (status[0] !== 1'b0 && waited < 100);
    if (status[2:0] !== 3'b110) begin
      fail($sformatf("flow read cut by a core reset ends with FLOW_STATUS 0x%0h, expected DONE and ERROR",
                     status));
    end
    for (int n = 0; n < 8; n++) begin
      expect_register(ADDR_FLOW_DATA + 12'(4 * n), 32'hFFFF_FFFF, 32'h0, "flow read cut by reset");
    end
    wait_core(160);
    expect_register(ADDR_STATUS, 32'h3, 32'h0, "after core reset");
    write_register(ADDR_CTRL, 32'h1);
    check_flow(43, "after core reset");
    check_counters("after core reset");
    cfg_reset_in_flow_read();
    flow_reads_in_record_clear();
  endtask

  // Two SNAPSHOT writes as fast as AXI allows, the second with a clear. The second write is
  // accepted two clk_cfg cycles after the first at the earliest, after the first copy is taken,
  // so it is not ignored and the counters read 0 afterwards.
  task automatic snapshot_back_to_back();
    int          accepted_at [$];
    int          cycle;
    logic [31:0] data;
    cfg_step();
    axi_awaddr = ADDR_SNAPSHOT;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    cycle = 0;
    while (accepted_at.size() < 2 && cycle < 20) begin
      #(SETTLE_NS);
      if (axi_awready === 1'b1) begin
        accepted_at.push_back(cycle);
      end
      cfg_step();
      cycle++;
      if (accepted_at.size() == 1) begin
        axi_wdata = 32'h3;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (accepted_at.size() < 2 || accepted_at[1] - accepted_at[0] < 2) begin
      fail($sformatf("SNAPSHOT writes back to back: %0d accepted, at clk_cfg cycles %p",
                     accepted_at.size(), accepted_at));
    end else begin
      $display("SNAPSHOT writes back to back accepted %0d clk_cfg cycles apart",
               accepted_at[1] - accepted_at[0]);
    end
    snapshot(1'b0);
    for (int n = 0; n < 16; n++) begin
      read_register(ADDR_COUNT + 12'(4 * n), data);
      if (data !== 32'd0) begin
        fail($sformatf("SNAPSHOT writes back to back: COUNT%0d reads %0d after the clear", n, data));
      end
    end
  endtask

  // REGISTER RESET AND FLOW READS
  task automatic cfg_reset_pulse();
    cfg_step();
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge clk_cfg);
    #(SETTLE_NS);
    cfg_rst_n = 1'b1;
    repeat (3) cfg_step();
  endtask

  // The last beat of a test waits at its head for the other tap. A register reset brings back
  // the default wait limit, which that head may already have waited out, so a short limit
  // releases it first, with the ordering error that the model then expects. Fresh heartbeats
  // come first, because a core reset leaves the model without the heads that it dropped.
  task automatic release_last_head();
    int quiet;
    final_heartbeats();
    drain(3000, "heartbeats before the last head is released");
    if (model.pending(0) != 0 && model.pending(1) != 0) begin
      fail("bench: both taps hold beats, so no head is left waiting for a quiet tap");
      return;
    end
    quiet = (model.pending(0) == 0) ? 0 : 1;
    write_register(ADDR_WAIT_LIMIT, 32'd4);
    model.set_silent(quiet, 1'b1);
    drain(3000, "last head released by the wait limit");
    model.set_silent(quiet, 1'b0);
    write_register(ADDR_WAIT_LIMIT, 32'd0);
  endtask

  function automatic string flow_label(logic [31:0] status, logic [255:0] result);
    return $sformatf("FLOW_STATUS 0x%0h data 0x%064h", status, result);
  endfunction

  // FLOW_CMD is written by hand so that cfg_rst_n can fall a whole number of clk_core cycles
  // after the write is taken, from before the read reaches the core domain to after it is done.
  // The dropped read must leave FLOW_STATUS and FLOW_DATA at their defaults, and the next command
  // must return its own connection.
  task automatic cfg_reset_in_flow_read();
    logic [255:0] result;
    logic [31:0]  status;
    int           waited;
    int           first;
    int           second;
    string        when;
    release_last_head();
    for (int k = 0; k < 14; k++) begin
      first = 40 + k % 8;
      second = 40 + (k + 3) % 8;
      when = $sformatf("cfg_rst_n %0d clk_core cycles into a flow read", k);
      cfg_step();
      axi_awaddr = ADDR_FLOW_CMD;
      axi_wdata = 32'(first);
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      waited = 0;
      #(SETTLE_NS);
      while (axi_awready !== 1'b1 && waited < 100) begin
        cfg_step();
        #(SETTLE_NS);
        waited++;
      end
      fork
        begin
          cfg_step();
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
        begin
          #(k * core_period);
          cfg_rst_n = 1'b0;
          repeat (8) @(posedge clk_cfg);
          #(SETTLE_NS);
          cfg_rst_n = 1'b1;
        end
      join
      wait_core(20);
      expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h0, when);
      for (int n = 0; n < 8; n++) begin
        expect_register(ADDR_FLOW_DATA + 12'(4 * n), 32'hFFFF_FFFF, 32'h0, when);
      end
      write_register(ADDR_WAIT_LIMIT, 32'd0);
      flow_read(second, result, status);
      if (status[2:0] !== 3'b010 || result !== model.scoreboard.flow_read(second)) begin
        fail($sformatf("%s: next read of %0d expected DONE and 0x%064h, observed %s", when, second,
                       model.scoreboard.flow_read(second), flow_label(status, result)));
      end
    end
  endtask

  // Tap A's SYN on the connection and a later heartbeat on tap B wait behind CTRL.ENABLE, and
  // a core reset then starts the record clear with both of them still in the FIFOs. The model
  // gets the two beats only when the bench has read what it needs from before them.
  task automatic hold_syn_through_core_reset(input int connection, output beat_t held [2]);
    held[0] = header_beat(stim.tick(), 8'(connection), 32'd7000, 32'd0, 16'd0, FLAG_SYN, 1'b1);
    held[1] = heartbeat_beat(stim.tick(), 1'b0);
    write_register(ADDR_CTRL, 32'h0);
    check_mode = CHECK_NONE;
    stim.add(0, held[0]);
    stim.add(1, held[1]);
    while (!taps_idle()) begin
      @(posedge clk_core);
    end
    wait_core(60);
    check_mode = CHECK_MODEL;
    core_reset_model(1'b1);
    pulse_core_reset();
    wait_core(6);
  endtask

  task automatic release_held(input beat_t held [2]);
    model.push(0, held[0]);
    model.push(1, held[1]);
  endtask

  task automatic poll_flow_done(input string when, output logic [31:0] status,
                                output logic [255:0] result);
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_FLOW_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 150);
    if (polls >= 150) begin
      fail($sformatf("%s: flow read never done, FLOW_STATUS 0x%0h", when, status));
    end
    for (int n = 0; n < 8; n++) begin
      read_register(ADDR_FLOW_DATA + 12'(4 * n), result[32*n +: 32]);
    end
  endtask

  task automatic flow_reads_in_record_clear();
    logic [255:0] result;
    logic [255:0] cleared;
    logic [31:0]  status;
    logic [31:0]  data;
    beat_t        held [2];
    logic         found;
    string        when;

    // ONE READ SINCE THE LAST REGISTER RESET
    // A register reset during the clear then finds FLOW_CMD's toggle set with no read in
    // flight, and must start none.
    when = "flow read written in the record clear after cfg_rst_n";
    release_last_head();
    cfg_reset_pulse();
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    check_flow(41, when);
    hold_syn_through_core_reset(50, held);
    cleared = model.scoreboard.flow_read(50);
    cfg_reset_pulse();
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    write_register(ADDR_FLOW_CMD, 32'd50);
    read_register(ADDR_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("bench: %s: STATUS 0x%08h shows the record clear over", when, data));
    end

    // The read was pending when the clear ended, so it goes ahead of the held SYN.
    poll_flow_done(when, status, result);
    if (status[2:0] !== 3'b010 || result !== cleared) begin
      fail($sformatf("%s: expected DONE and 0x%064h, observed %s", when, cleared,
                     flow_label(status, result)));
    end
    release_held(held);
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    drain(3000, when);
    check_flow(50, when);

    // DROPPED READ STILL WAITING
    // The first command is dropped by cfg_rst_n while the clear holds it in the core domain,
    // and the second one waits for it, then sees the record before or after the SYN.
    when = "FLOW_CMD after cfg_rst_n dropped a waiting read";
    hold_syn_through_core_reset(51, held);
    watch_flow(51);
    write_register(ADDR_FLOW_CMD, 32'd51);
    cfg_reset_pulse();
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    write_register(ADDR_FLOW_CMD, 32'd51);
    read_register(ADDR_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("bench: %s: STATUS 0x%08h shows the record clear over", when, data));
    end
    expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h1, when);
    poll_flow_done(when, status, result);
    release_held(held);
    found = 1'b0;
    foreach (model.history[i]) begin
      found |= model.history[i] === result;
    end
    if (status[2:0] !== 3'b010 || !found) begin
      fail($sformatf("%s: expected DONE and a state of connection 51, observed %s", when,
                     flow_label(status, result)));
    end
    model.watch_conn = -1;
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    drain(3000, when);
    check_flow(51, when);
    check_counters(when);
  endtask

  // RESETS IN TRAFFIC
  // Which beats a reset drops depends on the crossing phase, so these runs check the beat ids
  // instead of a model. Every event must name an accepted beat, ids must rise on each tap, and
  // a beat may be missing only inside the window that its reset allows. Orphan beats of tap A
  // go ahead of tap B's, so gaps on both taps leave tap B its share.
  task automatic start_id_traffic();
    stim.gap_percent = 50;
    stim.gap_max = 2;
    check_mode = CHECK_IDS;
    evt_ready_percent = 100;
    id_source[0] = 1'b1;
    id_source[1] = 1'b1;
  endtask

  task automatic stop_id_traffic(input string when);
    id_source[0] = 1'b0;
    id_source[1] = 1'b0;
    drain_ids(6000, when);
    check_ids(when);
    check_handshakes(when);
    $display("%s: %0d and %0d beats accepted, %0d events", when, accepted[0], accepted[1],
             events_seen);
  endtask

  task automatic run_reset_core();
    int          seen;
    int          cycles;
    int          slowest;
    logic [31:0] data;
    start_id_traffic();

    // EVENT PORT RATE
    // Every beat gives one event, and both taps send a beat in every clk_tap cycle, which is
    // more than one beat per core cycle at every core period that the block is built for. The
    // FIFOs fill in the first 300 cycles, the merge then has a head in every cycle, and the port
    // must send close to one event per cycle.
    stim.gap_percent = 0;
    wait_core(300);
    seen = events_seen;
    wait_core(256);
    $display("event port: %0d events in 256 cycles", events_seen - seen);
    if (events_seen - seen < 240) begin
      fail($sformatf("event port sent %0d events in 256 cycles of back-to-back errors, expected at least 240",
                     events_seen - seen));
    end
    stim.gap_percent = 50;

    slowest = 0;
    for (int k = 0; k < 16; k++) begin
      @(beat_accepted);
      wait_core(k % 8);
      core_reset_request = 8;
      @(core_reset_released);
      seen = events_seen;
      read_register(ADDR_STATUS, data);
      if (data[0] !== 1'b1) begin
        fail($sformatf("STATUS 0x%08h just after core reset, bit 0 must show the record clear", data));
      end

      // The first operation may issue 140 cycles after the release, and its event leaves
      // through the pipeline and the formatter.
      cycles = 0;
      while (events_seen == seen && cycles < 400) begin
        @(posedge clk_core);
        cycles++;
      end
      if (cycles > slowest) begin
        slowest = cycles;
      end
      if (cycles > 160) begin
        fail($sformatf("first event %0d cycles after core_rst_n rose, expected within 160", cycles));
      end

      // RELEASE LATENCY
      // core_rst_n rises just after a clk_core edge here, so the release takes exactly the two
      // synchronizer cycles, and the record clear and the pipeline add a fixed count.
      if (first_event_age != FIRST_EVENT_AGE) begin
        fail($sformatf("first event taken on clk_core edge %0d after core_rst_n rose, expected edge %0d",
                       first_event_age, FIRST_EVENT_AGE));
      end
      wait_core($urandom_range(300, 150));
    end
    $display("first event after a core reset within %0d cycles", slowest);
    core_edge_sweep();
    stop_id_traffic("reset_core");
  endtask

  task automatic run_reset_tap();
    logic seen_ready [2];
    int   rise [2];
    start_id_traffic();
    stim.gap_percent = 60;
    stim.gap_max = 3;
    wait_core(300);
    for (int k = 0; k < 16; k++) begin
      @(event_taken);
      repeat (k % 8) @(posedge clk_tap);
      tap_reset_request = 8;
      @(tap_reset_released);

      // A second reset that starts before the first one's answer has been taken.
      if (k % 2 == 1) begin
        repeat ((k / 2) % 6) @(posedge clk_tap);
        tap_reset_request = 8;
        @(tap_reset_released);
      end
      seen_ready[0] = 1'b0;
      seen_ready[1] = 1'b0;
      rise = '{-1, -1};
      for (int n = 0; n < 16; n++) begin
        @(posedge clk_tap);
        for (int t = 0; t < 2; t++) begin
          if (tap_ready[t] === 1'b1 && !seen_ready[t]) begin
            seen_ready[t] = 1'b1;
            rise[t] = n;
          end
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (!seen_ready[t]) begin
          fail($sformatf("tap %0d not ready 16 cycles after tap_rst_n rose", t));
        end
      end
      expect_kept($sformatf("tap reset %0d", k));

      // The FIFOs are far from full, so each tap's ready follows its own handshake, and one
      // handshake may see a crossing resolve a cycle later than the other.
      for (int t = 0; t < 2; t++) begin
        if (rise[t] > TAP_READY_EDGES) begin
          fail($sformatf("tap %0d ready rose %0d cycles after tap_rst_n, expected within %0d", t,
                         rise[t], TAP_READY_EDGES));
        end
      end
      if (seen_ready[0] && seen_ready[1] && (rise[0] > rise[1] + 1 || rise[1] > rise[0] + 1)) begin
        fail($sformatf("tap ready rose %0d and %0d cycles after tap_rst_n, expected at most one apart",
                       rise[0], rise[1]));
      end
      wait_core($urandom_range(150, 60));
    end
    tap_edge_sweep();
    id_source[0] = 1'b0;
    id_source[1] = 1'b0;
    drain_ids(6000, "reset_tap");
    for (int phase = 0; phase < 12; phase++) begin
      fifo_resume_check(phase);
    end
    stop_id_traffic("reset_tap");
  endtask

  // FIFO READS AFTER A TAP RESET
  // CTRL.ENABLE holds ten beats on each tap, four in its head buffer and the rest in its FIFO,
  // while a tap reset alone runs. The FIFOs are kept, and the merge drains the head buffers
  // while the handshake stops the FIFO reads. Ready rises on the clk_tap edge that withdraws
  // the request, the core domain sees the withdrawal on the second clk_core edge after it, and
  // reads resume three cycles later, so the first fetch is on the fourth edge. Its beat leaves
  // ten edges after the fetch: SRAM read, head buffer, early compare, MG, S0 to S4 and the
  // formatter's output register. Both taps resume on the same edge, so tap A's beat leaves first.
  localparam int RESUME_EVENT_EDGE = 14;

  task automatic fifo_resume_check(input int phase);
    int      base [2];
    int      edge_count;
    int      taken_at [2];
    realtime released;
    string   when;
    when = $sformatf("FIFO reads after a tap reset, phase %0d", phase);
    write_register(ADDR_CTRL, 32'h0);
    for (int t = 0; t < 2; t++) begin
      base[t] = id_beats[t].size();
      for (int n = 0; n < 10; n++) begin
        stim.add_after(t, stim.id_beat(t), 0);
      end
    end
    while (!taps_idle()) begin
      @(posedge clk_core);
    end
    wait_core(60);

    // RESET AND HANDSHAKE
    repeat (phase) @(posedge clk_tap);
    tap_reset_request = 40;
    repeat (12) @(posedge clk_tap);
    write_register(ADDR_CTRL, 32'h1);
    @(tap_reset_released);
    do begin
      @(posedge clk_tap);
      released = $realtime;
      #(SETTLE_NS);
    end while (tap_ready[0] !== 1'b1);
    expect_kept(when);

    // A clk_core edge within the settle time after the ready edge is the first one.
    if (core_edge_time > released) begin
      @(posedge clk_core);
    end else begin
      repeat (2) @(posedge clk_core);
    end
    #(SETTLE_NS);
    if (last_id[0] != base[0] + 3 || last_id[1] != base[1] + 3) begin
      fail($sformatf("%s: events up to beats %0d and %0d when the handshake ended, expected %0d and %0d",
                     when, last_id[0], last_id[1], base[0] + 3, base[1] + 3));
    end

    // FIRST BEATS FETCHED
    taken_at = '{-1, -1};
    edge_count = 0;
    while ((taken_at[0] < 0 || taken_at[1] < 0) && edge_count < 60) begin
      @(posedge clk_core);
      #(SETTLE_NS);
      edge_count++;
      for (int t = 0; t < 2; t++) begin
        if (taken_at[t] < 0 && last_id[t] >= base[t] + 4) begin
          taken_at[t] = edge_count;
        end
      end
    end
    $display("%s: ready rose at %0.3f ns, beats %0d of tap A and %0d of tap B left on clk_core edges %0d and %0d after the withdrawal was seen",
             when, released, base[0] + 4, base[1] + 4, taken_at[0], taken_at[1]);
    if (taken_at[0] != RESUME_EVENT_EDGE) begin
      fail($sformatf("%s: tap A's first beat from the FIFO left on clk_core edge %0d after the withdrawal was seen, expected %0d",
                     when, taken_at[0], RESUME_EVENT_EDGE));
    end
    if (taken_at[1] <= taken_at[0]) begin
      fail($sformatf("%s: tap B's first beat from the FIFO left on edge %0d, not after tap A's on edge %0d",
                     when, taken_at[1], taken_at[0]));
    end
    drain_ids(3000, when);
  endtask

  task automatic run_reset_both();
    int      first [2];
    realtime since;
    int      outcomes [3];
    outcomes = '{0, 0, 0};
    start_id_traffic();
    wait_core(300);
    for (int k = 0; k < 40; k++) begin
      @(beat_accepted);
      wait_core((k / 5) % 8);
      for (int t = 0; t < 2; t++) begin
        first[t] = last_id[t] + 1;
      end
      since = $realtime;
      case (k % 5)
        0: begin
          core_reset_request = 8;
          tap_reset_request = 8;
          fork
            @(core_reset_released);
            @(tap_reset_released);
          join
        end
        1: begin
          tap_reset_request = 8;
          @(tap_reset_released);
          core_reset_request = 8;
          @(core_reset_released);
        end
        2: begin
          core_reset_request = 8;
          @(core_reset_released);
          tap_reset_request = 8;
          @(tap_reset_released);
        end

        // A short tap reset that starts in a core reset and ends after it, so the core side
        // answers in reset and sees the tap's withdrawal only after its own release.
        3: begin
          core_reset_request = 12;
          wait_core(6 + (k / 5) % 6);
          tap_reset_request = 8;
          fork
            @(core_reset_released);
            @(tap_reset_released);
          join
        end

        // Two short core resets, the second one while the tap's clear handshake is still open.
        default: begin
          tap_reset_request = 8;
          fork
            @(tap_reset_released);
            begin
              wait_core(1 + (k / 5) % 4);
              core_reset_request = 8;
              @(core_reset_released);
              wait_core((k / 5) % 3);
              core_reset_request = 8;
              @(core_reset_released);
            end
          join
        end
      endcase
      wait_core(KEEP_AFTER_TAP);
      outcomes[record_handshake($sformatf("reset pair %0d", k), first, since)]++;
      wait_core($urandom_range(300, 160));
    end
    $display("reset pairs: %0d with the FIFOs cleared, %0d kept and %0d either way",
             outcomes[OUTCOME_CLEAR], outcomes[OUTCOME_KEEP], outcomes[OUTCOME_EITHER]);
    handshake_sweep();
    record_clear_sweep();
    stop_id_traffic("reset_both");
  endtask

  // RESETS FROM A RANDOM START
  // The simulator starts every flop and SRAM of the design at a random value with the reset
  // ports high. The resets are then applied at their minimum lengths in the order that the
  // plusargs give (+fall_core=NS and so on, from RESET_START_NS), and no output is judged
  // before its own domain's reset has acted.
  localparam real RESET_START_NS = 40.0;

  realtime reset_fall [3];
  realtime reset_rise [3];
  int      tap_ready_edge;
  int      reset_cycles;           // minimum length, shorter only in a failing case on purpose

  function automatic real reset_length(int domain);
    case (domain)
      0: return reset_cycles * core_period;
      1: return reset_cycles * tap_period;
      default: return 2.0 * reset_cycles * core_period;
    endcase
  endfunction

  task automatic set_reset_port(input int domain, input logic value);
    case (domain)
      0: core_rst_n = value;
      1: tap_rst_n = value;
      default: cfg_rst_n = value;
    endcase
  endtask

  // The port is low for exactly its minimum length, so eight rising edges of its clock see it.
  // Called on a clk_core edge: the first delay, on a 10 ps grid within the core cycle, after
  // which core and tap resets can fall together and rise after their minimum lengths keeping
  // 60 ps from every clk_core and clk_tap edge, or -1 if there is none.
  function automatic real edge_distance(realtime at, realtime clock_edge, real half);
    real phase;
    phase = (at - clock_edge) - half * $floor((at - clock_edge) / half);
    return (phase < half - phase) ? phase : half - phase;
  endfunction

  function automatic logic clear_of_edges(real delay);
    realtime times [3];
    times = '{$realtime + delay, $realtime + delay + reset_length(0), $realtime + delay + reset_length(1)};
    foreach (times[n]) begin
      if (edge_distance(times[n], $realtime, core_period / 2.0) < 0.06
          || edge_distance(times[n], tap_edge_time, tap_period / 2.0) < 0.06) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic real clear_delay();
    for (int step = 7; step * 0.01 < core_period - 0.06; step++) begin
      if (clear_of_edges(step * 0.01)) begin
        return step * 0.01;
      end
    end
    return -1.0;
  endfunction

  task automatic minimum_reset(input int domain, input real delay);
    #(delay);
    set_reset_port(domain, 1'b0);
    reset_fall[domain] = $realtime;
    #(reset_length(domain));
    set_reset_port(domain, 1'b1);
    reset_rise[domain] = $realtime;
  endtask

  // Counts clk_tap edges from the release of tap_rst_n until both taps are ready.
  task automatic watch_tap_ready();
    @(posedge tap_rst_n);
    tap_ready_edge = -1;
    for (int n = 1; n <= 4 * TAP_READY_EDGES && tap_ready_edge < 0; n++) begin
      @(posedge clk_tap);
      #(SETTLE_NS);
      if (tap_ready[0] === 1'b1 && tap_ready[1] === 1'b1) begin
        tap_ready_edge = n;
      end
    end
  endtask

  // Names the resets in time order, with "=" between resets that change together.
  function automatic string edge_order(realtime times [3], logic used [3]);
    string names [3];
    int    order [$];
    int    swap;
    string result;
    names = '{"core", "tap", "cfg"};
    for (int d = 0; d < 3; d++) begin
      if (used[d]) begin
        order.push_back(d);
      end
    end
    for (int i = 0; i < order.size(); i++) begin
      for (int j = 0; j + 1 < order.size() - i; j++) begin
        if (times[order[j + 1]] < times[order[j]]) begin
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
      end
    end
    result = names[order[0]];
    for (int i = 1; i < order.size(); i++) begin
      result = {result, (times[order[i]] - times[order[i - 1]] < 0.001) ? "=" : ",", names[order[i]]};
    end
    return result;
  endfunction

  task automatic run_reset_start();
    real   fall [3];
    real   delay;
    logic  used [3];
    string order;
    string observed;

    used[0] = 1'($value$plusargs("fall_core=%f", fall[0]));
    used[1] = 1'($value$plusargs("fall_tap=%f", fall[1]));
    used[2] = 1'($value$plusargs("fall_cfg=%f", fall[2]));
    if (!$value$plusargs("order=%s", order)) begin
      order = "";
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end
    if (!(used[0] && used[1]) && !(!used[0] && !used[1] && used[2])) begin
      fail("reset_start: give the core and tap resets together, or the register reset alone");
      finish_run();
    end

    // RANDOM START
    judge = 1'b1;
    tap_ready_edge = -1;
    #(RESET_START_NS);

    // FIRST RESETS
    fork
      if (used[0]) minimum_reset(0, fall[0]);
      if (used[1]) minimum_reset(1, fall[1]);
      if (used[2]) minimum_reset(2, fall[2]);
      if (used[1]) watch_tap_ready();
    join
    observed = {edge_order(reset_fall, used), "/", edge_order(reset_rise, used)};
    $display("reset_start: resets asserted and released in the order %s", observed);
    if (order != "" && observed != order) begin
      fail($sformatf("reset_start: order %s applied, %s asked for", observed, order));
    end

    // REGISTER RESET ALONE
    // The other domains still hold their random state, so only the registers are checked
    // before the core and tap resets follow together.
    if (!used[0]) begin
      repeat (4) cfg_step();
      register_defaults("after cfg_rst_n alone from a random start", 1'b0);
      used = '{1'b1, 1'b1, 1'b0};
      delay = -1.0;
      while (delay < 0.0) begin
        @(posedge clk_core);
        delay = clear_delay();
      end
      fork
        minimum_reset(0, delay);
        minimum_reset(1, delay);
        watch_tap_ready();
      join
      $display("reset_start: then core and tap resets together, released in the order %s",
               edge_order(reset_rise, used));
    end

    // READY FOR TRAFFIC
    $display("reset_start: taps ready on clk_tap edge %0d after tap_rst_n rose", tap_ready_edge);
    if (tap_ready_edge < 0 || tap_ready_edge > TAP_READY_EDGES) begin
      fail($sformatf("reset_start: taps ready on clk_tap edge %0d after tap_rst_n rose, expected within %0d",
                     tap_ready_edge, TAP_READY_EDGES));
    end
    while ($realtime < reset_rise[0] + 150.0 * core_period) begin
      @(posedge clk_core);
    end
    register_defaults("after resets from a random start", 1'b1);

    // RECORD CLEAR
    // The scoreboard SRAMs started with random words, which the record clear must replace.
    check_mode = CHECK_MODEL;
    check_flow(0, "record clear");
    check_flow(37, "record clear");
    check_flow(127, "record clear");

    // TRAFFIC
    evt_ready_percent = 80;
    stim.gap_percent = 20;
    stim.gap_max = 4;
    stim.loss_percent = 5;
    stim.retx_percent = 5;
    stim.ack_percent = 40;
    for (int c = 0; c < 12; c++) begin
      stim.syn(c, 0, $urandom);
      stim.syn(c, 1, $urandom);
    end
    random_traffic(0, 16, 400);

    // REGISTER RESET ALONE IN TRAFFIC
    wait_core(400);
    minimum_reset(2, 0.29);
    repeat (4) cfg_step();
    register_defaults("after cfg_rst_n alone in traffic", 1'b1);
    final_heartbeats();
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    drain(30000, "reset_start");
    check_counters("reset_start");
    for (int c = 0; c < 4; c++) begin
      check_flow(c, "reset_start");
    end
  endtask

  // RESET EDGES ACROSS THE CROSSINGS
  // With both taps streaming at nearly the merge's rate, a write pointer is nearly always on its
  // way into clk_core and a read pointer into clk_tap, and the FIFOs never fill. Each sweep places a reset a further step after a beat is
  // taken, so that its edges fall in every cycle of those two-flop passages and at every phase
  // of the two clocks. Offsets are an odd number of picoseconds from the beat's clk_tap edge,
  // which never meets a clock edge.
  localparam int SWEEP_POINTS = 40;

  task automatic pulse_port(input int domain, input real delay, input real length);
    #(delay);
    set_reset_port(domain, 1'b0);
    #(length);
    set_reset_port(domain, 1'b1);
  endtask

  // Counts clk_tap edges after the release of tap_rst_n until both ready outputs are high, and
  // fails unless each rises within 12 cycles. Each tap has its own handshake, so one tap may
  // see a crossing resolve a cycle later than the other, and the two may rise one edge apart.
  task automatic check_tap_ready(input string when);
    int rise [2];
    rise = '{-1, -1};
    for (int n = 1; n <= 16 && (rise[0] < 0 || rise[1] < 0); n++) begin
      @(posedge clk_tap);
      #(SETTLE_NS);
      for (int t = 0; t < 2; t++) begin
        if (rise[t] < 0 && tap_ready[t] === 1'b1) begin
          rise[t] = n;
        end
      end
    end
    if (rise[0] < 0 || rise[0] > TAP_READY_EDGES || rise[1] < 0 || rise[1] > TAP_READY_EDGES
        || rise[1] > rise[0] + 1 || rise[0] > rise[1] + 1) begin
      fail($sformatf("%s: tap ready on clk_tap edges %0d and %0d after tap_rst_n rose, expected each within %0d and at most one edge apart",
                     when, rise[0], rise[1], TAP_READY_EDGES));
    end
  endtask

  task automatic core_edge_sweep();
    int first [2];
    stim.gap_percent = 60;
    stim.gap_max = 3;
    wait_core(100);
    for (int k = 0; k < SWEEP_POINTS; k++) begin
      @(beat_accepted);
      #(0.013 + 0.37 * k);
      for (int t = 0; t < 2; t++) begin
        first[t] = last_id[t] + 1;
      end
      pulse_port(0, 0.0, reset_length(0));
      for (int t = 0; t < 2; t++) begin
        windows.push_back('{tap: t, first: first[t], last: accepted[t], limit: CORE_DROP_LIMIT,
                            at: core_fall_at[core_fall_at.size() - 1]});
      end
      wait_core(200);
    end
  endtask

  task automatic tap_edge_sweep();
    int first [2];
    stim.gap_percent = 60;
    stim.gap_max = 3;
    wait_core(100);
    for (int k = 0; k < SWEEP_POINTS; k++) begin
      @(beat_accepted);
      #(0.013 + 0.31 * k);
      first = accepted;
      pulse_port(1, 0.0, reset_length(1));
      for (int t = 0; t < 2; t++) begin
        windows.push_back('{tap: t, first: first[t], last: accepted[t], limit: 0,
                            at: tap_fall_at});
      end
      check_tap_ready($sformatf("tap reset %0.3f ns after a beat", 0.013 + 0.31 * k));
      expect_kept($sformatf("tap reset %0.3f ns after a beat", 0.013 + 0.31 * k));
      wait_core(60);
    end
  endtask

  // HANDSHAKE STEPS
  // A tap reset starts just after a beat is taken, and a core reset falls from 14 ns before it
  // to 24 ns after it, so that one of the core reset's edges meets each step of the handshake:
  // request set, seen by the core domain, answered, withdrawn, and the reads resumed. Every
  // second core reset is twice the minimum, long enough to cover the tap reset. Where the
  // specification fixes the outcome, it is checked: kept FIFOs lose only the beat in the input
  // register and the operations in flight, and cleared FIFOs give no beat from before the reset.
  // The taps send more slowly here, so that the FIFOs do not fill during a record clear.
  task automatic handshake_sweep();
    real     offset;
    real     core_length;
    int      first [2];
    realtime since;
    int      outcomes [3];
    outcomes = '{0, 0, 0};
    stim.gap_percent = 80;
    stim.gap_max = 6;
    wait_core(100);
    for (int k = 0; k < 64; k++) begin
      offset = -14.0 + 0.6 * k;
      core_length = (k % 2 == 1) ? 2.0 * reset_length(0) : reset_length(0);
      @(beat_accepted);
      #(0.013);
      for (int t = 0; t < 2; t++) begin
        first[t] = last_id[t] + 1;
      end
      since = $realtime;
      fork
        begin
          if (offset < 0.0) begin
            #(-offset);
          end
          pulse_port(1, 0.0, reset_length(1));
          check_tap_ready($sformatf("core reset %0.3f ns after the tap reset", offset));
        end
        begin
          if (offset > 0.0) begin
            #(offset);
          end
          pulse_port(0, 0.0, core_length);
        end
      join
      outcomes[record_handshake($sformatf("core reset %0.3f ns after the tap reset", offset), first,
                                since)]++;
      wait_core(200);
    end
    $display("handshake sweep: %0d resets with the FIFOs cleared, %0d kept and %0d either way",
             outcomes[OUTCOME_CLEAR], outcomes[OUTCOME_KEEP], outcomes[OUTCOME_EITHER]);
  endtask

  // RECORD CLEAR BOUNDARY
  // A core reset of minimum length, then a tap reset that falls from 117.5 to 140 clk_core
  // cycles after core_rst_n rises, across the end of the record clear and both limits of the
  // specification. Each gap is an even number of picoseconds, so no reset edge meets a clock edge.
  localparam int RECORD_CLEAR_POINTS = 15;
  localparam real RECORD_CLEAR_GAPS [RECORD_CLEAR_POINTS] = '{
      117.5, 119.6, 121.0, 122.4, 123.8, 125.2, 126.6, 128.0, 129.4, 130.8, 132.2, 133.6, 135.2,
      136.8, 140.0};

  task automatic record_clear_sweep();
    real     gap;
    int      first [2];
    realtime since;
    int      outcomes [3];
    outcomes = '{0, 0, 0};
    wait_core(100);
    for (int k = 0; k < RECORD_CLEAR_POINTS; k++) begin
      gap = 0.002 * $floor(RECORD_CLEAR_GAPS[k] * core_period * 500.0);
      @(beat_accepted);
      #(0.013);
      for (int t = 0; t < 2; t++) begin
        first[t] = last_id[t] + 1;
      end
      since = $realtime;
      pulse_port(0, 0.0, reset_length(0));
      pulse_port(1, gap, reset_length(1));
      check_tap_ready($sformatf("tap reset %0.1f cycles after a core reset", RECORD_CLEAR_GAPS[k]));
      wait_core(KEEP_AFTER_TAP);
      outcomes[record_handshake($sformatf("tap reset %0.1f cycles after a core reset", RECORD_CLEAR_GAPS[k]),
                                first, since)]++;
      wait_core(200);
    end
    $display("record clear sweep: %0d resets with the FIFOs cleared, %0d kept and %0d either way",
             outcomes[OUTCOME_CLEAR], outcomes[OUTCOME_KEEP], outcomes[OUTCOME_EITHER]);
  endtask

  // DIRECTED CASES
  task automatic run_directed();
    logic [47:0] ts;
    int          offset;
    int          count_before;
    check_mode = CHECK_MODEL;
    evt_ready_percent = 100;
    write_register(ADDR_WAIT_LIMIT, 32'd0);

    // RETRANSMIT THAT COMPLETES AN RTT SAMPLE
    stim.add(0, header_beat(stim.tick(), 8'h04, 32'd1000, 32'd0, 16'd0, FLAG_SYN, 1'b1));
    stim.add(1, header_beat(stim.tick(), 8'h84, 32'd5000, 32'd1001, 16'd0, FLAG_SYN | FLAG_ACK, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h04, 32'd1001, 32'd5001, 16'd100, FLAG_ACK, 1'b1));
    stim.add(1, header_beat(stim.tick(), 8'h84, 32'd5001, 32'd1001, 16'd50, FLAG_ACK, 1'b1));
    stim.add(1, header_beat(stim.tick(), 8'h84, 32'd5001, 32'd1101, 16'd50, FLAG_ACK, 1'b1));
    final_heartbeats();
    drain(3000, "two events from one header");

    // ONE TIMESTAMP ON BOTH TAPS
    stim.add(0, header_beat(stim.tick(), 8'h14, 32'd100, 32'd0, 16'd100, 4'd0, 1'b1));
    stim.add(1, header_beat(stim.tick(), 8'h95, 32'd100, 32'd0, 16'd100, 4'd0, 1'b1));
    final_heartbeats();
    drain(3000, "tie setup");
    for (int s = 0; s < 14; s++) begin
      offset = s - 6;
      ts = stim.tick() + 48'd10;
      stim.add_after(0, heartbeat_beat(ts, 1'b0), (offset < 0) ? -offset : 0);
      stim.add_after(0, header_beat(ts, 8'h14, 32'd100, 32'd0, 16'd50, 4'd0, 1'b1), 0);
      stim.add_after(1, header_beat(ts, 8'h95, 32'd100, 32'd0, 16'd50, 4'd0, 1'b1),
                     (offset > 0) ? offset : 0);
      stim.add_after(0, heartbeat_beat(ts + 48'd5, 1'b0), 0);
      stim.add_after(1, heartbeat_beat(ts + 48'd6, 1'b0), 0);
      stim.now = ts + 48'd6;
      drain(3000, $sformatf("tie with offset %0d", offset));
    end

    // CORE RESET BETWEEN A HEADER AND ITS SACK BEATS
    stim.add(0, header_beat(stim.tick(), 8'h16, 32'd700, 32'd0, 16'd100, 4'd0, 1'b0));
    stim.heartbeat(1);
    drain(3000, "open packet before core reset");
    core_reset_model();
    core_reset_request = 8;
    wait_core(2);
    for (int n = 0; n < 3; n++) begin
      stim.add(0, sack_beat($urandom, $urandom, n == 2, 12'($urandom)));
    end
    for (int n = 0; n < 10; n++) begin
      stim.packet(24 + $urandom_range(3), $urandom_range(1));
    end
    count_before = events_from_tap[0];
    @(core_reset_released);
    wait_events_from(0, count_before, 180, "tap A after core reset");
    final_heartbeats();
    drain(5000, "orphan SACK beats after core reset");

    // SATURATING COUNTERS
    // Connection 40 retransmits, connection 41 opens more gaps than it has slots, and
    // connection 42 fills one long gap a byte at a time.
    stim.add(0, header_beat(stim.tick(), 8'h28, 32'd0, 32'd0, 16'd1000, 4'd0, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h29, 32'd0, 32'd0, 16'd10, 4'd0, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h2A, 32'd0, 32'd0, 16'd10, 4'd0, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h2A, 32'd1000, 32'd0, 16'd10, 4'd0, 1'b1));
    for (int n = 0; n < 260; n++) begin
      stim.add(0, header_beat(stim.tick(), 8'h28, 32'(n), 32'd0, 16'd1, 4'd0, 1'b1));
      stim.add(1, header_beat(stim.tick(), 8'h29, 32'(20 * n + 30), 32'd0, 16'd10, 4'd0, 1'b1));
      if (n < 140) begin
        stim.add(0, header_beat(stim.tick(), 8'h2A, 32'(10 + n), 32'd0, 16'd1, 4'd0, 1'b1));
      end
    end
    final_heartbeats();
    drain(8000, "saturating counters");
    for (int c = 40; c < 43; c++) begin
      check_flow(c, "saturating counters");
    end

    // FOUR-BEAT PACKETS ON BOTH TAPS
    stim.sack_weight = '{0, 0, 0, 1};
    for (int n = 0; n < 80; n++) begin
      stim.packet(30 + $urandom_range(7), $urandom_range(1));
    end
    final_heartbeats();
    drain(5000, "four-beat packets");
    check_counters("directed");

    retransmit_past_nxt();
    forwarding_cases();
    history_ack_case();
    core_reset_with_heads();
    formatter_full();
    scan_capture();
  endtask

  // A retransmit that runs past nxt moves nxt, so the next header in order reports nothing.
  task automatic retransmit_past_nxt();
    stim.add(0, header_beat(stim.tick(), 8'h3B, 32'd100, 32'd0, 16'd100, 4'd0, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h3B, 32'd150, 32'd0, 16'd100, 4'd0, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h3B, 32'd250, 32'd0, 16'd10, 4'd0, 1'b1));
    final_heartbeats();
    drain(3000, "retransmit past nxt");
  endtask

  // FORWARDING
  // Tap A's headers wait for tap B and then go one per cycle. On each connection the third
  // header opens a gap in hole slot 1, and after 0 to 3 heartbeats a header fills its middle,
  // so its entry comes from S3, a history register or the SRAM. The last header shows which
  // part of the gap is left.
  task automatic forwarding_cases();
    logic [7:0]  flow;
    logic [47:0] ts;
    for (int k = 0; k < 4; k++) begin
      flow = 8'(60 + k);
      stim.add(0, header_beat(stim.tick(), flow, 32'h0000_0FFF, 32'd0, 16'd0, FLAG_SYN, 1'b1));
      stim.add(0, header_beat(stim.tick(), flow, 32'h0000_1000, 32'd0, 16'h100, 4'd0, 1'b1));
      stim.add(0, header_beat(stim.tick(), flow, 32'h0000_1200, 32'd0, 16'h100, 4'd0, 1'b1));
      for (int n = 0; n < k; n++) begin
        stim.add(0, heartbeat_beat(stim.tick(), 1'b0));
      end
      stim.add(0, header_beat(stim.tick(), flow, 32'h0000_1104, 32'd0, 16'd4, 4'd0, 1'b1));
      stim.add(0, header_beat(stim.tick(), flow, 32'h0000_1100, 32'd0, 16'd1, 4'd0, 1'b1));
    end
    ts = stim.tick();
    stim.add_after(1, heartbeat_beat(ts, 1'b0), 60);
    drain(3000, "forwarding");
    final_heartbeats();
    drain(3000, "forwarding end");
  endtask

  // ACK FROM THE SECOND HISTORY ENTRY
  // All beats wait on tap A behind tap B's heartbeat and then issue one per cycle. The ACK
  // short of the RTT sample's end issues three cycles after the data segment, so its entry comes
  // from the second history register. It must leave the sample for the next ACK, which
  // completes it with an RTT event.
  task automatic history_ack_case();
    logic [47:0] ts;
    stim.add(0, header_beat(stim.tick(), 8'h27, 32'd1000, 32'd0, 16'd0, FLAG_SYN, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'hA7, 32'd5000, 32'd1001, 16'd0, FLAG_SYN | FLAG_ACK, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h27, 32'd1001, 32'd5001, 16'd100, FLAG_ACK, 1'b1));
    for (int n = 0; n < 2; n++) begin
      stim.add(0, heartbeat_beat(stim.tick(), 1'b0));
    end
    stim.add(0, header_beat(stim.tick(), 8'hA7, 32'd5001, 32'd1051, 16'd0, FLAG_ACK, 1'b1));
    for (int n = 0; n < 4; n++) begin
      stim.add(0, heartbeat_beat(stim.tick(), 1'b0));
    end
    stim.add(0, header_beat(stim.tick(), 8'hA7, 32'd5001, 32'd1101, 16'd0, FLAG_ACK, 1'b1));
    ts = stim.tick();
    stim.add_after(1, heartbeat_beat(ts, 1'b0), 60);
    drain(3000, "ACK from the second history entry");
    final_heartbeats();
    drain(3000, "ACK from the second history entry, end");
  endtask

  // CORE RESET WITH BEATS WAITING
  // Tap B is quiet, so tap A's headers fill its head buffer and wait in its FIFO with no
  // operation in flight. After the record clear every one of them is taken once, in order.
  task automatic core_reset_with_heads();
    stim.add(0, header_beat(stim.tick(), 8'h3A, 32'd100, 32'd0, 16'd0, FLAG_SYN, 1'b1));
    stim.add(0, header_beat(stim.tick(), 8'h3A, 32'd101, 32'd0, 16'd100, 4'd0, 1'b1));
    for (int n = 0; n < 8; n++) begin
      stim.add(0, header_beat(stim.tick(), 8'h3A, 32'(301 + 300 * n), 32'd0, 16'd100, 4'd0, 1'b1));
    end
    while (!taps_idle()) begin
      @(posedge clk_core);
    end
    wait_core(60);
    if (model.pending(0) != 10) begin
      fail($sformatf("bench: %0d beats waiting on tap A before the core reset, expected 10",
                     model.pending(0)));
    end
    core_reset_model(1'b1);
    pulse_core_reset();
    wait_core(150);
    final_heartbeats();
    drain(3000, "core reset with beats waiting");
    check_counters("core reset with beats waiting");
  endtask

  // FORMATTER FULL
  // Every header of the burst gives a retransmit and an RTT sample. With evt_ready low the
  // merge must stop after eight operations, and no event may be lost or reordered.
  task automatic formatter_full();
    logic [31:0] operations [2];
    logic [31:0] sent [2];
    for (int c = 64; c < 74; c++) begin
      stim.add(0, header_beat(stim.tick(), 8'(c), 32'd1000, 32'd0, 16'd100, 4'd0, 1'b1));
      stim.add(1, header_beat(stim.tick(), 8'(128 + c), 32'd5000, 32'd0, 16'd0, 4'd0, 1'b1));
      stim.add(1, header_beat(stim.tick(), 8'(128 + c), 32'd5000, 32'd0, 16'd100, 4'd0, 1'b1));
    end
    final_heartbeats();
    drain(3000, "formatter full setup");
    snapshot(1'b0);
    read_register(ADDR_COUNT + 12'(4 * COUNT_OPERATIONS), operations[0]);
    read_register(ADDR_COUNT + 12'(4 * COUNT_EVENTS), sent[0]);

    evt_ready_percent = 0;
    wait_core(4);
    for (int c = 64; c < 74; c++) begin
      stim.add(0, header_beat(stim.tick(), 8'(c), 32'd1000, 32'd5100, 16'd50, FLAG_ACK, 1'b1));
    end
    stim.add_after(1, heartbeat_beat(stim.tick(), 1'b0), 40);
    while (!taps_idle()) begin
      @(posedge clk_core);
    end
    wait_core(60);
    snapshot(1'b0);
    read_register(ADDR_COUNT + 12'(4 * COUNT_OPERATIONS), operations[1]);
    read_register(ADDR_COUNT + 12'(4 * COUNT_EVENTS), sent[1]);
    if (operations[1] - operations[0] != 32'd8 || sent[1] != sent[0]) begin
      fail($sformatf("formatter full: %0d operations issued and %0d events sent with evt_ready low, expected 8 and 0",
                     operations[1] - operations[0], sent[1] - sent[0]));
    end
    evt_ready_percent = 100;
    final_heartbeats();
    drain(3000, "formatter full");
    check_counters("formatter full");
  endtask

  // TEST MODE
  // An orphan SACK beat on tap A whose event carries the tag as its timestamp.
  function automatic beat_t tagged_beat(logic [47:0] tag);
    return sack_beat(tag[31:0], {16'd0, tag[47:32]}, 1'b1, 12'h0A5);
  endfunction

  function automatic logic [127:0] tagged_event(logic [47:0] tag);
    beat_t beat;
    beat = tagged_beat(tag);
    return event_word(EV_DESCRIPTOR, 1'b0, beat_flow(beat), beat_ts(beat), REASON_ORPHAN_SACK,
                      32'd0);
  endfunction

  task automatic drive_tagged(input logic [47:0] tag);
    beat_t beat;
    beat = tagged_beat(tag);
    tap_data[0] = beat.data;
    tap_type[0] = beat.beat_type;
  endtask

  // test_mode changes only while every functional clock is low, so that the clock muxes
  // pass no partial pulse.
  task automatic set_test_mode(input logic value);
    do begin
      @(negedge clk_core);
      #(SETTLE_NS);
    end while (clk_tap !== 1'b0 || clk_cfg !== 1'b0);
    test_mode = value;
  endtask

  // Capture alone is tested, with scan_clk held low. Shifting would move the scan chains of
  // a netlist, so the state is set up and read out in the functional mode.
  task automatic scan_capture();
    logic [127:0] seen [$];
    logic [127:0] events [$];
    logic         ready;
    logic         valid;
    logic [127:0] word;
    int           taken;

    // SETUP
    // Six events wait at the port. The clocked drivers and checks are off until the end.
    wait_core(2);
    #(SETTLE_NS);
    judge = 1'b0;
    manual = 1'b1;
    tap_valid = '0;
    evt_ready = 1'b0;
    @(posedge clk_tap);
    #(SETTLE_NS);
    taken = 0;
    tap_valid[0] = 1'b1;
    drive_tagged({8'hC0, 40'd0});
    while (taken < 6) begin
      ready = tap_ready[0];
      @(posedge clk_tap);
      #(SETTLE_NS);
      if (ready === 1'b1) begin
        taken++;
        drive_tagged({8'hC0, 40'(taken)});
      end
    end
    tap_valid[0] = 1'b0;
    wait_core(60);
    if (evt_valid !== 1'b1 || evt_data !== tagged_event({8'hC0, 40'd0})) begin
      fail($sformatf("before capture: first event not at the port: valid=%b %s", evt_valid,
                     describe_event(evt_data)));
    end

    // CAPTURE
    // Tap A's data changes after every clk_tap edge, and the value set after a falling edge
    // (tag D0) is the one that a rising edge takes. Two core pulses must send exactly two
    // events, and two tap pulses must take exactly two beats.
    set_test_mode(1'b1);
    scan_en = 1'b1;
    wait_core(8);
    evt_ready = 1'b1;
    tap_valid[0] = 1'b1;
    drive_tagged({(clk_tap === 1'b1) ? 8'hE0 : 8'hD0, 40'd0});
    seen.push_back(evt_data);
    scan_en = 1'b0;
    fork
      for (int e = 1; e < 40; e++) begin
        @(clk_tap);
        #(SETTLE_NS);
        drive_tagged({(clk_tap === 1'b1) ? 8'hE0 : 8'hD0, 40'(e)});
      end
      repeat (40) begin
        @(posedge clk_core);
        #(SETTLE_NS);
        if (evt_data !== seen[$]) begin
          seen.push_back(evt_data);
        end
      end
    join
    tap_valid[0] = 1'b0;
    evt_ready = 1'b0;
    if (seen.size() != 3 || evt_valid !== 1'b1) begin
      fail($sformatf("capture: the port showed %0d events and ends with valid=%b, expected 3 and 1",
                     seen.size(), evt_valid));
    end else begin
      for (int n = 0; n < 3; n++) begin
        if (seen[n] !== tagged_event({8'hC0, 40'(n)})) begin
          fail($sformatf("capture: event %0d at the port observed %s", n, describe_event(seen[n])));
        end
      end
    end
    set_test_mode(1'b0);

    // READ OUT
    evt_ready = 1'b1;
    repeat (100) begin
      valid = evt_valid;
      word = evt_data;
      @(posedge clk_core);
      #(SETTLE_NS);
      if (valid === 1'b1) begin
        events.push_back(word);
      end
    end
    if (events.size() != 6) begin
      fail($sformatf("capture: %0d events after the capture, expected 4 held and 2 captured",
                     events.size()));
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (events[n] !== tagged_event({8'hC0, 40'(n + 2)})) begin
          fail($sformatf("capture: held event %0d observed %s", n + 2, describe_event(events[n])));
        end
      end
      if (events[4][63:56] != 8'hD0 || events[5][63:56] != 8'hD0
          || events[5][55:16] != events[4][55:16] + 40'd2
          || events[4] !== tagged_event(events[4][63:16])
          || events[5] !== tagged_event(events[5][63:16])) begin
        fail($sformatf("capture: tap A did not take two beats on consecutive rising clk_tap edges: %s, %s",
                       describe_event(events[4]), describe_event(events[5])));
      end
    end

    // FUNCTIONAL MODE AGAIN
    manual = 1'b0;
    judge = 1'b1;
    evt_ready_percent = 100;
    stim.add(0, tagged_beat({8'hC0, 40'd6}));
    stim.add(1, sack_beat(32'd1, 32'd2, 1'b1, 12'h05A));
    drain(1000, "functional mode after capture");
  endtask

  // SILENT TAP
  // The quiet tap sends nothing while the live tap streams headers, so the first of them waits
  // for the wait limit. The quiet tap then sends one heartbeat just behind the live tap's
  // last heartbeat, which closes the episode without a second ordering error.
  task automatic silent_episode(input int live, input int connection, input int limit);
    int          quiet;
    int          bound;
    logic [31:0] seq;
    logic [47:0] ts;
    quiet = 1 - live;
    bound = int'((limit + 40) * core_period / tap_period);
    model.set_silent(quiet, 1'b1);
    ready_low_max[live] = 0;
    seq = $urandom;
    for (int n = 0; n < 150; n++) begin
      stim.add(live, header_beat(stim.tick(), 8'({live[0], 7'(connection)}), seq, 32'd0,
                                 16'd100, 4'd0, 1'b1));
      seq += 32'd100;
    end
    ts = stim.tick();
    stim.add(live, heartbeat_beat(ts + 48'd1, 1'b0));
    drain(5000, $sformatf("silent tap with connection %0d", connection));
    check_counters($sformatf("silent tap with connection %0d", connection));
    stim.add(quiet, heartbeat_beat(ts, 1'b0));
    stim.now = ts + 48'd1;
    drain(3000, $sformatf("silent tap with connection %0d at its end", connection));
    model.set_silent(quiet, 1'b0);
    $display("silent tap: tap %0d ready low for at most %0d cycles", live, ready_low_max[live]);
    if (ready_low_max[live] > bound) begin
      fail($sformatf("tap %0d ready low for %0d cycles with WAIT_LIMIT %0d, at most %0d allowed",
                     live, ready_low_max[live], limit, bound));
    end
  endtask

  task automatic run_silent();
    check_mode = CHECK_MODEL;
    evt_ready_percent = 100;
    write_register(ADDR_WAIT_LIMIT, 32'd64);
    silent_episode(0, 50, 64);
    silent_episode(0, 51, 64);
    silent_episode(1, 52, 64);

    // A core reset clears the time marks, so tap B must wait again although its timestamps
    // are now earlier than tap A's last mark.
    core_reset_model();
    pulse_core_reset();
    wait_core(150);
    stim.now = 48'd100;
    silent_episode(1, 53, 64);

    // The same with tap A live. Tap B's last mark, far later than tap A's new headers, is
    // still in its register, and only the cleared valid flag keeps tap A waiting.
    core_reset_model();
    pulse_core_reset();
    wait_core(150);
    stim.now = 48'd100;
    silent_episode(0, 54, 64);
    check_counters("silent");
    open_packet_timeout();
    heartbeat_interval(48, 3000);
  endtask

  // WAIT LIMIT WITH A PACKET OPEN
  // Tap B opens a packet and goes quiet. The wait limit closes that packet with one ordering
  // error for tap A's head, which goes next, and B's late SACK beat is then an orphan. Tap A's
  // timestamps wrap between its two beats.
  task automatic open_packet_timeout();
    logic [47:0] ts;
    int          taken [2];
    core_reset_model();
    pulse_core_reset();
    wait_core(150);
    write_register(ADDR_WAIT_LIMIT, 32'd4);
    ts = 48'hFFFF_FFFF_FFFF;
    taken = accepted;
    stim.add_after(0, heartbeat_beat(ts, 1'b0), 0);
    stim.add_after(0, header_beat(ts + 48'd1, 8'h37, 32'd100, 32'd0, 16'd10, 4'd0, 1'b1), 0);
    stim.add_after(1, header_beat(ts, 8'hB7, 32'd500, 32'd0, 16'd10, 4'd0, 1'b0), 0);
    stim.add_after(1, sack_beat(32'd100, 32'd110, 1'b1, 12'h000), 40);
    while (accepted[0] < taken[0] + 2 || accepted[1] < taken[1] + 1) begin
      @(posedge clk_core);
    end
    model.set_silent(1, 1'b1);
    drain(3000, "wait limit with a packet open");
    model.set_silent(1, 1'b0);
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    stim.now = ts + 48'd1;
    final_heartbeats();
    drain(3000, "wait limit with a packet open, end");
    check_counters("wait limit with a packet open");
  endtask

  // HEARTBEAT INTERVAL
  // Tap A streams at line rate with timestamps that follow the time at one count per ns, and
  // tap B sends only heartbeats stamped with the time they are sent. A beat of tap A then waits
  // for at most one interval and the crossing, which its FIFO must hold without dropping ready.
  task automatic heartbeat_interval(input int interval, input int beats);
    realtime     start;
    logic [47:0] base;
    logic [47:0] ts;
    int          taken;
    int          events_before;
    int          heartbeats;
    int          cycles;

    write_register(ADDR_WAIT_LIMIT, 32'd1024);
    @(posedge clk_tap);
    #(SETTLE_NS);
    start = $realtime;
    base = stim.now + 48'd100;
    taken = accepted[0];
    events_before = events_seen;
    while (stim.items[0].size() < beats) begin
      stim.packet(60 + $urandom_range(7), 0);
    end
    for (int i = 0; i < stim.items[0].size(); i++) begin
      if (beat_kind(stim.items[0][i].beat) == KIND_HEADER) begin
        stim.items[0][i].beat.data[47:0] = base + 48'(longint'($floor(i * tap_period)));
      end
    end

    // STREAM
    ready_low_max[0] = 0;
    heartbeats = 0;
    cycles = 0;
    while (!taps_idle()) begin
      ts = base + 48'(longint'($floor($realtime - start)));
      stim.add_after(1, heartbeat_beat(ts, 1'b0), 0);
      heartbeats++;
      wait_core(interval);
      #(SETTLE_NS);
      cycles += interval;
    end

    // The heartbeat left at tap B's head must not reach the wait limit before the run ends.
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    ts = base + 48'(longint'($floor($realtime - start)));
    stim.add_after(1, heartbeat_beat(ts, 1'b0), 0);
    stim.now = ts;
    drain(3000, "heartbeat interval");
    check_counters("heartbeat interval");
    $display("heartbeat interval %0d: %0d beats and %0d heartbeats in %0d cycles, %0d events",
             interval, accepted[0] - taken, heartbeats, cycles, events_seen - events_before);
    $display("heartbeat interval %0d: tap 0 ready low for at most %0d cycles", interval,
             ready_low_max[0]);
    if (ready_low_max[0] != 0) begin
      fail($sformatf("tap 0 ready low for %0d cycles with a heartbeat every %0d cycles on tap 1",
                     ready_low_max[0], interval));
    end
  endtask

  // MAIN
  initial begin
    clocks_on = 1'b0;
    core_period = 1.176;
    tap_period = 1.280;
    test_name = "workload";
    seed = 1;
    failures = 0;
    judge = 1'b0;
    core_acted = 1'b0;
    tap_acted = 1'b0;
    cfg_acted = 1'b0;
    stale_before = '{0, 0};
    stale_from = 0.0;
    reset_cycles = 8;
    manual = 1'b0;
    check_mode = CHECK_NONE;
    core_cycles = 0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int t = 0; t < 2; t++) begin
      tap_data[t] = '0;
      tap_type[t] = '0;
      current[t] = '0;
      loaded[t] = 1'b0;
      presenting[t] = 1'b0;
      idle_left[t] = 0;
      id_source[t] = 1'b0;
      accepted[t] = 0;
      ready_low_run[t] = 0;
      ready_low_max[t] = 0;
      ready_seen_low[t] = 1'b0;
      events_from_tap[t] = 0;
      last_id[t] = -1;
    end
    tap_valid = '0;
    tap_low_edges = 0;
    tap_high_edges = 0;
    tap_reset_request = 0;
    tap_reset_left = 0;
    evt_ready = 1'b0;
    evt_ready_percent = 100;
    events_seen = 0;
    held_valid = 1'b0;
    held_data = '0;
    core_low_edges = 0;
    core_reset_request = 0;
    core_reset_left = 0;
    release_age = 0;
    first_event_age = -1;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    last_write_time = 0.0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    for (int n = 0; n < 16; n++) begin
      counter_base[n] = '0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    model = new(HOLES);
    stim = new();
    if (test_name == "reset_start") begin
      core_rst_n = 1'b1;
      tap_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      clocks_on = 1'b1;
      run_reset_start();
      finish_run();
    end
    clocks_on = 1'b1;

    reset_all();
    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "errors":     run_errors();
      "wrap":       run_wrap();
      "learned":    run_learned();
      "axi":        run_axi();
      "reset_core": run_reset_core();
      "reset_tap":  run_reset_tap();
      "reset_both": run_reset_both();
      "directed":   run_directed();
      "silent":     run_silent();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #100us;
    fail("watchdog: run did not finish in 100 us");
    finish_run();
  end

endmodule
