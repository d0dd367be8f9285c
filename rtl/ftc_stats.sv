// Core-domain side of the registers, with the counters, their snapshot and the flow read.
module ftc_stats (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              cfg_rst,            // from the clk_cfg domain, timed

  // EVENT COUNTS
  input  logic [15:0]       stat_inc,

  // STATUS SOURCES
  input  logic              sb_clearing,
  input  logic              tap_a_in_reset,
  input  logic              tap_b_in_reset,

  // REGISTER REQUESTS (clk_cfg)
  input  logic              cfg_enable,
  input  logic [15:0]       cfg_wait_limit,
  input  logic              flow_toggle,
  input  logic [6:0]        flow_conn,
  input  logic              snap_toggle,
  input  logic              snap_clear,

  // REGISTER VALUES (read from clk_cfg)
  output logic              flow_seen,
  output logic              flow_busy,
  output logic              flow_done,
  output logic              flow_error,
  output logic [255:0]      flow_data,
  output logic              snap_seen,
  output logic [15:0][31:0] snapshot,
  output logic [1:0]        status,

  // MERGE AND SCOREBOARD
  output logic              ctrl_enable,
  output logic [15:0]       wait_limit,
  output logic              fr_req,
  output logic [6:0]        fr_conn,
  input  logic              fr_issued,
  input  logic              fr_done,
  input  logic [255:0]      fr_data
);

  logic [15:0]       inc;
  logic [15:0][31:0] count;
  logic              snap_start;
  logic              flow_pending;
  logic              flow_start;
  logic              fr_wait;
  logic              fr_discard;
  logic              fr_active;

  // CONTROL TO THE MERGE
  always_ff @(posedge clk) begin
    ctrl_enable <= cfg_enable;
    wait_limit <= cfg_wait_limit;
  end

  // STATUS
  always_ff @(posedge clk) begin
    status[0] <= core_rst | sb_clearing;
    status[1] <= tap_a_in_reset | tap_b_in_reset;
  end

  // COUNTERS
  // The requests from clk_cfg are toggles, so each is taken exactly once whatever the phase
  // of the two clocks. Both toggles return to zero together in a clk_cfg reset.
  assign snap_start = (snap_toggle != snap_seen) & ~cfg_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inc <= '0;
    end else begin
      inc <= stat_inc;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (core_rst) begin
        count[n] <= '0;
      end else if (snap_start && snap_clear) begin
        count[n] <= {31'd0, inc[n]};
      end else begin
        count[n] <= count[n] + {31'd0, inc[n]};
      end
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      snap_seen <= 1'b0;
      snapshot <= '0;
    end else if (snap_start) begin
      snap_seen <= snap_toggle;
      snapshot <= count;
    end
  end

  // FLOW READ REQUEST
  // A new command waits while a read whose result was dropped by a clk_cfg reset is still
  // in flight, so that the merge never holds two flow reads.
  assign fr_active = fr_req | fr_wait;
  assign flow_pending = (flow_toggle != flow_seen) & ~cfg_rst;
  assign flow_start = flow_pending & ~fr_active;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fr_req <= 1'b0;
      fr_wait <= 1'b0;
      fr_discard <= 1'b0;
    end else begin
      if (flow_start) begin
        fr_req <= 1'b1;
        fr_conn <= flow_conn;
      end else if (fr_issued) begin
        fr_req <= 1'b0;
      end

      if (fr_issued) begin
        fr_wait <= 1'b1;
      end else if (fr_done) begin
        fr_wait <= 1'b0;
      end

      // A clk_cfg reset lets the read finish here and drops its result.
      if (cfg_rst && fr_active) begin
        fr_discard <= 1'b1;
      end else if (!fr_active) begin
        fr_discard <= 1'b0;
      end
    end
  end

  // FLOW READ RESULT
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      flow_seen <= 1'b0;
      flow_busy <= 1'b0;
      flow_done <= 1'b0;
      flow_error <= 1'b0;
      flow_data <= '0;
    end else if (core_rst) begin
      if (flow_pending || flow_busy) begin
        flow_seen <= flow_toggle;
        flow_busy <= 1'b0;
        flow_done <= 1'b1;
        flow_error <= 1'b1;
        flow_data <= '0;
      end
    end else if (flow_start) begin
      flow_seen <= flow_toggle;
      flow_busy <= 1'b1;
      flow_done <= 1'b0;
      flow_error <= 1'b0;
    end else if (fr_wait && fr_done && flow_busy && !fr_discard) begin
      flow_busy <= 1'b0;
      flow_done <= 1'b1;
      flow_data <= fr_data;
    end
  end

endmodule
