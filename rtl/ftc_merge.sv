// Timestamp merge of the two taps into one operation per core cycle.
module ftc_merge
  import ftc_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,

  // TAP A HEAD
  input  logic         head_valid_a,
  input  logic [127:0] head_data_a,
  input  logic [14:0]  head_type_a,
  input  logic         next_valid_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] next_data_a,     // timestamp bits only
  input  logic [14:0]  next_type_a,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_pop_a,

  // TAP B HEAD
  input  logic         head_valid_b,
  input  logic [127:0] head_data_b,
  input  logic [14:0]  head_type_b,
  input  logic         next_valid_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] next_data_b,     // timestamp bits only
  input  logic [14:0]  next_type_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_pop_b,

  // CONTROL
  input  logic         ctrl_enable,
  input  logic [15:0]  wait_limit,
  input  logic         sb_clearing,
  input  logic [4:0]   fmt_free,
  input  logic         op_retire,
  input  logic         fr_req,
  input  logic [6:0]   fr_conn,
  output logic         fr_issued,

  // OPERATION REGISTER
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic         op_tap,
  output logic [7:0]   op_flow,
  output logic [3:0]   op_flags,
  output logic [47:0]  op_ts,
  output logic [127:0] op_data,
  output logic [15:0]  stat_inc
);

  localparam logic [1:0] KIND_HEARTBEAT = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_SACK = 2'd2;

  // Strict order of 48-bit timestamps: later is within half the range ahead.
  function automatic logic strictly_later(input logic [47:0] value, input logic [47:0] base);
    logic [47:0] diff;
    diff = value - base;
    return !diff[47] && (diff[46:0] != '0);
  endfunction

  // STATE
  logic        known_a;           // head present and compared in the last cycle
  logic        known_b;
  logic        a_first;           // registered compare of the two heads
  logic        mark_ok_a;         // B's time mark is later than A's head
  logic        mark_ok_b;
  logic        timed_out_a;
  logic        timed_out_b;
  logic        mark_valid_a;
  logic        mark_valid_b;
  logic [47:0] mark_a;
  logic [47:0] mark_b;
  logic        open_a;
  logic        open_b;
  logic [7:0]  open_flow;
  logic [47:0] open_ts;
  logic [15:0] wait_count;
  logic [3:0]  in_flight;

  // HEAD FIELDS
  logic        vis_a;
  logic        vis_b;
  logic [1:0]  kind_a;
  logic [1:0]  kind_b;
  logic [47:0] ts_a;
  logic [47:0] ts_b;
  logic [47:0] next_ts_a;
  logic [47:0] next_ts_b;
  logic        stray_a;
  logic        stray_b;

  assign vis_a = known_a && head_valid_a;
  assign vis_b = known_b && head_valid_b;
  assign kind_a = head_type_a[1:0];
  assign kind_b = head_type_b[1:0];
  assign ts_a = head_data_a[47:0];
  assign ts_b = head_data_b[47:0];
  assign next_ts_a = next_data_a[47:0];
  assign next_ts_b = next_data_b[47:0];
  assign stray_a = vis_a && kind_a[1];
  assign stray_b = vis_b && kind_b[1];

  // ISSUE GATE
  logic [5:0] reserved;
  logic       room;
  logic       gate;

  assign reserved = {1'b0, in_flight, 1'b0} + 6'd2;
  assign room = {1'b0, fmt_free} >= reserved;
  assign gate = ctrl_enable && !sb_clearing && room;

  // SELECT
  logic open_any;
  logic own_vis;
  logic [1:0] own_kind;
  logic own_last;
  logic take_flow;
  logic take_open;
  logic open_sack;
  logic open_stray;
  logic open_close;
  logic tap_step;
  logic take_stray_a;
  logic take_stray_b;
  logic free_step;
  logic go_a;
  logic go_b;
  logic acted;
  logic waiting;
  logic limit_hit;
  logic pop_a;
  logic pop_b;
  logic [16:0] wait_count_inc;

  assign open_any = open_a || open_b;
  assign own_vis = open_b ? vis_b : vis_a;
  assign own_kind = open_b ? kind_b : kind_a;
  assign own_last = open_b ? head_type_b[2] : head_type_a[2];

  assign take_flow = gate && fr_req;
  assign tap_step = gate && !fr_req;
  assign take_open = tap_step && open_any && own_vis;
  assign open_sack = take_open && own_kind == KIND_SACK;
  assign open_stray = take_open && own_kind == 2'd3;
  assign open_close = take_open && !own_kind[1];
  assign take_stray_a = tap_step && !open_any && stray_a;
  assign take_stray_b = tap_step && !open_any && !stray_a && stray_b;
  assign free_step = tap_step && !open_any && !stray_a && !stray_b;

  // The loop: a small select of registered compare bits.
  assign go_a = free_step && vis_a && ((vis_b && a_first) || mark_ok_a || (timed_out_b && !vis_b));
  assign go_b = free_step && vis_b && !go_a && ((vis_a && !a_first) || mark_ok_b || (timed_out_a && !vis_a));

  assign pop_a = (open_a && (open_sack || open_stray)) || take_stray_a || go_a;
  assign pop_b = (open_b && (open_sack || open_stray)) || take_stray_b || go_b;
  assign head_pop_a = pop_a;
  assign head_pop_b = pop_b;

  // WAIT LIMIT
  // Only one tap can have a visible head while nothing acts, because two free
  // heads always give one that goes.
  assign acted = take_open || take_stray_a || take_stray_b || go_a || go_b;
  assign waiting = tap_step && !acted && (vis_a || vis_b);
  assign wait_count_inc = {1'b0, wait_count} + 17'd1;
  assign limit_hit = waiting && wait_limit != '0 && wait_count_inc >= {1'b0, wait_limit};

  always_ff @(posedge clk) begin
    if (core_rst || acted || limit_hit) begin
      wait_count <= '0;
    end else if (waiting && wait_count != '1) begin
      wait_count <= wait_count_inc[15:0];
    end
  end

  // EARLY COMPARES
  // A pop makes the popped tap's next entry its head, so the head compare is
  // also made against each next entry. A go moves that tap's time mark to its
  // head, which the head compare already covers.
  logic a_first_hh;
  logic a_first_nh;
  logic a_first_hn;
  logic b_later_hh;

  assign a_first_hh = !strictly_later(ts_a, ts_b);
  assign a_first_nh = !strictly_later(next_ts_a, ts_b);
  assign a_first_hn = !strictly_later(ts_a, next_ts_b);
  assign b_later_hh = strictly_later(ts_b, ts_a);

  always_ff @(posedge clk) begin
    if (pop_a) begin
      a_first <= a_first_nh;
    end else if (pop_b) begin
      a_first <= a_first_hn;
    end else begin
      a_first <= a_first_hh;
    end
  end

  always_ff @(posedge clk) begin
    if (go_b) begin
      mark_ok_a <= b_later_hh;
    end else if (pop_a) begin
      mark_ok_a <= mark_valid_b && strictly_later(mark_b, next_ts_a);
    end else begin
      mark_ok_a <= mark_valid_b && strictly_later(mark_b, ts_a);
    end
  end

  always_ff @(posedge clk) begin
    if (go_a) begin
      mark_ok_b <= !a_first_hh;
    end else if (pop_b) begin
      mark_ok_b <= mark_valid_a && strictly_later(mark_a, next_ts_b);
    end else begin
      mark_ok_b <= mark_valid_a && strictly_later(mark_a, ts_b);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      known_a <= 1'b0;
      known_b <= 1'b0;
    end else begin
      known_a <= pop_a ? next_valid_a : head_valid_a;
      known_b <= pop_b ? next_valid_b : head_valid_b;
    end
  end

  // TIME MARKS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      mark_valid_a <= 1'b0;
      mark_valid_b <= 1'b0;
    end else begin
      mark_valid_a <= mark_valid_a || go_a;
      mark_valid_b <= mark_valid_b || go_b;
    end
  end

  always_ff @(posedge clk) begin
    if (go_a) begin
      mark_a <= ts_a;
    end
    if (go_b) begin
      mark_b <= ts_b;
    end
  end

  // TIMED-OUT FLAGS
  // The wait limit releases the only visible head, so the timed-out tap is
  // the other one.
  always_ff @(posedge clk) begin
    if (core_rst || vis_a) begin
      timed_out_a <= 1'b0;
    end else if (limit_hit) begin
      timed_out_a <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || vis_b) begin
      timed_out_b <= 1'b0;
    end else if (limit_hit) begin
      timed_out_b <= 1'b1;
    end
  end

  // OPEN PACKET
  // The wait limit also closes a packet whose tap has gone quiet, so that
  // the other tap's head can go.
  logic open_end;
  logic opens_a;
  logic opens_b;

  assign open_end = (open_sack && own_last) || open_close || limit_hit;
  assign opens_a = go_a && kind_a == KIND_HEADER && !head_type_a[2];
  assign opens_b = go_b && kind_b == KIND_HEADER && !head_type_b[2];

  always_ff @(posedge clk) begin
    if (core_rst || open_end) begin
      open_a <= 1'b0;
      open_b <= 1'b0;
    end else begin
      open_a <= open_a || opens_a;
      open_b <= open_b || opens_b;
    end
  end

  always_ff @(posedge clk) begin
    if (opens_a) begin
      open_flow <= head_type_a[10:3];
      open_ts <= ts_a;
    end else if (opens_b) begin
      open_flow <= head_type_b[10:3];
      open_ts <= ts_b;
    end
  end

  // OPERATION
  logic         header_a;
  logic         header_b;
  logic         issue;
  logic         source_b;
  logic [127:0] source_data;
  logic [1:0]   source_kind;
  logic [3:0]   source_flags;
  logic [7:0]   source_flow;
  logic [3:0]   error_code;
  logic [31:0]  error_reason;
  logic [1:0]   kind_next;

  assign header_a = go_a && kind_a == KIND_HEADER;
  assign header_b = go_b && kind_b == KIND_HEADER;
  assign issue = take_flow || take_open || take_stray_a || take_stray_b || header_a || header_b || limit_hit;
  assign fr_issued = take_flow;

  always_comb begin
    if (open_any) begin
      source_b = own_vis ? open_b : !open_b;
    end else if (stray_a || go_a) begin
      source_b = 1'b0;
    end else if (stray_b || go_b) begin
      source_b = 1'b1;
    end else begin
      source_b = !vis_a;
    end
  end

  assign source_data = source_b ? head_data_b : head_data_a;
  assign source_kind = source_b ? kind_b : kind_a;
  assign source_flags = source_b ? head_type_b[14:11] : head_type_a[14:11];
  assign source_flow = source_kind == KIND_HEARTBEAT ? 8'd0 : (source_b ? head_type_b[10:3] : head_type_a[10:3]);

  always_comb begin
    if (limit_hit) begin
      error_code = EV_ORDERING;
      error_reason = 32'd0;
    end else if (open_close) begin
      error_code = EV_DESCRIPTOR;
      error_reason = 32'd3;
    end else if (source_kind == KIND_SACK) begin
      error_code = EV_DESCRIPTOR;
      error_reason = 32'd1;
    end else begin
      error_code = EV_DESCRIPTOR;
      error_reason = 32'd2;
    end
  end

  always_comb begin
    if (take_flow) begin
      kind_next = OP_FLOW_READ;
    end else if (open_sack) begin
      kind_next = OP_SACK;
    end else if (header_a || header_b) begin
      kind_next = OP_HEADER;
    end else begin
      kind_next = OP_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_kind <= kind_next;
      op_tap <= source_b;
      op_flags <= 4'd0;
      case (kind_next)
        OP_FLOW_READ: begin
          op_tap <= 1'b0;
          op_flow <= {1'b0, fr_conn};
          op_ts <= '0;
          op_data <= '0;
        end
        OP_SACK: begin
          op_flow <= open_flow;
          op_ts <= open_ts;
          op_data <= source_data;
        end
        OP_HEADER: begin
          op_flow <= source_flow;
          op_flags <= source_flags;
          op_ts <= source_data[47:0];
          op_data <= source_data;
        end
        default: begin
          op_flow <= source_flow;
          op_ts <= source_data[47:0];
          op_data <= {92'd0, error_reason, error_code};
        end
      endcase
    end
  end

  // OPERATIONS IN FLIGHT
  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {3'd0, issue} - {3'd0, op_retire};
    end
  end

  // STATISTICS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stat_inc <= '0;
    end else begin
      stat_inc <= '0;
      stat_inc[0] <= header_a || header_b || open_sack;
      stat_inc[1] <= header_a || header_b;
      stat_inc[2] <= open_sack;
      stat_inc[3] <= (go_a && kind_a == KIND_HEARTBEAT) || (go_b && kind_b == KIND_HEARTBEAT);
      stat_inc[14] <= pop_a;
      stat_inc[15] <= pop_b;
    end
  end

  // CHECKS
  one_pop : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(pop_a && pop_b));
  one_open : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(open_a && open_b));

endmodule
