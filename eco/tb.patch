--- a/tb/bream_ftc_tb.sv
+++ b/tb/bream_ftc_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [11:0] ADDR_CTRL        = 12'h004;
   localparam logic [11:0] ADDR_WAIT_LIMIT  = 12'h008;
   localparam logic [11:0] ADDR_STATUS      = 12'h00C;
+  localparam logic [11:0] ADDR_EVENT_MASK  = 12'h010;
   localparam logic [11:0] ADDR_FLOW_CMD    = 12'h020;
   localparam logic [11:0] ADDR_FLOW_STATUS = 12'h024;
   localparam logic [11:0] ADDR_FLOW_DATA   = 12'h040;
@@ -19,6 +20,8 @@
   localparam logic [31:0] ID_VALUE         = 32'h4654_4301;
   localparam logic [1:0]  RESP_OKAY        = 2'd0;
   localparam logic [1:0]  RESP_SLVERR      = 2'd2;
+  localparam logic [31:0] EVENTS_WAITING   = 32'h4;
+  localparam logic [9:1]  MASK_ALL         = 9'h1FF;
 
   // CHECK MODES
   localparam int CHECK_NONE  = 0;
@@ -195,8 +198,17 @@
   logic         write_open;         // a write was accepted and its response has not left
   logic         read_open;
   realtime      last_write_time;
+  longint       last_write_edge;    // core_cycles at the clk_core edge that took the last write
   logic [31:0]  counter_base [16];
 
+  // event mask
+  logic [9:1]   event_mask;         // EVENT_MASK as written
+  logic         mask_reset_open;    // cfg_rst_n is clearing a mask that the model still holds
+  int           code_seen [16];     // events taken, by code
+  logic [3:0]   watched_code;
+  longint       watched_edges [$];  // core_cycles at each event of watched_code taken
+  logic         port_quiet;         // evt_valid must stay low
+
   // id checks
   typedef struct {
     int tap;
@@ -431,6 +443,10 @@
     end
     events_seen++;
     events_from_tap[word[4]]++;
+    code_seen[word[3:0]]++;
+    if (word[3:0] == watched_code) begin
+      watched_edges.push_back(core_cycles);
+    end
     if (check_mode == CHECK_MODEL) begin
       if (!model.check_event(word, message)) begin
         fail(message);
@@ -474,6 +490,9 @@
         -> event_taken;
       end
     end
+    if (judge && core_acted && port_quiet && evt_valid !== 1'b0) begin
+      fail($sformatf("evt_valid is %b with every event code masked", evt_valid));
+    end
     held_valid = judge && core_acted && evt_valid === 1'b1 && !evt_ready && core_low_edges == 0;
     held_data = evt_data;
 
@@ -536,6 +555,23 @@
     at_tap_rise = accepted;
   end
 
+  // A register reset clears EVENT_MASK. The model holds the bits as changing from the fall of
+  // cfg_rst_n, before the domain enters reset, until its rise, long after the clear has applied.
+  always @(negedge cfg_rst_n) begin
+    if (model != null && event_mask != '0) begin
+      model.mask_changing(event_mask);
+      mask_reset_open = 1'b1;
+    end
+  end
+
+  always @(posedge cfg_rst_n) begin
+    if (mask_reset_open) begin
+      model.mask_settled('0);
+      mask_reset_open = 1'b0;
+    end
+    event_mask = '0;
+  end
+
   // REGISTER PORT CHECKS
   always @(posedge clk_cfg) begin
     if (cfg_rst_n !== 1'b1) begin
@@ -629,6 +665,7 @@
     end
     cfg_step();
     last_write_time = $realtime;
+    last_write_edge = core_cycles;
     axi_awvalid = 1'b0;
     axi_wvalid = 1'b0;
     if (waited >= 100) begin
@@ -721,6 +758,7 @@
     if (with_status) begin
       expect_register(ADDR_STATUS, 32'h3, 32'h0, when);
     end
+    expect_register(ADDR_EVENT_MASK, 32'hFFFF_FFFF, 32'h0, when);
     expect_register(ADDR_FLOW_CMD, 32'h7F, 32'h0, when);
     expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h0, when);
     for (int n = 0; n < 8; n++) begin
@@ -732,6 +770,40 @@
     end
   endtask
 
+  // EVENT MASK
+  // The model holds the bits that change as unknown from before the write until its response,
+  // by which time the formatter applies the new value.
+  task automatic write_mask(input logic [31:0] value, input logic [3:0] strobe);
+    logic [9:1] next;
+    logic [1:0] response;
+    next = event_mask;
+    if (strobe[0]) begin
+      next[7:1] = value[7:1];
+    end
+    if (strobe[1]) begin
+      next[9:8] = value[9:8];
+    end
+    if (next != event_mask) begin
+      model.mask_changing(next ^ event_mask);
+    end
+    axi_write(ADDR_EVENT_MASK, value, strobe, response);
+    if (response !== RESP_OKAY) begin
+      fail($sformatf("write to EVENT_MASK: response %0d, expected OKAY", response));
+    end
+    if (next != event_mask) begin
+      model.mask_settled(next);
+    end
+    event_mask = next;
+  endtask
+
+  function automatic logic [31:0] mask_word(logic [9:1] bits);
+    return {22'd0, bits, 1'b0};
+  endfunction
+
+  function automatic logic [9:1] code_bit(logic [3:0] code);
+    return 9'(1) << (code - 4'd1);
+  endfunction
+
   // COUNTERS
   task automatic snapshot(input logic clear);
     logic [31:0] status;
@@ -855,6 +927,29 @@
       finish_run();
     end
     wait_core(24);
+    drain_unsent();
+  endtask
+
+  // Masked and optional events still expected give nothing to wait for, so once no event has
+  // left for a while the design is taken to be idle and they count as dropped.
+  task automatic drain_unsent();
+    int quiet;
+    int seen;
+    if (model.unsent_left() == 0) begin
+      return;
+    end
+    quiet = 0;
+    seen = events_seen;
+    while (quiet < 300 && model.unsent_left() != 0) begin
+      @(posedge clk_core);
+      if (events_seen != seen) begin
+        quiet = 0;
+        seen = events_seen;
+      end else begin
+        quiet++;
+      end
+    end
+    model.retire_unsent();
   endtask
 
   // Waits until the taps have sent everything and no event has come for a while.
@@ -1207,10 +1302,10 @@
     end
   endtask
 
-  task automatic core_reset_model(input logic keep_heads = 1'b0);
+  task automatic core_reset_model(input logic keep_heads = 1'b0, input logic drop_waiting = 1'b0);
     int left;
     left = model.core_reset(keep_heads);
-    if (left != 0) begin
+    if (left != 0 && !drop_waiting) begin
       fail($sformatf("bench: core reset with %0d events still expected", left));
     end
     for (int n = 0; n < 16; n++) begin
@@ -1558,6 +1653,33 @@
     check_counters("workload");
   endtask
 
+  // MASKS CHANGED IN TRAFFIC
+  // Every bit may change at any point, some writes set or clear every code, and some enable
+  // only one byte.
+  int mask_writes;
+
+  function automatic logic [31:0] random_mask();
+    logic [9:1] bits;
+    case ($urandom_range(7))
+      0: bits = '0;
+      1: bits = MASK_ALL;
+      default: begin
+        for (int n = 1; n <= 9; n++) begin
+          bits[n] = $urandom_range(99) < 30;
+        end
+      end
+    endcase
+    return (32'($urandom) & 32'hFFFF_FC00) | mask_word(bits) | 32'($urandom_range(1));
+  endfunction
+
+  task automatic masks_in_traffic(input int writes);
+    for (int n = 0; n < writes && !taps_idle(); n++) begin
+      wait_core($urandom_range(400, 40));
+      write_mask(random_mask(), ($urandom_range(3) == 0) ? 4'($urandom) : 4'hF);
+      mask_writes++;
+    end
+  endtask
+
   // RANDOM TRAFFIC
   task automatic run_random();
     check_mode = CHECK_MODEL;
@@ -1580,9 +1702,13 @@
     watch_flow(0);
     random_traffic(0, 24, 2400);
     final_heartbeats();
+    masks_in_traffic(8);
     watched_flow_reads(0, 4, 400);
+    masks_in_traffic(1000);
     write_register(ADDR_WAIT_LIMIT, 32'd0);
     drain(40000, "random");
+    $display("random: %0d EVENT_MASK writes in traffic, %0d events dropped, %0d optional events sent",
+             mask_writes, model.dropped, model.optional_sent);
     check_counters("random");
     for (int c = 0; c < 4; c++) begin
       check_flow(c, "random");
@@ -1669,6 +1795,66 @@
     final_heartbeats();
     drain(20000, "errors");
     check_counters("errors");
+    mask_edge_sweep();
+  endtask
+
+  // MASK WRITE AGAINST AN EVENT STREAM
+  // CTRL.ENABLE holds tap A's orphan beats until its FIFO is full, so that the merge then takes
+  // one in every clk_core cycle for several hundred cycles. Tap B is left idle, because its
+  // last heartbeat waits at its head. A descriptor error enters the formatter FIFO on every
+  // edge and is taken two edges later, through the output register. A write taken on edge W
+  // applies from the event that enters on edge W + 2, so the last descriptor error before the
+  // mask is taken on edge W + 3, and the first after the mask is cleared on edge W + 4.
+  // Successive points wait one more clk_core cycle before the writes, so that they fall at
+  // both phases of clk_cfg against the stream.
+  localparam int MASK_SWEEP_POINTS = 12;
+
+  task automatic mask_edge_sweep();
+    longint written;
+    longint last;
+    longint first;
+    string  when;
+    stim.gap_percent = 0;
+    watched_code = EV_DESCRIPTOR;
+    for (int k = 0; k < MASK_SWEEP_POINTS; k++) begin
+      when = $sformatf("EVENT_MASK write against the event stream, point %0d", k);
+      write_register(ADDR_CTRL, 32'h0);
+      for (int n = 0; n < 200; n++) begin
+        stim.add_after(0, stim.id_beat(0), 0);
+      end
+      while (tap_ready[0] === 1'b1) begin
+        @(posedge clk_core);
+      end
+      write_register(ADDR_CTRL, 32'h1);
+      wait_core(40 + k);
+
+      // MASK SET
+      watched_edges.delete();
+      write_mask(mask_word(code_bit(EV_DESCRIPTOR)), 4'hF);
+      written = last_write_edge;
+      wait_core(20);
+      last = (watched_edges.size() == 0) ? -1 : watched_edges[$];
+      if (last != written + 3) begin
+        fail($sformatf("%s: last descriptor error taken on clk_core edge %0d after the write, expected edge 3",
+                       when, last - written));
+      end
+
+      // MASK CLEARED
+      watched_edges.delete();
+      write_mask(32'h0, 4'hF);
+      written = last_write_edge;
+      wait_core(20);
+      first = (watched_edges.size() == 0) ? -1 : watched_edges[0];
+      if (first != written + 4) begin
+        fail($sformatf("%s: first descriptor error after the clear taken on clk_core edge %0d after the write, expected edge 4",
+                       when, first - written));
+      end
+      drain(3000, when);
+    end
+    watched_code = 4'd0;
+    $display("EVENT_MASK write against the event stream: %0d points, %0d events dropped, %0d optional events sent",
+             MASK_SWEEP_POINTS, model.dropped, model.optional_sent);
+    check_counters("EVENT_MASK write against the event stream");
   endtask
 
   // TIMESTAMP AND SEQUENCE WRAP
@@ -1801,6 +1987,124 @@
     check_counters("learned");
     check_flow(20, "learned");
     check_flow(21, "learned");
+    core_reset_masked();
+    every_code_masked();
+  endtask
+
+  // CORE RESET WITH CODES MASKED
+  // RTT events are masked, and eight retransmits wait with evt_ready low when the core reset
+  // drops them. The mask is kept, so the same traffic after the reset again sends the
+  // retransmits alone.
+  task automatic core_reset_masked();
+    string       when;
+    int          retransmits;
+    logic [31:0] status;
+    when = "core reset with codes masked";
+    write_mask(mask_word(code_bit(EV_RTT)), 4'hF);
+    for (int pass = 0; pass < 2; pass++) begin
+      retransmits = code_seen[EV_RETRANSMIT];
+      formatter_setup(110, 8, {when, " setup"});
+      if (pass == 0) begin
+        formatter_burst(110, 8);
+        expect_register(ADDR_STATUS, EVENTS_WAITING, EVENTS_WAITING, when);
+        core_reset_model(1'b0, 1'b1);
+        core_reset_request = 8;
+        @(core_reset_released);
+        read_register(ADDR_STATUS, status);
+        if ((status & 32'h5) != 32'h1) begin
+          fail($sformatf("%s: STATUS 0x%08h in the record clear, expected bit 0 alone of bits 2 and 0",
+                         when, status));
+        end
+        evt_ready_percent = 100;
+        wait_core(150);
+        expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, when);
+        expect_register(ADDR_EVENT_MASK, 32'hFFFF_FFFF, mask_word(code_bit(EV_RTT)), when);
+        if (code_seen[EV_RETRANSMIT] != retransmits) begin
+          fail($sformatf("%s: %0d retransmit events left, which the reset should have dropped",
+                         when, code_seen[EV_RETRANSMIT] - retransmits));
+        end
+      end else begin
+        for (int c = 110; c < 118; c++) begin
+          stim.add(0, header_beat(stim.tick(), 8'(c), 32'd1000, 32'd5100, 16'd50, FLAG_ACK, 1'b1));
+        end
+        final_heartbeats();
+        drain(3000, when);
+        check_counters(when);
+        $display("%s: %0d retransmits sent after the reset, %0d events dropped", when,
+                 code_seen[EV_RETRANSMIT] - retransmits, model.dropped);
+        if (code_seen[EV_RETRANSMIT] - retransmits != 8) begin
+          fail($sformatf("%s: %0d retransmits sent after the reset, expected 8", when,
+                         code_seen[EV_RETRANSMIT] - retransmits));
+        end
+      end
+    end
+    write_mask(32'h0, 4'hF);
+  endtask
+
+  // EVERY CODE MASKED
+  // With every code masked from the core reset on and evt_ready held low, the FIFO stays empty
+  // and the merge must still issue one operation per cycle. The window is measured as the
+  // workload run measures it, and the port must stay quiet throughout.
+  task automatic every_code_masked();
+    logic [31:0] operations [2];
+    logic [31:0] sent [2];
+    logic [31:0] raised [2];
+    realtime     start_time;
+    int          cycles;
+    int          waited;
+    real         ratio;
+    string       when;
+    when = "every code masked";
+    write_mask(mask_word(MASK_ALL), 4'hF);
+    core_reset_model();
+    pulse_core_reset();
+    wait_core(150);
+    evt_ready_percent = 0;
+    port_quiet = 1'b1;
+    ready_seen_low = '{1'b0, 1'b0};
+    stim.step_min = 1;
+    stim.step_max = 15;
+    stim.loss_percent = 10;
+    stim.retx_percent = 10;
+    for (int n = 0; n < 1500; n++) begin
+      stim.packet($urandom_range(127), $urandom_range(1));
+    end
+
+    // SATURATION
+    waited = 0;
+    while (!(ready_seen_low[0] && ready_seen_low[1]) && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (waited >= 2000) begin
+      fail($sformatf("%s: the taps were never back-pressured", when));
+    end
+
+    // MEASUREMENT WINDOW
+    event_counts(operations[0], sent[0], raised[0]);
+    start_time = last_write_time;
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {when, ", window start"});
+    while (stim.items[0].size() != 0 && stim.items[1].size() != 0) begin
+      @(posedge clk_core);
+    end
+    event_counts(operations[1], sent[1], raised[1]);
+    cycles = int'((last_write_time - start_time) / core_period);
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {when, ", window end"});
+    ratio = real'(operations[1] - operations[0]) / real'(cycles);
+    $display("%s: %0.3f operations per cycle with evt_ready low, %0d operations and %0d events raised in %0d cycles",
+             when, ratio, operations[1] - operations[0], raised[1] - raised[0], cycles);
+    if (ratio < 0.99 || raised[1] == raised[0] || sent[1] != 32'd0) begin
+      fail($sformatf("%s: %0d operations, %0d events raised and %0d sent in %0d cycles with evt_ready low, expected 0.99 per cycle, some and none",
+                     when, operations[1] - operations[0], raised[1] - raised[0], sent[1], cycles));
+    end
+
+    final_heartbeats();
+    write_register(ADDR_WAIT_LIMIT, 32'd0);
+    drain(20000, when);
+    check_counters(when);
+    port_quiet = 1'b0;
+    write_mask(32'h0, 4'hF);
+    evt_ready_percent = 100;
   endtask
 
   // REGISTERS
@@ -1822,6 +2126,7 @@
     evt_ready_percent = 100;
 
     register_defaults("reset value", 1'b1);
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "reset value");
     expect_register(ADDR_ID | 12'h3, 32'hFFFF_FFFF, ID_VALUE, "address bits 1:0 ignored");
 
     // READ-ONLY REGISTERS
@@ -1850,9 +2155,11 @@
     expect_register(ADDR_CTRL, 32'h1, 32'h0, "strobe 0001");
     axi_write(ADDR_CTRL, 32'h1, 4'b0001, response);
     expect_register(ADDR_CTRL, 32'h1, 32'h1, "strobe 0001");
+    event_mask_register();
+    events_waiting_status();
 
     // UNMAPPED ADDRESSES
-    unmapped = '{12'h010, 12'h01C, 12'h028, 12'h03C, 12'h060, 12'h07C, 12'h084, 12'h0FC,
+    unmapped = '{12'h014, 12'h01C, 12'h028, 12'h03C, 12'h060, 12'h07C, 12'h084, 12'h0FC,
                  12'h140, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       axi_read(unmapped[i], data, response);
@@ -2025,12 +2332,14 @@
     snapshot_back_to_back();
 
     // CORE RESET DURING A FLOW READ
+    // EVENT_MASK is kept through the core reset.
+    write_mask(32'h0000_02A4, 4'hF);
     write_register(ADDR_CTRL, 32'h0);
     write_register(ADDR_FLOW_CMD, 32'd43);
     expect_register(ADDR_FLOW_STATUS, 32'h7, 32'h1, "flow read before core reset");
     core_reset_model();
     core_reset_request = 8;
-    expect_register(ADDR_STATUS, 32'h1, 32'h1, "during core reset");
+    expect_register(ADDR_STATUS, 32'h5, 32'h1, "during core reset");
     while (core_reset_left > 0 || core_reset_request > 0) begin
       @(posedge clk_core);
     end
@@ -2049,11 +2358,124 @@
     end
     wait_core(160);
     expect_register(ADDR_STATUS, 32'h3, 32'h0, "after core reset");
+    expect_register(ADDR_EVENT_MASK, 32'hFFFF_FFFF, 32'h0000_02A4, "after core reset");
+    write_mask(32'h0, 4'hF);
     write_register(ADDR_CTRL, 32'h1);
     check_flow(43, "after core reset");
     check_counters("after core reset");
     cfg_reset_in_flow_read();
     flow_reads_in_record_clear();
+    cfg_reset_in_masked_traffic();
+  endtask
+
+  // EVENT MASK REGISTER
+  // Bits 7:1 take wstrb[0] and bits 9:8 wstrb[1]. Bit 0 and bits 31:10 read 0.
+  task automatic mask_step(input logic [31:0] value, input logic [3:0] strobe,
+                           input logic [31:0] expected);
+    write_mask(value, strobe);
+    if (mask_word(event_mask) !== expected) begin
+      fail($sformatf("bench: EVENT_MASK expected 0x%08h after 0x%08h with strobe %b, tracked 0x%08h",
+                     expected, value, strobe, mask_word(event_mask)));
+    end
+    expect_register(ADDR_EVENT_MASK, 32'hFFFF_FFFF, expected,
+                    $sformatf("EVENT_MASK after 0x%08h with strobe %b", value, strobe));
+  endtask
+
+  task automatic event_mask_register();
+    logic [31:0] value;
+    expect_register(ADDR_EVENT_MASK | 12'h3, 32'hFFFF_FFFF, 32'h0, "EVENT_MASK, address bits 1:0 ignored");
+
+    // BYTE STROBES
+    mask_step(32'hFFFF_FFFF, 4'b0001, 32'h0000_00FE);
+    mask_step(32'hFFFF_FFFF, 4'b0010, 32'h0000_03FE);
+    mask_step(32'h0000_0000, 4'b1100, 32'h0000_03FE);
+    mask_step(32'h0000_0000, 4'b0000, 32'h0000_03FE);
+    mask_step(32'h0000_0000, 4'b0010, 32'h0000_00FE);
+    mask_step(32'h0000_0300, 4'b0001, 32'h0000_0000);
+    mask_step(32'h0000_00FE, 4'b0010, 32'h0000_0000);
+    mask_step(32'hFFFF_FC01, 4'hF, 32'h0000_0000);
+    mask_step(32'hFFFF_FFFF, 4'b1101, 32'h0000_00FE);
+    mask_step(32'hFFFF_FFFF, 4'b1110, 32'h0000_03FE);
+
+    // EACH BIT ALONE
+    for (int n = 0; n < 32; n++) begin
+      mask_step(32'd1 << n, 4'hF, (n >= 1 && n <= 9) ? 32'd1 << n : 32'd0);
+    end
+    for (int n = 0; n < 6; n++) begin
+      value = $urandom;
+      mask_step(value, 4'hF, value & 32'h0000_03FE);
+    end
+    mask_step(32'h0, 4'hF, 32'h0);
+    expect_register(ADDR_WAIT_LIMIT, 32'hFFFF, 32'h56AB, "after EVENT_MASK writes");
+  endtask
+
+  // EVENTS WAITING
+  // An orphan SACK beat gives one event. With evt_ready low the first one waits alone in the
+  // output register, and a second one waits in the FIFO behind it.
+  task automatic events_waiting_status();
+    write_register(ADDR_WAIT_LIMIT, 32'd0);
+    evt_ready_percent = 0;
+    wait_core(4);
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "no event waiting");
+    stim.add(0, sack_beat($urandom, $urandom, 1'b1, 12'h0C3));
+    while (!taps_idle()) begin
+      @(posedge clk_core);
+    end
+    wait_core(40);
+    if (evt_valid !== 1'b1) begin
+      fail($sformatf("events waiting: evt_valid is %b with an orphan SACK beat taken", evt_valid));
+    end
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, EVENTS_WAITING, "one event in the output register");
+    stim.add(1, sack_beat($urandom, $urandom, 1'b0, 12'h3C0));
+    while (!taps_idle()) begin
+      @(posedge clk_core);
+    end
+    wait_core(40);
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, EVENTS_WAITING, "one event in the FIFO and one in the output register");
+    evt_ready_percent = 100;
+    drain(1000, "events waiting");
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "events taken");
+    write_register(ADDR_WAIT_LIMIT, 32'h56AB);
+  endtask
+
+  // REGISTER RESET IN MASKED TRAFFIC
+  // cfg_rst_n clears EVENT_MASK in traffic. Events of beats accepted before the fall of
+  // cfg_rst_n are optional, and every event of a later beat must be sent, in order.
+  task automatic cfg_reset_in_masked_traffic();
+    string when;
+    int    dropped;
+    int    optional_sent;
+    int    sent;
+    when = "cfg_rst_n in traffic with codes masked";
+    evt_ready_percent = 70;
+    stim.gap_percent = 20;
+    stim.gap_max = 4;
+    write_register(ADDR_WAIT_LIMIT, 32'd0);
+    write_mask(mask_word(code_bit(EV_RETRANSMIT) | code_bit(EV_LOSS) | code_bit(EV_DUP_ACK)
+                         | code_bit(EV_RTT)), 4'hF);
+    dropped = model.dropped;
+    optional_sent = model.optional_sent;
+    sent = code_seen[EV_RTT] + code_seen[EV_RETRANSMIT];
+    random_traffic(40, 8, 300);
+    while (stim.pending() > 250) begin
+      @(posedge clk_core);
+    end
+    cfg_reset_pulse();
+    if (event_mask != '0) begin
+      fail("bench: the register reset did not clear the tracked mask");
+    end
+    write_register(ADDR_WAIT_LIMIT, 32'd0);
+    expect_register(ADDR_EVENT_MASK, 32'hFFFF_FFFF, 32'h0, when);
+    final_heartbeats();
+    drain(20000, when);
+    sent = code_seen[EV_RTT] + code_seen[EV_RETRANSMIT] - sent;
+    $display("%s: %0d events dropped, %0d optional events sent, %0d RTT and retransmit events sent",
+             when, model.dropped - dropped, model.optional_sent - optional_sent, sent);
+    if (model.dropped == dropped || sent == 0) begin
+      fail($sformatf("bench: %s dropped %0d events and sent %0d RTT and retransmit events", when,
+                     model.dropped - dropped, sent));
+    end
+    check_counters(when);
   endtask
 
   // Two SNAPSHOT writes as fast as AXI allows, the second with a clear. The second write is
@@ -3071,6 +3493,8 @@
     history_ack_case();
     core_reset_with_heads();
     formatter_full();
+    formatter_full_masked();
+    ack_behind_masked_data();
     scan_capture();
   endtask
 
@@ -3161,24 +3585,24 @@
 
   // FORMATTER FULL
   // Every header of the burst gives a retransmit and an RTT sample. With evt_ready low the
-  // merge must stop after eight operations, and no event may be lost or reordered.
-  task automatic formatter_full();
-    logic [31:0] operations [2];
-    logic [31:0] sent [2];
-    for (int c = 64; c < 74; c++) begin
+  // merge must stop after eight operations, and no event may be lost or reordered. The 16
+  // events wait in the FIFO and the output register, so the per-code counters less counter 4
+  // show 16 that are not dropped. Both codes are then masked while the events wait, and every
+  // one of them must still be sent, because the mask applies at the FIFO's entry.
+  task automatic formatter_setup(input int first, input int headers, input string when);
+    for (int c = first; c < first + headers; c++) begin
       stim.add(0, header_beat(stim.tick(), 8'(c), 32'd1000, 32'd0, 16'd100, 4'd0, 1'b1));
       stim.add(1, header_beat(stim.tick(), 8'(128 + c), 32'd5000, 32'd0, 16'd0, 4'd0, 1'b1));
       stim.add(1, header_beat(stim.tick(), 8'(128 + c), 32'd5000, 32'd0, 16'd100, 4'd0, 1'b1));
     end
     final_heartbeats();
-    drain(3000, "formatter full setup");
-    snapshot(1'b0);
-    read_register(ADDR_COUNT + 12'(4 * COUNT_OPERATIONS), operations[0]);
-    read_register(ADDR_COUNT + 12'(4 * COUNT_EVENTS), sent[0]);
+    drain(3000, when);
+  endtask
 
+  task automatic formatter_burst(input int first, input int headers);
     evt_ready_percent = 0;
     wait_core(4);
-    for (int c = 64; c < 74; c++) begin
+    for (int c = first; c < first + headers; c++) begin
       stim.add(0, header_beat(stim.tick(), 8'(c), 32'd1000, 32'd5100, 16'd50, FLAG_ACK, 1'b1));
     end
     stim.add_after(1, heartbeat_beat(stim.tick(), 1'b0), 40);
@@ -3186,19 +3610,176 @@
       @(posedge clk_core);
     end
     wait_core(60);
+  endtask
+
+  // Takes a snapshot and reads the operations, the events sent, and the events raised less
+  // those sent, which software reads as the dropped count once no event waits.
+  task automatic event_counts(output logic [31:0] operations, output logic [31:0] sent,
+                              output logic [31:0] unsent);
+    logic [31:0] value;
     snapshot(1'b0);
-    read_register(ADDR_COUNT + 12'(4 * COUNT_OPERATIONS), operations[1]);
-    read_register(ADDR_COUNT + 12'(4 * COUNT_EVENTS), sent[1]);
+    read_register(ADDR_COUNT + 12'(4 * COUNT_OPERATIONS), operations);
+    read_register(ADDR_COUNT + 12'(4 * COUNT_EVENTS), sent);
+    unsent = -sent;
+    for (int n = 5; n <= 13; n++) begin
+      read_register(ADDR_COUNT + 12'(4 * n), value);
+      unsent += value;
+    end
+  endtask
+
+  task automatic wait_no_event_waiting(input string when);
+    logic [31:0] status;
+    int          polls;
+    polls = 0;
+    do begin
+      read_register(ADDR_STATUS, status);
+      polls++;
+    end while ((status & EVENTS_WAITING) != 0 && polls < 50);
+    if (polls >= 50) begin
+      fail($sformatf("%s: EVENTS_WAITING still set after %0d reads", when, polls));
+    end
+  endtask
+
+  task automatic formatter_full();
+    logic [31:0] operations [3];
+    logic [31:0] sent [3];
+    logic [31:0] unsent [3];
+    int          dropped;
+    int          waiting_sent;
+    formatter_setup(64, 10, "formatter full setup");
+    event_counts(operations[0], sent[0], unsent[0]);
+    dropped = model.dropped;
+
+    formatter_burst(64, 10);
+    event_counts(operations[1], sent[1], unsent[1]);
     if (operations[1] - operations[0] != 32'd8 || sent[1] != sent[0]) begin
       fail($sformatf("formatter full: %0d operations issued and %0d events sent with evt_ready low, expected 8 and 0",
                      operations[1] - operations[0], sent[1] - sent[0]));
     end
+
+    // EVENTS WAITING, NONE DROPPED
+    expect_register(ADDR_STATUS, EVENTS_WAITING, EVENTS_WAITING, "formatter full");
+    if (unsent[1] - unsent[0] != 32'd16) begin
+      fail($sformatf("formatter full: per-code counters less COUNT4 rose by %0d with 16 events waiting",
+                     unsent[1] - unsent[0]));
+    end
+
+    // MASKED WHILE WAITING
+    // The last two headers are still at tap A's head, so their events meet the new mask.
+    model.settle(16);
+    waiting_sent = code_seen[EV_RETRANSMIT] + code_seen[EV_RTT];
+    write_mask(mask_word(code_bit(EV_RETRANSMIT) | code_bit(EV_RTT)), 4'hF);
     evt_ready_percent = 100;
     final_heartbeats();
     drain(3000, "formatter full");
+    wait_no_event_waiting("formatter full");
+    event_counts(operations[2], sent[2], unsent[2]);
+    waiting_sent = code_seen[EV_RETRANSMIT] + code_seen[EV_RTT] - waiting_sent;
+    $display("formatter full: %0d of 16 waiting events sent after their codes were masked, %0d dropped",
+             waiting_sent, unsent[2] - unsent[0]);
+    if (waiting_sent < 16) begin
+      fail($sformatf("formatter full: %0d of the 16 events waiting when their codes were masked were sent",
+                     waiting_sent));
+    end
+    if (unsent[2] - unsent[0] != 32'(model.dropped - dropped)) begin
+      fail($sformatf("formatter full: per-code counters less COUNT4 rose by %0d with no event waiting, %0d events dropped",
+                     unsent[2] - unsent[0], model.dropped - dropped));
+    end
+    write_mask(32'h0, 4'hF);
     check_counters("formatter full");
   endtask
 
+  // FORMATTER FULL WITH RTT MASKED
+  // Each header now writes one entry, and the merge still reserves two for it in flight, so
+  // with evt_ready low it issues 16 headers. The 16 RTT events are dropped and the 16
+  // retransmits wait, and the dropped count shows once EVENTS_WAITING reads 0.
+  task automatic formatter_full_masked();
+    logic [31:0] operations [3];
+    logic [31:0] sent [3];
+    logic [31:0] unsent [3];
+    string       when;
+    when = "formatter full with RTT masked";
+    formatter_setup(74, 20, {when, " setup"});
+    write_mask(mask_word(code_bit(EV_RTT)), 4'hF);
+    event_counts(operations[0], sent[0], unsent[0]);
+
+    formatter_burst(74, 20);
+    event_counts(operations[1], sent[1], unsent[1]);
+    if (operations[1] - operations[0] != 32'd16 || sent[1] != sent[0]) begin
+      fail($sformatf("%s: %0d operations issued and %0d events sent with evt_ready low, expected 16 and 0",
+                     when, operations[1] - operations[0], sent[1] - sent[0]));
+    end
+    expect_register(ADDR_STATUS, EVENTS_WAITING, EVENTS_WAITING, when);
+    if (unsent[1] - unsent[0] != 32'd32) begin
+      fail($sformatf("%s: per-code counters less COUNT4 rose by %0d with 16 dropped and 16 waiting",
+                     when, unsent[1] - unsent[0]));
+    end
+
+    // DROPPED COUNT
+    evt_ready_percent = 100;
+    final_heartbeats();
+    drain(3000, when);
+    wait_no_event_waiting(when);
+    event_counts(operations[2], sent[2], unsent[2]);
+    $display("%s: %0d operations with evt_ready low, %0d events dropped", when,
+             operations[1] - operations[0], unsent[2] - unsent[0]);
+    if (unsent[2] - unsent[0] != 32'd20) begin
+      fail($sformatf("%s: per-code counters less COUNT4 rose by %0d with no event waiting, expected the 20 RTT events",
+                     when, unsent[2] - unsent[0]));
+    end
+    write_mask(32'h0, 4'hF);
+    check_counters(when);
+  endtask
+
+  // ACK EVENT BEHIND A MASKED DATA EVENT
+  // One header of each connection gives a data event and an RTT event, with the data event's
+  // code masked. The RTT event moves up to the first entry and must be sent. The last case
+  // masks the RTT event behind a retransmit instead.
+  task automatic ack_behind_masked_data();
+    logic [3:0]  codes [6];
+    logic [7:0]  flow;
+    int          rtt_before;
+    codes = '{EV_RETRANSMIT, EV_SPURIOUS, EV_LOSS, EV_REORDER, EV_OVERFLOW, EV_RTT};
+    rtt_before = code_seen[EV_RTT];
+    for (int k = 0; k < 6; k++) begin
+      flow = 8'(100 + k);
+      write_mask(mask_word(code_bit(codes[k])), 4'hF);
+
+      // The other direction learns at 5000 and takes an RTT sample ending at 5100. For the
+      // spurious retransmit it also acknowledges 1100, the end of the first segment.
+      stim.add(0, header_beat(stim.tick(), flow, 32'd1000, 32'd0, 16'd100, 4'd0, 1'b1));
+      stim.add(1, header_beat(stim.tick(), flow | 8'h80, 32'd5000, 32'd0, 16'd0, 4'd0, 1'b1));
+      stim.add(1, header_beat(stim.tick(), flow | 8'h80, 32'd5000, 32'd1100, 16'd100,
+                              (codes[k] == EV_SPURIOUS) ? FLAG_ACK : 4'd0, 1'b1));
+      case (codes[k])
+        EV_LOSS: begin
+          stim.add(0, header_beat(stim.tick(), flow, 32'd1200, 32'd5100, 16'd10, FLAG_ACK, 1'b1));
+        end
+        EV_REORDER: begin
+          stim.add(0, header_beat(stim.tick(), flow, 32'd1200, 32'd0, 16'd10, 4'd0, 1'b1));
+          stim.add(0, header_beat(stim.tick(), flow, 32'd1100, 32'd5100, 16'd50, FLAG_ACK, 1'b1));
+        end
+        EV_OVERFLOW: begin
+          stim.add(0, header_beat(stim.tick(), flow, 32'd1200, 32'd0, 16'd10, 4'd0, 1'b1));
+          stim.add(0, header_beat(stim.tick(), flow, 32'd1300, 32'd0, 16'd10, 4'd0, 1'b1));
+          stim.add(0, header_beat(stim.tick(), flow, 32'd1400, 32'd5100, 16'd10, FLAG_ACK, 1'b1));
+        end
+        default: begin
+          stim.add(0, header_beat(stim.tick(), flow, 32'd1000, 32'd5100, 16'd50, FLAG_ACK, 1'b1));
+        end
+      endcase
+      final_heartbeats();
+      drain(3000, $sformatf("ACK event behind masked code %0d", codes[k]));
+    end
+    write_mask(32'h0, 4'hF);
+    $display("ACK event behind a masked data event: %0d RTT events sent in 6 cases",
+             code_seen[EV_RTT] - rtt_before);
+    if (code_seen[EV_RTT] - rtt_before != 5) begin
+      fail($sformatf("ACK event behind a masked data event: %0d RTT events sent, expected 5",
+                     code_seen[EV_RTT] - rtt_before));
+    end
+  endtask
+
   // TEST MODE
   // An orphan SACK beat on tap A whose event carries the tag as its timestamp.
   function automatic beat_t tagged_beat(logic [47:0] tag);
@@ -3559,6 +4140,15 @@
     write_open = 1'b0;
     read_open = 1'b0;
     last_write_time = 0.0;
+    last_write_edge = 0;
+    event_mask = '0;
+    mask_reset_open = 1'b0;
+    watched_code = 4'd0;
+    port_quiet = 1'b0;
+    mask_writes = 0;
+    for (int n = 0; n < 16; n++) begin
+      code_seen[n] = 0;
+    end
     axi_awaddr = '0;
     axi_awvalid = 1'b0;
     axi_wdata = '0;
--- a/tb/ftc_ref_pkg.sv
+++ b/tb/ftc_ref_pkg.sv
@@ -36,6 +36,11 @@
   localparam logic [1:0] SLOT_REPORTED = 2'd2;
   localparam logic [1:0] SLOT_RTT      = 2'd3;
 
+  // EVENT FATES
+  localparam logic [1:0] FATE_SEND   = 2'd0;
+  localparam logic [1:0] FATE_DROP   = 2'd1;
+  localparam logic [1:0] FATE_EITHER = 2'd2;    // its code bit changed on the way to the formatter
+
   // COUNTER INDICES
   localparam int COUNT_OPERATIONS = 0;
   localparam int COUNT_HEADERS    = 1;
@@ -65,8 +70,15 @@
     logic [127:0] word;
     logic         fixed;       // global position known, not only the tap's own order
     logic [31:0]  serial;
+    logic [1:0]   fate;
+    logic         judged;      // known to be past the formatter's entry
   } expected_t;
 
+  typedef struct packed {
+    logic         tap;
+    logic [31:0]  serial;
+  } placed_t;
+
   // MODULAR ORDER
   function automatic logic ts_earlier(logic [47:0] a, logic [47:0] b);
     logic [47:0] diff;
@@ -384,17 +396,32 @@
     logic         silent [2];      // set by the bench when a tap sends nothing more for a while
     logic         timed_out [2];
     expected_t    per_tap [2][$];
-    expected_t    fixed_order [$];
+    placed_t      fixed_order [$];
     logic [31:0]  serial;
     logic [31:0]  count [16];
     logic [31:0]  slack [16];      // counts the design may show above the model's
     int           watch_conn;
     logic [255:0] history [$];     // records of the watched connection after each operation
 
+    // EVENT MASK
+    // One entry per change of EVENT_MASK. An entry with a bit not steady covers the time in which
+    // that bit changes, from before the write is accepted until the formatter applies it.
+    logic [9:1]   mask_value [$];
+    logic [9:1]   mask_steady [$];
+    int           arrival [2][$];  // mask entry at the acceptance of each queued beat
+    int           cause;           // mask entry of the beat behind the events being made
+    int           dropped;         // events not sent, masked or optional
+    int           optional_sent;
+
     function new(int holes = 2);
       scoreboard = new(holes);
       serial = 0;
       watch_conn = -1;
+      mask_value.push_back('0);
+      mask_steady.push_back('1);
+      cause = 0;
+      dropped = 0;
+      optional_sent = 0;
       void'(core_reset());
     endfunction
 
@@ -405,9 +432,11 @@
     function int core_reset(logic keep_heads = 1'b0);
       int    left;
       beat_t heads [2][$];
+      int    arrived [2][$];
       left = expected_left();
       for (int t = 0; t < 2; t++) begin
         heads[t] = queue[t];
+        arrived[t] = arrival[t];
       end
       scoreboard.clear();
       for (int t = 0; t < 2; t++) begin
@@ -419,6 +448,7 @@
         silent[t] = 1'b0;
         timed_out[t] = 1'b0;
         queue[t].delete();
+        arrival[t].delete();
         per_tap[t].delete();
       end
       fixed_order.delete();
@@ -430,6 +460,7 @@
       for (int t = 0; t < 2; t++) begin
         if (keep_heads) begin
           queue[t] = heads[t];
+          arrival[t] = arrived[t];
         end else begin
           for (int i = 0; i < heads[t].size(); i++) begin
             allow_replay(t, heads[t][i]);
@@ -451,12 +482,36 @@
       return queue[tap].size();
     endfunction
 
+    // Events that must still leave. Masked and optional events are not counted.
     function int expected_left();
-      return per_tap[0].size() + per_tap[1].size();
+      int left;
+      left = 0;
+      for (int t = 0; t < 2; t++) begin
+        foreach (per_tap[t][i]) begin
+          if (per_tap[t][i].fate == FATE_SEND) begin
+            left++;
+          end
+        end
+      end
+      return left;
+    endfunction
+
+    function int unsent_left();
+      int left;
+      left = 0;
+      for (int t = 0; t < 2; t++) begin
+        foreach (per_tap[t][i]) begin
+          if (per_tap[t][i].fate != FATE_SEND) begin
+            left++;
+          end
+        end
+      end
+      return left;
     endfunction
 
     function void push(int tap, beat_t beat);
       queue[tap].push_back(beat);
+      arrival[tap].push_back(mask_value.size() - 1);
       timed_out[tap] = 1'b0;
       advance();
     endfunction
@@ -466,17 +521,127 @@
       advance();
     endfunction
 
+    // MASK CHANGES
+    // The bench calls mask_changing before a write or reset that changes EVENT_MASK, and
+    // mask_settled once the new value applies at the formatter.
+    function void mask_changing(logic [9:1] bits);
+      mask_value.push_back(mask_value[$]);
+      mask_steady.push_back(~bits);
+      for (int t = 0; t < 2; t++) begin
+        foreach (per_tap[t][i]) begin
+          if (!per_tap[t][i].judged && code_in_mask(per_tap[t][i].word[3:0], bits)) begin
+            set_fate(t, i, FATE_EITHER);
+          end
+        end
+      end
+    endfunction
+
+    function void mask_settled(logic [9:1] value);
+      mask_value.push_back(value);
+      mask_steady.push_back('1);
+    endfunction
+
+    function logic code_in_mask(logic [3:0] code, logic [9:1] bits);
+      return code >= 4'd1 && code <= 4'd9 && bits[code] == 1'b1;
+    endfunction
+
+    // The fate of an event of this code whose beat was accepted in mask entry cause.
+    function logic [1:0] fate_of(logic [3:0] code);
+      if (code < 4'd1 || code > 4'd9) begin
+        return FATE_SEND;
+      end
+      for (int i = cause; i < mask_value.size(); i++) begin
+        if (!mask_steady[i][code] || mask_value[i][code] != mask_value[cause][code]) begin
+          return FATE_EITHER;
+        end
+      end
+      return mask_value[cause][code] ? FATE_DROP : FATE_SEND;
+    endfunction
+
+    // Counter 4 counts the events sent, and an optional event is slack on it.
+    function void set_fate(int tap, int index, logic [1:0] fate);
+      case (per_tap[tap][index].fate)
+        FATE_SEND: count[COUNT_EVENTS]--;
+        FATE_EITHER: slack[COUNT_EVENTS]--;
+        default: ;
+      endcase
+      case (fate)
+        FATE_SEND: count[COUNT_EVENTS]++;
+        FATE_EITHER: slack[COUNT_EVENTS]++;
+        default: ;
+      endcase
+      per_tap[tap][index].fate = fate;
+    endfunction
+
+    // The oldest events, up to the given number in the global order, are past the formatter's
+    // entry, so a later mask change leaves them as they are.
+    function void settle(int events);
+      int index;
+      for (int n = 0; n < events && n < fixed_order.size(); n++) begin
+        index = find(fixed_order[n]);
+        if (index >= 0) begin
+          per_tap[fixed_order[n].tap][index].judged = 1'b1;
+        end
+      end
+    endfunction
+
+    function int find(placed_t place);
+      foreach (per_tap[place.tap][i]) begin
+        if (per_tap[place.tap][i].serial == place.serial) begin
+          return i;
+        end
+      end
+      return -1;
+    endfunction
+
+    function void forget_place(logic [31:0] item_serial);
+      for (int i = 0; i < fixed_order.size(); i++) begin
+        if (fixed_order[i].serial == item_serial) begin
+          fixed_order.delete(i);
+          break;
+        end
+      end
+    endfunction
+
+    // Removes an event that was not sent.
+    function void drop_at(int tap, int index);
+      if (per_tap[tap][index].fate == FATE_EITHER) begin
+        slack[COUNT_EVENTS]--;
+      end
+      if (per_tap[tap][index].fixed) begin
+        forget_place(per_tap[tap][index].serial);
+      end
+      per_tap[tap].delete(index);
+      dropped++;
+    endfunction
+
+    // Once the design is idle, masked and optional events still expected were not sent.
+    function void retire_unsent();
+      for (int t = 0; t < 2; t++) begin
+        for (int i = per_tap[t].size() - 1; i >= 0; i--) begin
+          if (per_tap[t][i].fate != FATE_SEND) begin
+            drop_at(t, i);
+          end
+        end
+      end
+    endfunction
+
     function void expect_event(logic [127:0] word, logic fixed);
       expected_t item;
+      placed_t   place;
       item.word = word;
       item.fixed = fixed;
       item.serial = serial;
+      item.fate = FATE_DROP;
+      item.judged = 1'b0;
       serial++;
       per_tap[word[4]].push_back(item);
+      set_fate(int'(word[4]), per_tap[word[4]].size() - 1, fate_of(word[3:0]));
       if (fixed) begin
-        fixed_order.push_back(item);
+        place.tap = word[4];
+        place.serial = item.serial;
+        fixed_order.push_back(place);
       end
-      count[COUNT_EVENTS]++;
       count[4 + int'(word[3:0])]++;
     endfunction
 
@@ -487,6 +652,7 @@
 
     function void pop_beat(int tap);
       void'(queue[tap].pop_front());
+      void'(arrival[tap].pop_front());
       count[COUNT_TAP_A + tap]++;
     endfunction
 
@@ -510,6 +676,7 @@
           // wait limit closes the packet along with the ordering error.
           if (queue[t].size() == 0) begin
             if (silent[t] && !timed_out[t] && queue[1-t].size() != 0) begin
+              cause = arrival[1-t][0];
               error_event(1 - t, queue[1-t][0], EV_ORDER, 32'd0, 1'b1);
               packet_open[t] = 1'b0;
               timed_out[t] = 1'b1;
@@ -518,6 +685,7 @@
             return 1'b0;
           end
           head = queue[t][0];
+          cause = arrival[t][0];
           kind = beat_kind(head);
           if (kind == KIND_SACK) begin
             pop_beat(t);
@@ -545,6 +713,7 @@
       for (int t = 0; t < 2; t++) begin
         if (queue[t].size() != 0) begin
           head = queue[t][0];
+          cause = arrival[t][0];
           kind = beat_kind(head);
           if (kind == KIND_SACK || kind == KIND_RESERVED) begin
             pop_beat(t);
@@ -583,6 +752,7 @@
       // WAIT LIMIT
       for (int t = 0; t < 2; t++) begin
         if (queue[t].size() != 0 && queue[1-t].size() == 0 && silent[1-t] && !timed_out[1-t]) begin
+          cause = arrival[t][0];
           error_event(t, queue[t][0], EV_ORDER, 32'd0, 1'b1);
           timed_out[1-t] = 1'b1;
           return 1'b1;
@@ -594,6 +764,7 @@
     function void take_head(int tap);
       beat_t head;
       head = queue[tap][0];
+      cause = arrival[tap][0];
       pop_beat(tap);
       mark[tap] = beat_ts(head);
       mark_valid[tap] = 1'b1;
@@ -622,39 +793,72 @@
     endfunction
 
     // Compares one event leaving the design. The tap's own order is exact, and an event whose
-    // global place is fixed must also be the oldest such event still expected.
+    // global place is fixed must also be the oldest such event still expected. Masked and
+    // optional events ahead of it were dropped, because the formatter takes events in order.
     function logic check_event(logic [127:0] observed, output string message);
       expected_t item;
       int        tap;
+      int        index;
+      logic      masked_match;
+      string     kind;
       tap = int'(observed[4]);
       message = "";
+
+      // EVENTS NOT SENT
+      masked_match = 1'b0;
+      while (per_tap[tap].size() != 0 && per_tap[tap][0].fate != FATE_SEND
+             && !(per_tap[tap][0].fate == FATE_EITHER && per_tap[tap][0].word === observed)) begin
+        if (per_tap[tap][0].word === observed) begin
+          masked_match = 1'b1;
+        end
+        drop_at(tap, 0);
+      end
+      kind = "unexpected event";
+      if (masked_match) begin
+        kind = "masked event sent";
+      end
       if (per_tap[tap].size() == 0) begin
-        message = $sformatf("unexpected event: observed %s", describe_event(observed));
+        message = $sformatf("%s: observed %s", kind, describe_event(observed));
         return 1'b0;
       end
+
+      // EVENT SENT
       item = per_tap[tap].pop_front();
+      if (item.fate == FATE_EITHER) begin
+        slack[COUNT_EVENTS]--;
+        count[COUNT_EVENTS]++;
+        optional_sent++;
+      end
       if (item.word !== observed) begin
-        message = $sformatf("event mismatch: expected %s observed %s",
-                            describe_event(item.word), describe_event(observed));
-        for (int i = 0; i < fixed_order.size(); i++) begin
-          if (fixed_order[i].serial == item.serial) begin
-            fixed_order.delete(i);
-            break;
-          end
+        if (!masked_match) begin
+          kind = "event mismatch";
         end
+        message = $sformatf("%s: expected %s observed %s", kind, describe_event(item.word),
+                            describe_event(observed));
+        forget_place(item.serial);
         return 1'b0;
       end
+
+      // GLOBAL ORDER
       if (item.fixed) begin
+        while (fixed_order.size() != 0 && fixed_order[0].serial != item.serial) begin
+          index = find(fixed_order[0]);
+          if (index >= 0 && per_tap[fixed_order[0].tap][index].fate == FATE_SEND) begin
+            break;
+          end
+          if (index >= 0) begin
+            drop_at(int'(fixed_order[0].tap), index);
+          end else begin
+            void'(fixed_order.pop_front());
+          end
+        end
         if (fixed_order.size() == 0 || fixed_order[0].serial != item.serial) begin
+          index = (fixed_order.size() == 0) ? -1 : find(fixed_order[0]);
           message = $sformatf("event order: expected %s observed %s",
-                              (fixed_order.size() == 0) ? "none" : describe_event(fixed_order[0].word),
+                              (index < 0) ? "none"
+                                          : describe_event(per_tap[fixed_order[0].tap][index].word),
                               describe_event(observed));
-          for (int i = 0; i < fixed_order.size(); i++) begin
-            if (fixed_order[i].serial == item.serial) begin
-              fixed_order.delete(i);
-              break;
-            end
-          end
+          forget_place(item.serial);
           return 1'b0;
         end
         void'(fixed_order.pop_front());
@@ -662,11 +866,14 @@
       return 1'b1;
     endfunction
 
+    // The next event that must leave on the tap.
     function logic [127:0] next_expected(int tap);
-      if (per_tap[tap].size() == 0) begin
-        return '0;
+      foreach (per_tap[tap][i]) begin
+        if (per_tap[tap][i].fate == FATE_SEND) begin
+          return per_tap[tap][i].word;
+        end
       end
-      return per_tap[tap][0].word;
+      return '0;
     endfunction
   endclass
 
