`timescale 1ns/1ps

module activity_tb;
  import ftc_ref_pkg::*;
  import ftc_stim_pkg::*;

  localparam int HOLES = 2;

  // REGISTER MAP
  localparam logic [11:0] ADDR_WAIT_LIMIT  = 12'h008;
  localparam logic [11:0] ADDR_FLOW_CMD    = 12'h020;
  localparam logic [11:0] ADDR_FLOW_STATUS = 12'h024;
  localparam logic [11:0] ADDR_FLOW_DATA   = 12'h040;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h080;
  localparam logic [11:0] ADDR_COUNT       = 12'h100;

  localparam real SETTLE_NS = 0.05;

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

  // PORTS
  logic [127:0] tap_data [2];
  logic [14:0]  tap_type [2];
  logic [1:0]   tap_valid;
  logic [1:0]   tap_ready;
  logic [127:0] evt_data;
  logic         evt_valid;
  logic         evt_ready;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
  int           seed;
  logic         trace;
  int           failures;
  ftc_ref_model model;
  ftc_stim      stim;
  tap_item_t    current [2];
  logic         presenting [2];
  logic         loaded [2];
  int           idle_left [2];
  int           accepted [2];
  int           events_seen;
  int           evt_ready_percent;
  logic         taps_on;

  function automatic void fail(string message);
    failures++;
    activity_pkg::bench_failures++;
    if (failures <= 20) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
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
    end
  end

  // TAP DRIVERS
  always @(posedge clk_tap) begin
    for (int t = 0; t < 2; t++) begin
      if (tap_valid[t] && tap_ready[t] === 1'b1) begin
        if (trace) begin
          $display("%0.3f ns: tap %0d beat %s", $realtime, t, describe_beat(current[t].beat));
        end
        accepted[t]++;
        model.push(t, current[t].beat);
        presenting[t] = 1'b0;
      end
      if (!presenting[t] && !loaded[t] && taps_on && stim.items[t].size() != 0) begin
        current[t] = stim.items[t].pop_front();
        idle_left[t] = int'(current[t].gap);
        loaded[t] = 1'b1;
      end
      if (loaded[t] && !presenting[t]) begin
        if (idle_left[t] == 0) begin
          presenting[t] = 1'b1;
          loaded[t] = 1'b0;
        end else begin
          idle_left[t]--;
        end
      end
      tap_valid[t] <= presenting[t];
      tap_data[t] <= current[t].beat.data;
      tap_type[t] <= current[t].beat.beat_type;
    end
  end

  // EVENT PORT
  always @(posedge clk_core) begin
    string message;
    if (evt_valid === 1'b1 && evt_ready && core_rst_n === 1'b1 && test_mode === 1'b0) begin
      events_seen++;
      if (trace) begin
        $display("%0.3f ns: event %s", $realtime, describe_event(evt_data));
      end
      if (!model.check_event(evt_data, message)) begin
        fail(message);
      end
    end
    evt_ready <= evt_ready_percent >= 100 || $urandom_range(99) < evt_ready_percent;
  end

  // AXI ACCESSES
  task automatic cfg_step();
    @(posedge clk_cfg);
    #(SETTLE_NS);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited;
    cfg_step();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 100) begin
      cfg_step();
      waited++;
    end
    cfg_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < 100) begin
      cfg_step();
      waited++;
    end
    if (waited >= 100 || axi_bresp !== 2'd0) begin
      fail($sformatf("write to 0x%03h: no OKAY response", address));
    end
    cfg_step();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    cfg_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1 && waited < 100) begin
      cfg_step();
      waited++;
    end
    cfg_step();
    axi_arvalid = 1'b0;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 100) begin
      cfg_step();
      waited++;
    end
    data = axi_rdata;
    if (waited >= 100 || axi_rresp !== 2'd0) begin
      fail($sformatf("read of 0x%03h: no OKAY response", address));
    end
    cfg_step();
  endtask

  // WAITS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Every beat sent, every event out, and the pipeline empty behind the last operation
  task automatic drain(input string when);
    int cycles;
    cycles = 0;
    while (!(stim.pending() == 0 && !presenting[0] && !presenting[1] && !loaded[0] && !loaded[1] && model.expected_left() == 0)
           && cycles < 40000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= 40000) begin
      fail($sformatf("%s: not drained, %0d beats to send, %0d events expected", when, stim.pending(),
                     model.expected_left()));
    end
    wait_core(40);
  endtask

  // STORED ENTRY
  // A record is written on every header and SACK block and must equal the model's. A hole slot
  // has content only while its state is not free, and that content must be the model's,
  // whether it was written by this operation or kept from an earlier one.
  function automatic logic [63:0] stored(int ram, int connection);
    case (ram)
      0: return dut.u_scoreboard.g_ram[0].u_ram.u_macro.mem[connection];
      1: return dut.u_scoreboard.g_ram[1].u_ram.u_macro.mem[connection];
      2: return dut.u_scoreboard.g_ram[2].u_ram.u_macro.mem[connection];
      3: return dut.u_scoreboard.g_ram[3].u_ram.u_macro.mem[connection];
      4: return dut.u_scoreboard.g_ram[4].u_ram.u_macro.mem[connection];
      5: return dut.u_scoreboard.g_ram[5].u_ram.u_macro.mem[connection];
      6: return dut.u_scoreboard.g_ram[6].u_ram.u_macro.mem[connection];
      default: return dut.u_scoreboard.g_ram[7].u_ram.u_macro.mem[connection];
    endcase
  endfunction

  function automatic int check_entry(int connection, string when);
    record_t     expected;
    logic [63:0] slot;
    int          bad;
    bad = 0;
    for (int d = 0; d < 2; d++) begin
      expected = model.scoreboard.record[d][connection];
      if ({stored(2 * d + 1, connection), stored(2 * d, connection)} !== expected) begin
        fail($sformatf("%s: record SRAMs of connection %0d direction %0d hold 0x%016h%016h, expected 0x%032h",
                       when, connection, d, stored(2 * d + 1, connection), stored(2 * d, connection), expected));
        bad++;
      end
      for (int k = 0; k < HOLES; k++) begin
        if (model.scoreboard.state_of(expected, k) == SLOT_FREE) begin
          continue;
        end
        slot = model.scoreboard.slot[d][connection][k];
        if (stored(4 + HOLES * d + k, connection) !== slot) begin
          fail($sformatf("%s: hole SRAM %0d (direction %0d slot %0d, state %0d) of connection %0d holds 0x%016h, expected 0x%016h",
                         when, 4 + HOLES * d + k, d, k, model.scoreboard.state_of(expected, k), connection,
                         stored(4 + HOLES * d + k, connection), slot));
          bad++;
        end
      end
    end
    return bad;
  endfunction

  task automatic check_table(input string when);
    int slots;
    int bad;
    slots = 0;
    bad = 0;
    for (int c = 0; c < 128; c++) begin
      bad += check_entry(c, when);
      for (int d = 0; d < 2; d++) begin
        for (int k = 0; k < HOLES; k++) begin
          slots += (model.scoreboard.state_of(model.scoreboard.record[d][c], k) != SLOT_FREE) ? 1 : 0;
        end
      end
    end
    $display("%s: 128 entries compared, %0d hole slots in use, %0d differ", when, slots, bad);
  endtask

  // FLOW READ
  task automatic flow_read_check(input int connection, input string when);
    logic [31:0]  status;
    logic [255:0] result;
    int           polls;
    write_register(ADDR_FLOW_CMD, 32'(connection));
    polls = 0;
    do begin
      read_register(ADDR_FLOW_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 60);
    if (polls >= 60) begin
      fail($sformatf("%s: flow read of %0d never done", when, connection));
      return;
    end
    for (int n = 0; n < 8; n++) begin
      read_register(ADDR_FLOW_DATA + 12'(4 * n), result[32*n +: 32]);
    end
    if (result !== model.scoreboard.flow_read(connection)) begin
      fail($sformatf("%s: flow read of %0d returned 0x%064h, expected 0x%064h", when, connection, result,
                     model.scoreboard.flow_read(connection)));
    end
  endtask

  // DIRECTED STEPS
  // One header of connection c, direction d, followed by a heartbeat on the other tap so that
  // the merge can take it, then the pipeline drains and the entry is compared.
  task automatic step(input int c, input int d, input logic [31:0] seq, input int length,
                      input logic [3:0] flags, input logic [31:0] ack, input string what);
    stim.header(c, d, seq, ack, 16'(length), flags, 0);
    stim.heartbeat(1 - stim.tap_of(c, d));
    drain(what);
    void'(check_entry(c, what));
  endtask

  // LP-02: an RTT sample start, a loss, a trim of the gap at its start by a partial fill, an
  // old copy of the trimmed data (a retransmit, where a stale start would give a reorder), a
  // trim at its end and its old copy, and the ACK that closes the RTT sample and the gap.
  task automatic trim_case(input int c, input logic spaced);
    logic [31:0] isn;
    logic [31:0] next;
    logic [31:0] start;
    logic [31:0] hole_end;
    string       name;
    name = spaced ? "trim, each step drained" : "trim, back to back";
    isn = $urandom;
    stim.open_flow(c, 1, $urandom, 1'b0);
    step(c, 0, isn, 0, FLAG_SYN, 32'd0, {name, ": SYN"});
    next = isn + 1;
    step(c, 0, next, 100, 4'd0, 32'd0, {name, ": RTT sample start"});
    next += 100;
    start = next;
    hole_end = next + 900;
    step(c, 0, hole_end, 200, 4'd0, 32'd0, {name, ": gap opened by a loss"});
    if (spaced) begin
      step(c, 0, start, 300, 4'd0, 32'd0, {name, ": gap trimmed at its start"});
      step(c, 0, start, 300, 4'd0, 32'd0, {name, ": old copy of the trimmed data"});
      step(c, 0, hole_end - 200, 200, 4'd0, 32'd0, {name, ": gap trimmed at its end"});
      step(c, 0, hole_end - 200, 200, 4'd0, 32'd0, {name, ": old copy of the data trimmed at the end"});
    end else begin
      stim.header(c, 0, start, 32'd0, 16'd300, 4'd0, 0);
      stim.header(c, 0, start, 32'd0, 16'd300, 4'd0, 0);
      stim.header(c, 0, hole_end - 200, 32'd0, 16'd200, 4'd0, 0);
      stim.header(c, 0, hole_end - 200, 32'd0, 16'd200, 4'd0, 0);
      stim.heartbeat(1 - stim.tap_of(c, 0));
      drain({name, ": trims and old copies"});
      void'(check_entry(c, {name, ": trims and old copies"}));
    end
    step(c, 1, stim.snd_nxt[c][1], 0, FLAG_ACK, start + 300, {name, ": ACK of the RTT sample"});
    step(c, 1, stim.snd_nxt[c][1], 0, FLAG_ACK, hole_end + 200, {name, ": ACK over the gap"});
  endtask

  // LP-01: a flow read issues with both taps idle, so the scoreboard SRAMs must be read
  // although no head waits at the merge. Tap B's last heartbeat lies far ahead and would wait
  // for tap A for good, so the wait limit sends it on with an ordering error and leaves both
  // heads empty and B's time mark ahead of tap A.
  task automatic idle_case();
    logic [47:0] ahead;
    write_register(ADDR_WAIT_LIMIT, 32'd200);
    for (int c = 40; c < 44; c++) begin
      stim.syn(c, 0, $urandom);
      stim.packet(c, 0);
    end
    stim.heartbeat(0);
    ahead = stim.now + 48'd50000;
    stim.add(1, heartbeat_beat(ahead, 1'b1));
    while (stim.pending() != 0 || presenting[0] || presenting[1] || loaded[0] || loaded[1]) begin
      @(posedge clk_core);
    end
    model.set_silent(0, 1'b1);
    drain("idle setup");
    wait_core(200);
    for (int c = 43; c >= 40; c--) begin
      flow_read_check(c, "flow read with both taps idle");
    end

    // A lone header after an idle gap goes in the cycle after it reaches the head.
    model.set_silent(0, 1'b0);
    stim.open_flow(50, 0, 32'h1000, 1'b0);
    stim.header(50, 0, 32'h1000, 32'd0, 16'd64, 4'd0, 0);
    drain("lone header");
    void'(check_entry(50, "lone header"));
    wait_core(300);
    stim.header(50, 0, 32'h1040, 32'd0, 16'd64, 4'd0, 0);
    drain("second lone header");
    void'(check_entry(50, "second lone header"));
    flow_read_check(50, "after the lone headers");
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    stim.now = ahead + 48'd1;
  endtask

  // Traffic with losses, fills, old copies and SACK blocks, with back-pressure on the event
  // port and gaps on the taps, then the whole table against the model.
  task automatic random_case(input int round);
    evt_ready_percent = 60;
    stim.gap_percent = 30;
    stim.gap_max = 8;
    stim.loss_percent = 8;
    stim.retx_percent = 5;
    stim.fill_percent = 30;
    stim.ack_percent = 40;
    for (int n = 0; n < 700; n++) begin
      if ($urandom_range(99) < 4) begin
        stim.heartbeat($urandom_range(1));
      end else if ($urandom_range(99) < 3) begin
        stim.syn(60 + $urandom_range(15), $urandom_range(1), $urandom);
      end else if ($urandom_range(99) < 3) begin
        stim.dup_acks(60 + $urandom_range(15), $urandom_range(1), 3);
      end else begin
        stim.packet(60 + $urandom_range(15), $urandom_range(1));
      end
    end
    stim.heartbeat(0);
    stim.heartbeat(1);
    drain($sformatf("random traffic %0d", round));
    check_table($sformatf("random traffic %0d", round));
    evt_ready_percent = 100;
    stim.gap_percent = 0;
  endtask

  // Every functional gate must pass every scan_clk pulse while scan_en is high, whatever its
  // enable. test_mode changes only while every functional clock is low.
  task automatic scan_case();
    do begin
      @(negedge clk_core);
      #(SETTLE_NS);
    end while (clk_tap !== 1'b0 || clk_cfg !== 1'b0);
    taps_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20;
    repeat (40) begin
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #5;
    end
    scan_en = 1'b0;
    #20;
    test_mode = 1'b0;
  endtask

  // MAIN
  initial begin
    logic [31:0] count;
    clocks_on = 1'b0;
    core_period = 1.176;
    tap_period = 1.280;
    seed = 1;
    failures = 0;
    activity_pkg::bench_failures = 0;
    activity_pkg::require_all = 1'b1;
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
      presenting[t] = 1'b0;
      loaded[t] = 1'b0;
      idle_left[t] = 0;
      accepted[t] = 0;
    end
    tap_valid = '0;
    taps_on = 1'b1;
    evt_ready = 1'b0;
    evt_ready_percent = 100;
    events_seen = 0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new(HOLES);
    stim = new();
    clocks_on = 1'b1;

    // RESET
    repeat (12) @(posedge clk_cfg);
    @(posedge clk_tap);
    #(SETTLE_NS);
    tap_rst_n = 1'b1;
    cfg_step();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(150);
    write_register(ADDR_WAIT_LIMIT, 32'd0);
    check_table("after reset");

    // CASES
    trim_case(9, 1'b1);
    trim_case(10, 1'b0);
    idle_case();
    random_case(1);
    flow_read_check(60, "after random traffic");
    random_case(2);
    write_register(ADDR_SNAPSHOT, 32'h3);
    wait_core(40);
    read_register(ADDR_COUNT, count);
    if (count != model.count[COUNT_OPERATIONS]) begin
      fail($sformatf("operation counter %0d, expected %0d", count, model.count[COUNT_OPERATIONS]));
    end
    check_table("end of traffic");
    scan_case();
    $display("%0d events checked, %0d and %0d beats accepted", events_seen, accepted[0], accepted[1]);
    $finish;
  end

  // WATCHDOG
  initial begin
    #300us;
    fail("watchdog: run did not finish in 300 us");
    $finish;
  end

endmodule
