// Bream-FTC top level, a dual-tap FCIP tunnel correlator.
module bream_ftc #(
  parameter int HOLES = 2
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_tap,
  input  logic         clk_cfg,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         tap_rst_n,
  input  logic         cfg_rst_n,

  // TAP A
  input  logic [127:0] tap_a_data,
  input  logic [14:0]  tap_a_type,
  input  logic         tap_a_valid,
  output logic         tap_a_ready,

  // TAP B
  input  logic [127:0] tap_b_data,
  input  logic [14:0]  tap_b_type,
  input  logic         tap_b_valid,
  output logic         tap_b_ready,

  // EVENTS
  output logic [127:0] evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  // AXI4-LITE
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic clk_core_i;
  logic clk_tap_i;
  logic clk_cfg_i;
  logic core_rst;
  logic tap_rst;
  logic cfg_rst;

  logic         head_valid_a;
  logic [127:0] head_data_a;
  logic [14:0]  head_type_a;
  logic         next_valid_a;
  logic [127:0] next_data_a;
  logic [14:0]  next_type_a;
  logic         head_pop_a;
  logic         tap_a_in_reset;

  logic         head_valid_b;
  logic [127:0] head_data_b;
  logic [14:0]  head_type_b;
  logic         next_valid_b;
  logic [127:0] next_data_b;
  logic [14:0]  next_type_b;
  logic         head_pop_b;
  logic         tap_b_in_reset;

  logic         op_valid;
  logic [1:0]   op_kind;
  logic         op_tap;
  logic [7:0]   op_flow;
  logic [3:0]   op_flags;
  logic [47:0]  op_ts;
  logic [127:0] op_data;
  logic         op_retire;

  logic         ev0_valid;
  logic [127:0] ev0_data;
  logic         ev1_valid;
  logic [127:0] ev1_data;
  logic [4:0]   fmt_free;
  logic         sb_clearing;

  logic         ctrl_enable;
  logic [15:0]  wait_limit;
  logic         fr_req;
  logic [6:0]   fr_conn;
  logic         fr_issued;
  logic         fr_done;
  logic [255:0] fr_data;

  logic [15:0]  merge_stat_inc;
  logic [13:5]  sb_stat_inc;
  logic         fmt_stat_sent;
  logic [15:0]  stat_inc;

  logic              cfg_enable;
  logic [15:0]       cfg_wait_limit;
  logic              flow_toggle;
  logic [6:0]        flow_conn;
  logic              snap_toggle;
  logic              snap_clear;
  logic              flow_seen;
  logic              flow_busy;
  logic              flow_done;
  logic              flow_error;
  logic [255:0]      flow_data;
  logic              snap_seen;
  logic [15:0][31:0] snapshot;
  logic [1:0]        status;

  logic unused_inputs;

  // CLOCKS AND RESETS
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

  // INGRESS
  ftc_ingress u_ingress_a (
    .clk_tap      (clk_tap_i),
    .tap_rst      (tap_rst),
    .tap_data     (tap_a_data),
    .tap_type     (tap_a_type),
    .tap_valid    (tap_a_valid),
    .tap_ready    (tap_a_ready),
    .clk_core     (clk_core_i),
    .core_rst     (core_rst),
    .sb_clearing  (sb_clearing),
    .head_valid   (head_valid_a),
    .head_data    (head_data_a),
    .head_type    (head_type_a),
    .next_valid   (next_valid_a),
    .next_data    (next_data_a),
    .next_type    (next_type_a),
    .head_pop     (head_pop_a),
    .tap_in_reset (tap_a_in_reset)
  );

  ftc_ingress u_ingress_b (
    .clk_tap      (clk_tap_i),
    .tap_rst      (tap_rst),
    .tap_data     (tap_b_data),
    .tap_type     (tap_b_type),
    .tap_valid    (tap_b_valid),
    .tap_ready    (tap_b_ready),
    .clk_core     (clk_core_i),
    .core_rst     (core_rst),
    .sb_clearing  (sb_clearing),
    .head_valid   (head_valid_b),
    .head_data    (head_data_b),
    .head_type    (head_type_b),
    .next_valid   (next_valid_b),
    .next_data    (next_data_b),
    .next_type    (next_type_b),
    .head_pop     (head_pop_b),
    .tap_in_reset (tap_b_in_reset)
  );

  // MERGE
  ftc_merge u_merge (
    .clk          (clk_core_i),
    .core_rst     (core_rst),
    .head_valid_a (head_valid_a),
    .head_data_a  (head_data_a),
    .head_type_a  (head_type_a),
    .next_valid_a (next_valid_a),
    .next_data_a  (next_data_a),
    .next_type_a  (next_type_a),
    .head_pop_a   (head_pop_a),
    .head_valid_b (head_valid_b),
    .head_data_b  (head_data_b),
    .head_type_b  (head_type_b),
    .next_valid_b (next_valid_b),
    .next_data_b  (next_data_b),
    .next_type_b  (next_type_b),
    .head_pop_b   (head_pop_b),
    .ctrl_enable  (ctrl_enable),
    .wait_limit   (wait_limit),
    .sb_clearing  (sb_clearing),
    .fmt_free     (fmt_free),
    .op_retire    (op_retire),
    .fr_req       (fr_req),
    .fr_conn      (fr_conn),
    .fr_issued    (fr_issued),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_tap       (op_tap),
    .op_flow      (op_flow),
    .op_flags     (op_flags),
    .op_ts        (op_ts),
    .op_data      (op_data),
    .stat_inc     (merge_stat_inc)
  );

  // SCOREBOARD
  ftc_scoreboard #(
    .HOLES (HOLES)
  ) u_scoreboard (
    .clk         (clk_core_i),
    .core_rst    (core_rst),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_tap      (op_tap),
    .op_flow     (op_flow),
    .op_flags    (op_flags),
    .op_ts       (op_ts),
    .op_data     (op_data),
    .ev0_valid   (ev0_valid),
    .ev0_data    (ev0_data),
    .ev1_valid   (ev1_valid),
    .ev1_data    (ev1_data),
    .op_retire   (op_retire),
    .fr_done     (fr_done),
    .fr_data     (fr_data),
    .stat_inc    (sb_stat_inc),
    .sb_clearing (sb_clearing)
  );

  // FORMATTER
  ftc_formatter u_formatter (
    .clk       (clk_core_i),
    .core_rst  (core_rst),
    .ev0_valid (ev0_valid),
    .ev0_data  (ev0_data),
    .ev1_valid (ev1_valid),
    .ev1_data  (ev1_data),
    .fmt_free  (fmt_free),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .stat_sent (fmt_stat_sent)
  );

  // STATISTICS
  assign stat_inc = {merge_stat_inc[15:14], sb_stat_inc, fmt_stat_sent, merge_stat_inc[3:0]};

  ftc_stats u_stats (
    .clk            (clk_core_i),
    .core_rst       (core_rst),
    .cfg_rst        (cfg_rst),
    .stat_inc       (stat_inc),
    .sb_clearing    (sb_clearing),
    .tap_a_in_reset (tap_a_in_reset),
    .tap_b_in_reset (tap_b_in_reset),
    .cfg_enable     (cfg_enable),
    .cfg_wait_limit (cfg_wait_limit),
    .flow_toggle    (flow_toggle),
    .flow_conn      (flow_conn),
    .snap_toggle    (snap_toggle),
    .snap_clear     (snap_clear),
    .flow_seen      (flow_seen),
    .flow_busy      (flow_busy),
    .flow_done      (flow_done),
    .flow_error     (flow_error),
    .flow_data      (flow_data),
    .snap_seen      (snap_seen),
    .snapshot       (snapshot),
    .status         (status),
    .ctrl_enable    (ctrl_enable),
    .wait_limit     (wait_limit),
    .fr_req         (fr_req),
    .fr_conn        (fr_conn),
    .fr_issued      (fr_issued),
    .fr_done        (fr_done),
    .fr_data        (fr_data)
  );

  // REGISTERS
  ftc_regs u_regs (
    .clk            (clk_cfg_i),
    .cfg_rst        (cfg_rst),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .cfg_enable     (cfg_enable),
    .cfg_wait_limit (cfg_wait_limit),
    .flow_toggle    (flow_toggle),
    .flow_conn      (flow_conn),
    .snap_toggle    (snap_toggle),
    .snap_clear     (snap_clear),
    .flow_seen      (flow_seen),
    .flow_busy      (flow_busy),
    .flow_done      (flow_done),
    .flow_error     (flow_error),
    .flow_data      (flow_data),
    .snap_seen      (snap_seen),
    .snapshot       (snapshot),
    .status         (status)
  );

  // SCAN OUTPUTS
  // The chain ends are connected to these gates by scan stitching, and scan_in stays open until then.
  assign unused_inputs = ^{scan_in, merge_stat_inc[13:4]};

  ftc_scan_out_gate u_scan_out_gate_0 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[0])
  );

  ftc_scan_out_gate u_scan_out_gate_1 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[1])
  );

  ftc_scan_out_gate u_scan_out_gate_2 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[2])
  );

  ftc_scan_out_gate u_scan_out_gate_3 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[3])
  );

  ftc_scan_out_gate u_scan_out_gate_4 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[4])
  );

  ftc_scan_out_gate u_scan_out_gate_5 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[5])
  );

  ftc_scan_out_gate u_scan_out_gate_6 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[6])
  );

  ftc_scan_out_gate u_scan_out_gate_7 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[7])
  );

  ftc_scan_out_gate u_scan_out_gate_8 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[8])
  );

  ftc_scan_out_gate u_scan_out_gate_9 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[9])
  );

  ftc_scan_out_gate u_scan_out_gate_10 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[10])
  );

  ftc_scan_out_gate u_scan_out_gate_11 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[11])
  );

  ftc_scan_out_gate u_scan_out_gate_12 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[12])
  );

  ftc_scan_out_gate u_scan_out_gate_13 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[13])
  );

  ftc_scan_out_gate u_scan_out_gate_14 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[14])
  );

  ftc_scan_out_gate u_scan_out_gate_15 (
    .test_mode (test_mode),
    .chain_end (1'b0),
    .scan_out  (scan_out[15])
  );

endmodule
