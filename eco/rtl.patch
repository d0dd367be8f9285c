--- a/rtl/bream_ftc.sv
+++ b/rtl/bream_ftc.sv
@@ -122,6 +122,8 @@
   logic              snap_seen;
   logic [15:0][31:0] snapshot;
   logic [1:0]        status;
+  logic [9:1]        event_mask;
+  logic              events_waiting;
 
   logic unused_inputs;
 
@@ -247,17 +249,19 @@
 
   // FORMATTER
   ftc_formatter u_formatter (
-    .clk       (clk_core_i),
-    .core_rst  (core_rst),
-    .ev0_valid (ev0_valid),
-    .ev0_data  (ev0_data),
-    .ev1_valid (ev1_valid),
-    .ev1_data  (ev1_data),
-    .fmt_free  (fmt_free),
-    .evt_data  (evt_data),
-    .evt_valid (evt_valid),
-    .evt_ready (evt_ready),
-    .stat_sent (fmt_stat_sent)
+    .clk            (clk_core_i),
+    .core_rst       (core_rst),
+    .ev0_valid      (ev0_valid),
+    .ev0_data       (ev0_data),
+    .ev1_valid      (ev1_valid),
+    .ev1_data       (ev1_data),
+    .fmt_free       (fmt_free),
+    .event_mask     (event_mask),
+    .events_waiting (events_waiting),
+    .evt_data       (evt_data),
+    .evt_valid      (evt_valid),
+    .evt_ready      (evt_ready),
+    .stat_sent      (fmt_stat_sent)
   );
 
   // STATISTICS
@@ -328,7 +332,9 @@
     .flow_data      (flow_data),
     .snap_seen      (snap_seen),
     .snapshot       (snapshot),
-    .status         (status)
+    .status         (status),
+    .event_mask     (event_mask),
+    .events_waiting (events_waiting)
   );
 
   // SCAN OUTPUTS
--- a/rtl/ftc_formatter.sv
+++ b/rtl/ftc_formatter.sv
@@ -8,6 +8,8 @@
   input  logic         ev1_valid,
   input  logic [127:0] ev1_data,
   output logic [4:0]   fmt_free,
+  input  logic [9:1]   event_mask,
+  output logic         events_waiting,
 
   output logic [127:0] evt_data,
   output logic         evt_valid,
@@ -17,16 +19,49 @@
 
   localparam int DEPTH = 16;
 
+  // EVENT MASK
+  // The clk_cfg register is copied on every edge, as CTRL.ENABLE is for the merge.
+  logic [9:1]   mask_core;
+  logic [15:0]  mask_table;
+  logic         masked0;
+  logic         masked1;
+  logic         keep0;
+  logic         keep1;
+  logic         in0_valid;
+  logic         in1_valid;
+  logic [127:0] in0_data;
+  logic [127:0] in1_data;
+
+  always_ff @(posedge clk) begin
+    mask_core <= event_mask;
+  end
+
+  // Codes 0 and 10 to 15 are never masked.
+  assign mask_table = {6'd0, mask_core, 1'b0};
+  assign masked0 = mask_table[ev0_data[3:0]];
+  assign masked1 = mask_table[ev1_data[3:0]];
+  assign keep0 = ev0_valid && !masked0;
+  assign keep1 = ev1_valid && !masked1;
+
+  // The events kept move up, so that an ACK event whose data event is masked takes the first entry.
+  assign in0_valid = keep0 || keep1;
+  assign in1_valid = keep0 && keep1;
+  assign in0_data = keep0 ? ev0_data : ev1_data;
+  assign in1_data = ev1_data;
+
   // FIFO POINTERS
   logic [3:0] write_ptr;
   logic [3:0] read_ptr;
   logic       fifo_empty;
   logic       pop;
   logic [1:0] writes;
+  logic [4:0] free_next;
+  logic       empty_copy;
 
   assign fifo_empty = fmt_free == 5'(DEPTH);
   assign pop = !fifo_empty && (!evt_valid || evt_ready);
-  assign writes = {1'b0, ev0_valid} + {1'b0, ev1_valid};
+  assign writes = {1'b0, in0_valid} + {1'b0, in1_valid};
+  assign free_next = fmt_free + {4'd0, pop} - {3'd0, writes};
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -38,10 +73,23 @@
       if (pop) begin
         read_ptr <= read_ptr + 4'd1;
       end
-      fmt_free <= fmt_free + {4'd0, pop} - {3'd0, writes};
+      fmt_free <= free_next;
+    end
+  end
+
+  // WAITING FLAG
+  // Bit 4 of the free count is set only at 16. STATUS reads a copy of that bit, so that the free
+  // count, which starts one of the merge's slowest paths, drives no new load.
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      empty_copy <= 1'b1;
+    end else begin
+      empty_copy <= free_next[4];
     end
   end
 
+  assign events_waiting = !empty_copy || evt_valid;
+
   // FIFO STORAGE
   // The two events of a cycle always land in entries of opposite parity, so
   // each half of the storage needs one data select for all its entries.
@@ -53,10 +101,10 @@
   logic [2:0]   even_slot;
   logic [2:0]   odd_slot;
 
-  assign even_data = write_ptr[0] ? ev1_data : ev0_data;
-  assign odd_data = write_ptr[0] ? ev0_data : ev1_data;
-  assign even_en = write_ptr[0] ? ev1_valid : ev0_valid;
-  assign odd_en = write_ptr[0] ? ev0_valid : ev1_valid;
+  assign even_data = write_ptr[0] ? in1_data : in0_data;
+  assign odd_data = write_ptr[0] ? in0_data : in1_data;
+  assign even_en = write_ptr[0] ? in1_valid : in0_valid;
+  assign odd_en = write_ptr[0] ? in0_valid : in1_valid;
   assign even_slot = write_ptr[3:1] + {2'd0, write_ptr[0]};
   assign odd_slot = write_ptr[3:1];
 
@@ -93,5 +141,6 @@
   // CHECKS
   no_overflow : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) {3'd0, writes} <= fmt_free);
   ev1_after_ev0 : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(ev1_valid && !ev0_valid));
+  empty_copy_equal : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) empty_copy == fifo_empty);
 
 endmodule
--- a/rtl/ftc_regs.sv
+++ b/rtl/ftc_regs.sv
@@ -29,6 +29,7 @@
   output logic [6:0]        flow_conn,
   output logic              snap_toggle,
   output logic              snap_clear,
+  output logic [9:1]        event_mask,
 
   // CORE DOMAIN VALUES
   input  logic              flow_seen,
@@ -38,7 +39,8 @@
   input  logic [255:0]      flow_data,
   input  logic              snap_seen,
   input  logic [15:0][31:0] snapshot,
-  input  logic [1:0]        status
+  input  logic [1:0]        status,
+  input  logic              events_waiting
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4654_4301;
@@ -50,6 +52,7 @@
   localparam logic [9:0] ADDR_CTRL = 10'h001;
   localparam logic [9:0] ADDR_WAIT_LIMIT = 10'h002;
   localparam logic [9:0] ADDR_STATUS = 10'h003;
+  localparam logic [9:0] ADDR_EVENT_MASK = 10'h004;
   localparam logic [9:0] ADDR_FLOW_CMD = 10'h008;
   localparam logic [9:0] ADDR_FLOW_STATUS = 10'h009;
   localparam logic [9:0] ADDR_FLOW_DATA = 10'h010;   // eight words
@@ -120,7 +123,7 @@
   assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:16], axi_wstrb[3:2]};
 
   function automatic logic in_map(input logic [9:0] addr);
-    return addr <= ADDR_STATUS
+    return addr <= ADDR_EVENT_MASK
       || addr == ADDR_FLOW_CMD
       || addr == ADDR_FLOW_STATUS
       || addr[9:3] == ADDR_FLOW_DATA[9:3]
@@ -164,6 +167,20 @@
     end
   end
 
+  // EVENT MASK
+  always_ff @(posedge clk) begin
+    if (cfg_rst) begin
+      event_mask <= '0;
+    end else if (write_fire && write_addr == ADDR_EVENT_MASK) begin
+      if (axi_wstrb[0]) begin
+        event_mask[7:1] <= axi_wdata[7:1];
+      end
+      if (axi_wstrb[1]) begin
+        event_mask[9:8] <= axi_wdata[9:8];
+      end
+    end
+  end
+
   // READ MUX
   assign flow_words = flow_data;
 
@@ -178,7 +195,8 @@
         ADDR_ID: read_value = BLOCK_ID;
         ADDR_CTRL: read_value = {31'd0, cfg_enable};
         ADDR_WAIT_LIMIT: read_value = {16'd0, cfg_wait_limit};
-        ADDR_STATUS: read_value = {30'd0, status};
+        ADDR_STATUS: read_value = {29'd0, events_waiting, status};
+        ADDR_EVENT_MASK: read_value = {22'd0, event_mask, 1'b0};
         ADDR_FLOW_CMD: read_value = {25'd0, flow_conn};
         ADDR_FLOW_STATUS: read_value = {29'd0, flow_error, flow_done, flow_busy_any};
         ADDR_SNAPSHOT: read_value = {31'd0, snap_busy};
