`timescale 1ns/1ps

package activity_pkg;

  typedef struct {
    string  name;
    bit     exact;
    longint edges;
    longint pulses;
    longint loads;
    longint missing;
    longint extra;
    longint outside;        // pulses with the stated enable low
    longint scan_edges;
    longint scan_missing;
  } row_t;

  row_t  rows [$];
  string design_gates [$];
  bit    armed;
  bit    require_all;       // every gate must load and see scan shift in this run
  int    bench_failures;    // failures of the bench around the monitor
  int    printed;

  function automatic int add_row(string name, bit exact);
    row_t row;
    row.name = name;
    row.exact = exact;
    row.edges = 0;
    row.pulses = 0;
    row.loads = 0;
    row.missing = 0;
    row.extra = 0;
    row.outside = 0;
    row.scan_edges = 0;
    row.scan_missing = 0;
    rows.push_back(row);
    return rows.size() - 1;
  endfunction

  function automatic void note(string message);
    printed++;
    if (printed <= 30) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic bit monitored(string name);
    foreach (rows[r]) begin
      if (rows[r].name == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A probe bound into every gate wrapper gives the design's gates. Its path is cut to the
  // gate's path below the top, and the clocking unit's controller gates are left out.
  function automatic string design_name(string path);
    int first;
    int last;
    first = find(path, "dut.");
    last = find(path, ".u_activity_probe");
    first = (first < 0) ? 0 : first + 4;
    last = (last < 0) ? path.len() - 1 : last - 1;
    return path.substr(first, last);
  endfunction

  function automatic int report();
    int    failures;
    int    functional;
    string verdict;
    failures = 0;
    functional = 0;
    $display("ACTIVITY gate pulses loads missing extra outside scan_edges scan_missing kind");
    foreach (rows[r]) begin
      verdict = "";
      if (rows[r].missing != 0) begin
        verdict = {verdict, $sformatf(" %0d loads without a pulse;", rows[r].missing)};
      end
      if (rows[r].exact && rows[r].extra != 0) begin
        verdict = {verdict, $sformatf(" %0d pulses without a load at an exact gate;", rows[r].extra)};
      end
      if (rows[r].outside != 0) begin
        verdict = {verdict, $sformatf(" %0d pulses with its enable low;", rows[r].outside)};
      end
      if (rows[r].scan_missing != 0) begin
        verdict = {verdict, $sformatf(" %0d of %0d scan shift pulses missing;", rows[r].scan_missing,
                                      rows[r].scan_edges)};
      end
      if (require_all && (rows[r].loads == 0 || rows[r].pulses == 0)) begin
        verdict = {verdict, " never loaded;"};
      end
      if (require_all && rows[r].scan_edges == 0) begin
        verdict = {verdict, " no scan shift edge;"};
      end
      $display("ACTIVITY %s %0d %0d %0d %0d %0d %0d %0d %s", rows[r].name, rows[r].pulses, rows[r].loads,
               rows[r].missing, rows[r].extra, rows[r].outside, rows[r].scan_edges, rows[r].scan_missing,
               rows[r].exact ? "exact" : "superset");
      if (verdict != "") begin
        $display("FAIL %s:%s", rows[r].name, verdict);
        failures++;
      end
    end
    foreach (design_gates[g]) begin
      if (find(design_name(design_gates[g]), "u_cg_") < 0) begin
        continue;
      end
      functional++;
      if (!monitored(design_name(design_gates[g]))) begin
        $display("FAIL gate %s is in the design but not monitored", design_name(design_gates[g]));
        failures++;
      end
    end
    $display("ACTIVITY %0d gates monitored, %0d functional gates in the design", rows.size(), functional);
    return failures;
  endfunction

endpackage

// PULSES OF ONE GATE
// The gate's enable is sampled while its clock is low, so the reference is taken at the rising
// edge of the gate's own input clock and judged at the falling edge, by which time the gated
// pulse has risen or not.
module activity_gate #(
  parameter string NAME   = "",
  parameter int    INDEX  = -1,  // an array index between NAME and SUFFIX
  parameter string SUFFIX = "",
  parameter bit    EXACT = 1'b1
) (
  input logic clk,
  input logic gated_clk,
  input logic load,              // the registers or the port load at this edge
  input logic enable,            // the gate's stated enable
  input logic scan_shift         // test_mode and scan_en
);

  int    row;
  string name;
  logic  pending;
  logic  pulsed;
  logic  load_seen;
  logic  enable_seen;
  logic  shift_seen;

  initial begin
    name = (INDEX >= 0) ? {NAME, $sformatf("[%0d]", INDEX), SUFFIX} : NAME;
    row = activity_pkg::add_row(name, EXACT);
    pending = 1'b0;
    pulsed = 1'b0;
  end

  always @(posedge clk) begin
    load_seen = load;
    enable_seen = enable;
    shift_seen = scan_shift;
    pending = 1'b1;
  end

  always @(posedge gated_clk) begin
    pulsed = 1'b1;
    if (activity_pkg::armed) begin
      activity_pkg::rows[row].pulses++;
    end
  end

  always @(negedge clk) begin
    if (pending && activity_pkg::armed) begin
      activity_pkg::rows[row].edges++;
      if (shift_seen === 1'b1) begin
        activity_pkg::rows[row].scan_edges++;
        if (!pulsed) begin
          activity_pkg::rows[row].scan_missing++;
          activity_pkg::note($sformatf("%s: no pulse in scan shift", name));
        end
      end else begin
        if (load_seen === 1'b1) begin
          activity_pkg::rows[row].loads++;
        end
        if (load_seen === 1'b1 && !pulsed) begin
          activity_pkg::rows[row].missing++;
          activity_pkg::note($sformatf("%s: load without a pulse", name));
        end
        if (load_seen !== 1'b1 && pulsed) begin
          activity_pkg::rows[row].extra++;
          if (EXACT) begin
            activity_pkg::note($sformatf("%s: pulse without a load", name));
          end
        end
        if (enable_seen !== 1'b1 && pulsed) begin
          activity_pkg::rows[row].outside++;
          activity_pkg::note($sformatf("%s: pulse with its enable low", name));
        end
      end
    end
    pending = 1'b0;
    pulsed = 1'b0;
  end

endmodule

module activity_gate_probe;
  initial activity_pkg::design_gates.push_back($sformatf("%m"));
endmodule

// GATES OF THE SPECIFICATION
// Bound into the top of the design. References start at the top module's name, so they resolve
// upwards from the bound instance.
module activity_monitor;

  logic shift;
  assign shift = bream_ftc.test_mode && bream_ftc.scan_en;

  // The counts start once the core reset has been seen asserted.
  initial activity_pkg::armed = 1'b0;
  always @(posedge bream_ftc.clk_core) begin
    if (bream_ftc.core_rst_n === 1'b0) begin
      activity_pkg::armed = 1'b1;
    end
  end

  // FIFO PORTS
  activity_gate #(.NAME("u_ingress_a.u_ram.u_cg_write_low")) u_a_write_low (
    .clk(bream_ftc.u_ingress_a.u_ram.u_cg_write_low.clk), .gated_clk(bream_ftc.u_ingress_a.u_ram.u_macro_low.wclk),
    .load(bream_ftc.u_ingress_a.u_ram.u_macro_low.wen_in), .enable(bream_ftc.u_ingress_a.in_valid), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_a.u_ram.u_cg_write_high")) u_a_write_high (
    .clk(bream_ftc.u_ingress_a.u_ram.u_cg_write_high.clk), .gated_clk(bream_ftc.u_ingress_a.u_ram.u_macro_high.wclk),
    .load(bream_ftc.u_ingress_a.u_ram.u_macro_high.wen_in), .enable(bream_ftc.u_ingress_a.in_valid), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_a.u_ram.u_cg_read_low")) u_a_read_low (
    .clk(bream_ftc.u_ingress_a.u_ram.u_cg_read_low.clk), .gated_clk(bream_ftc.u_ingress_a.u_ram.u_macro_low.rclk),
    .load(bream_ftc.u_ingress_a.u_ram.u_macro_low.ren_in), .enable(bream_ftc.u_ingress_a.fetch_en), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_a.u_ram.u_cg_read_high")) u_a_read_high (
    .clk(bream_ftc.u_ingress_a.u_ram.u_cg_read_high.clk), .gated_clk(bream_ftc.u_ingress_a.u_ram.u_macro_high.rclk),
    .load(bream_ftc.u_ingress_a.u_ram.u_macro_high.ren_in), .enable(bream_ftc.u_ingress_a.fetch_en), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_b.u_ram.u_cg_write_low")) u_b_write_low (
    .clk(bream_ftc.u_ingress_b.u_ram.u_cg_write_low.clk), .gated_clk(bream_ftc.u_ingress_b.u_ram.u_macro_low.wclk),
    .load(bream_ftc.u_ingress_b.u_ram.u_macro_low.wen_in), .enable(bream_ftc.u_ingress_b.in_valid), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_b.u_ram.u_cg_write_high")) u_b_write_high (
    .clk(bream_ftc.u_ingress_b.u_ram.u_cg_write_high.clk), .gated_clk(bream_ftc.u_ingress_b.u_ram.u_macro_high.wclk),
    .load(bream_ftc.u_ingress_b.u_ram.u_macro_high.wen_in), .enable(bream_ftc.u_ingress_b.in_valid), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_b.u_ram.u_cg_read_low")) u_b_read_low (
    .clk(bream_ftc.u_ingress_b.u_ram.u_cg_read_low.clk), .gated_clk(bream_ftc.u_ingress_b.u_ram.u_macro_low.rclk),
    .load(bream_ftc.u_ingress_b.u_ram.u_macro_low.ren_in), .enable(bream_ftc.u_ingress_b.fetch_en), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_b.u_ram.u_cg_read_high")) u_b_read_high (
    .clk(bream_ftc.u_ingress_b.u_ram.u_cg_read_high.clk), .gated_clk(bream_ftc.u_ingress_b.u_ram.u_macro_high.rclk),
    .load(bream_ftc.u_ingress_b.u_ram.u_macro_high.ren_in), .enable(bream_ftc.u_ingress_b.fetch_en), .scan_shift(shift));

  // SCOREBOARD PORTS
  // Records are written on every header and SACK block and hole slots only where the rules
  // replace their content, each write enable built here again from its terms.
  for (genvar i = 0; i < 8; i++) begin : g_scoreboard
    logic write_load;
    if (i < 4) begin : g_record
      assign write_load = bream_ftc.u_scoreboard.sb_clearing
          || (bream_ftc.u_scoreboard.s3_valid && bream_ftc.u_scoreboard.s3_write);
    end else begin : g_hole
      assign write_load = bream_ftc.u_scoreboard.sb_clearing
          || (bream_ftc.u_scoreboard.s3_valid && bream_ftc.u_scoreboard.s3_write
              && bream_ftc.u_scoreboard.slot_written[(i - 4) / 2][(i - 4) % 2]);
    end

    activity_gate #(.NAME("u_scoreboard.g_ram"), .INDEX(i), .SUFFIX(".u_ram.u_cg_read")) u_read (
      .clk(bream_ftc.u_scoreboard.g_ram[i].u_ram.u_cg_read.clk),
      .gated_clk(bream_ftc.u_scoreboard.g_ram[i].u_ram.u_macro.rclk),
      .load(bream_ftc.u_scoreboard.g_ram[i].u_ram.u_macro.ren_in), .enable(bream_ftc.u_scoreboard.op_valid),
      .scan_shift(shift));
    activity_gate #(.NAME("u_scoreboard.g_ram"), .INDEX(i), .SUFFIX(".u_ram.u_cg_write")) u_write (
      .clk(bream_ftc.u_scoreboard.g_ram[i].u_ram.u_cg_write.clk),
      .gated_clk(bream_ftc.u_scoreboard.g_ram[i].u_ram.u_macro.wclk),
      .load(bream_ftc.u_scoreboard.g_ram[i].u_ram.u_macro.wen_in), .enable(write_load), .scan_shift(shift));
  end

  // INGRESS REGISTERS
  // A type word is written with each FIFO write. A head entry loads with a beat from the SRAM or
  // shifts with a pop.
  activity_gate #(.NAME("u_ingress_a.u_cg_type_memory")) u_a_type (
    .clk(bream_ftc.u_ingress_a.u_cg_type_memory.clk), .gated_clk(bream_ftc.u_ingress_a.u_cg_type_memory.gated_clk),
    .load(bream_ftc.u_ingress_a.u_ram.u_macro_low.wen_in), .enable(bream_ftc.u_ingress_a.in_valid), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_b.u_cg_type_memory")) u_b_type (
    .clk(bream_ftc.u_ingress_b.u_cg_type_memory.clk), .gated_clk(bream_ftc.u_ingress_b.u_cg_type_memory.gated_clk),
    .load(bream_ftc.u_ingress_b.u_ram.u_macro_low.wen_in), .enable(bream_ftc.u_ingress_b.in_valid), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_a.u_cg_head_entries"), .EXACT(1'b0)) u_a_head (
    .clk(bream_ftc.u_ingress_a.u_cg_head_entries.clk), .gated_clk(bream_ftc.u_ingress_a.u_cg_head_entries.gated_clk),
    .load(bream_ftc.u_ingress_a.ram_valid || bream_ftc.head_pop_a),
    .enable(bream_ftc.u_ingress_a.ram_valid || bream_ftc.u_ingress_a.valid[0]), .scan_shift(shift));
  activity_gate #(.NAME("u_ingress_b.u_cg_head_entries"), .EXACT(1'b0)) u_b_head (
    .clk(bream_ftc.u_ingress_b.u_cg_head_entries.clk), .gated_clk(bream_ftc.u_ingress_b.u_cg_head_entries.gated_clk),
    .load(bream_ftc.u_ingress_b.ram_valid || bream_ftc.head_pop_b),
    .enable(bream_ftc.u_ingress_b.ram_valid || bream_ftc.u_ingress_b.valid[0]), .scan_shift(shift));

  // MERGE REGISTERS
  logic merge_load;
  assign merge_load = bream_ftc.u_merge.issue || bream_ftc.u_merge.go_a || bream_ftc.u_merge.go_b;

  activity_gate #(.NAME("u_merge.u_cg_operation"), .EXACT(1'b0)) u_operation (
    .clk(bream_ftc.u_merge.u_cg_operation.clk), .gated_clk(bream_ftc.u_merge.u_cg_operation.gated_clk),
    .load(merge_load), .enable(bream_ftc.u_merge.merge_busy), .scan_shift(shift));
  activity_gate #(.NAME("u_merge.u_cg_marks"), .EXACT(1'b0)) u_marks (
    .clk(bream_ftc.u_merge.u_cg_marks.clk), .gated_clk(bream_ftc.u_merge.u_cg_marks.gated_clk),
    .load(merge_load), .enable(bream_ftc.u_merge.merge_busy), .scan_shift(shift));
  activity_gate #(.NAME("u_merge.u_cg_open_packet"), .EXACT(1'b0)) u_open_packet (
    .clk(bream_ftc.u_merge.u_cg_open_packet.clk), .gated_clk(bream_ftc.u_merge.u_cg_open_packet.gated_clk),
    .load(merge_load), .enable(bream_ftc.u_merge.merge_busy), .scan_shift(shift));

  // FORMATTER STORAGE
  activity_gate #(.NAME("u_formatter.u_cg_even_storage")) u_even (
    .clk(bream_ftc.u_formatter.u_cg_even_storage.clk), .gated_clk(bream_ftc.u_formatter.u_cg_even_storage.gated_clk),
    .load(bream_ftc.u_formatter.even_en), .enable(bream_ftc.u_formatter.even_en), .scan_shift(shift));
  activity_gate #(.NAME("u_formatter.u_cg_odd_storage")) u_odd (
    .clk(bream_ftc.u_formatter.u_cg_odd_storage.clk), .gated_clk(bream_ftc.u_formatter.u_cg_odd_storage.gated_clk),
    .load(bream_ftc.u_formatter.odd_en), .enable(bream_ftc.u_formatter.odd_en), .scan_shift(shift));

  // STATISTICS AND CONFIGURATION
  // These groups reset only while the reset and its copy of one cycle later are both high. The
  // copies are taken here again at each group's clock, and the pulse after a release is a superset
  // extra.
  logic core_reset_copy;
  logic stats_config_reset_copy;
  logic config_reset_copy;

  always @(posedge bream_ftc.u_stats.clk) begin
    core_reset_copy <= bream_ftc.u_stats.core_rst;
    stats_config_reset_copy <= bream_ftc.u_stats.cfg_rst;
  end

  always @(posedge bream_ftc.u_regs.clk) begin
    config_reset_copy <= bream_ftc.u_regs.cfg_rst;
  end

  logic count_reset;
  logic snapshot_reset;
  logic config_reset;
  assign count_reset = bream_ftc.u_stats.core_rst && core_reset_copy;
  assign snapshot_reset = bream_ftc.u_stats.cfg_rst && stats_config_reset_copy;
  assign config_reset = bream_ftc.u_regs.cfg_rst && config_reset_copy;

  // Enables from their terms
  // The design's own enables are not used here, because a gate judged against them can never
  // pulse outside its enable.
  logic        snap_request;
  logic [15:0] count_enable;
  logic        snapshot_enable;
  logic        config_enable;
  assign snap_request = bream_ftc.u_stats.snap_toggle != bream_ftc.u_stats.snap_seen;
  assign count_enable = {16{core_reset_copy || (snap_request && bream_ftc.u_stats.snap_clear)}}
      | bream_ftc.u_stats.inc;
  assign snapshot_enable = stats_config_reset_copy || snap_request;
  assign config_enable = config_reset_copy || bream_ftc.u_regs.write_fire;

  for (genvar n = 0; n < 16; n++) begin : g_stats
    activity_gate #(.NAME("u_stats.g_count"), .INDEX(n), .SUFFIX(".u_cg_count"), .EXACT(1'b0)) u_count (
      .clk(bream_ftc.u_stats.g_count[n].u_cg_count.clk), .gated_clk(bream_ftc.u_stats.g_count[n].u_cg_count.gated_clk),
      .load(count_reset || (bream_ftc.u_stats.snap_start && bream_ftc.u_stats.snap_clear) || bream_ftc.u_stats.inc[n]),
      .enable(count_enable[n]), .scan_shift(shift));
  end

  activity_gate #(.NAME("u_stats.u_cg_snapshot"), .EXACT(1'b0)) u_snapshot (
    .clk(bream_ftc.u_stats.u_cg_snapshot.clk), .gated_clk(bream_ftc.u_stats.u_cg_snapshot.gated_clk),
    .load(snapshot_reset || bream_ftc.u_stats.snap_start), .enable(snapshot_enable),
    .scan_shift(shift));
  activity_gate #(.NAME("u_regs.u_cg_config"), .EXACT(1'b0)) u_config (
    .clk(bream_ftc.u_regs.u_cg_config.clk), .gated_clk(bream_ftc.u_regs.u_cg_config.gated_clk),
    .load(config_reset || bream_ftc.u_regs.write_fire), .enable(config_enable),
    .scan_shift(shift));

  // REPORT
  final begin
    int failures;
    failures = activity_pkg::report();
    if (activity_pkg::bench_failures != 0) begin
      $display("FAIL %0d failures of the activity bench's own checks", activity_pkg::bench_failures);
    end
    if (failures == 0 && activity_pkg::bench_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule

bind bream_ftc activity_monitor u_activity ();
bind ftc_clock_gate activity_gate_probe u_activity_probe ();
