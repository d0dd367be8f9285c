// Scoreboard pipeline that reads, checks and rewrites one connection entry per cycle.
module ftc_scoreboard
  import ftc_pkg::*;
#(
  parameter int HOLES = 2
) (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic         op_tap,
  input  logic [7:0]   op_flow,
  input  logic [3:0]   op_flags,
  input  logic [47:0]  op_ts,
  input  logic [127:0] op_data,

  output logic         ev0_valid,
  output logic [127:0] ev0_data,
  output logic         ev1_valid,
  output logic [127:0] ev1_data,
  output logic         op_retire,

  output logic         fr_done,
  output logic [255:0] fr_data,
  output logic [13:5]  stat_inc,    // counter n for event code n - 4
  output logic         sb_clearing
);

  localparam int RAMS = 4 + 2 * HOLES;

  typedef struct packed {
    hole_slot_t [1:0][HOLES-1:0] slot;
    flow_record_t [1:0]          record;
  } entry_t;

  // ENTRY ORIENTATION
  function automatic entry_t flip(input entry_t entry, input logic swap);
    flip = entry;
    if (swap) begin
      flip.record[0] = entry.record[1];
      flip.record[1] = entry.record[0];
      flip.slot[0] = entry.slot[1];
      flip.slot[1] = entry.slot[0];
    end
  endfunction

  // RECORD CLEAR AND WRITE ADDRESS
  // The write address counts through the record clear and otherwise follows S2,
  // so the SRAM write address comes straight from a register.
  logic [6:0] write_addr;
  logic [7:0] s2_flow;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sb_clearing <= 1'b1;
      write_addr <= '0;
    end else if (sb_clearing) begin
      write_addr <= write_addr + 7'd1;
      if (write_addr == 7'd127) begin
        sb_clearing <= 1'b0;
      end
    end else begin
      write_addr <= s2_flow[6:0];
    end
  end

  // S1 OPERATION REGISTER
  logic         s1_valid;
  logic         s1_write;
  logic [1:0]   s1_kind;
  logic         s1_tap;
  logic [7:0]   s1_flow;
  logic [3:0]   s1_flags;
  logic [47:0]  s1_ts;
  logic [127:0] s1_data;
  logic [2:0]   s1_match;    // older operation 1, 2 or 3 ahead on this connection
  logic         s1_dir;

  logic         s2_valid;
  logic         s2_write;
  logic         s3_valid;
  logic         s3_write;
  logic [7:0]   s3_flow;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
      s1_write <= 1'b0;
      s1_dir <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s1_write <= op_valid && (op_kind == OP_HEADER || op_kind == OP_SACK);
      if (op_valid) begin
        s1_dir <= op_flow[7];
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= op_kind;
    s1_tap <= op_tap;
    s1_flow <= op_flow;
    s1_flags <= op_flags;
    s1_ts <= op_ts;
    s1_data <= op_data;
    s1_match[0] <= s1_write && s1_flow[6:0] == op_flow[6:0];
    s1_match[1] <= s2_write && s2_flow[6:0] == op_flow[6:0];
    s1_match[2] <= s3_write && s3_flow[6:0] == op_flow[6:0];
  end

  // S1 FIELD DECODE
  logic         s1_syn;
  logic         s1_fin;
  logic [15:0]  s1_length;
  logic [31:0]  s1_seq;
  logic [31:0]  s1_ack;
  logic [31:0]  s1_end;

  assign s1_syn = s1_flags[FLAG_SYN];
  assign s1_fin = s1_flags[FLAG_FIN];
  assign s1_length = s1_data[127:112];

  // A SACK block travels in the ack and end fields, an error value in the seq field.
  always_comb begin
    s1_seq = s1_data[79:48];
    s1_ack = s1_data[111:80];
    s1_end = s1_data[79:48] + {16'd0, s1_length} + {31'd0, s1_syn} + {31'd0, s1_fin};
    if (s1_kind == OP_SACK) begin
      s1_ack = s1_data[31:0];
      s1_end = s1_data[63:32];
    end
    if (s1_kind == OP_ERROR) begin
      s1_seq = s1_data[35:4];
    end
  end

  // S2 OPERATION REGISTER
  logic [1:0]   s2_kind;
  logic         s2_tap;
  logic [3:0]   s2_flags;
  logic [47:0]  s2_ts;
  logic [31:0]  s2_seq;
  logic [31:0]  s2_ack;
  logic [31:0]  s2_end;
  logic         s2_empty;
  logic [3:0]   s2_error_code;
  logic [3:0]   s2_select;    // S3, history 1, history 2, SRAM
  logic         s2_dir;
  entry_t       s2_ram;
  logic [RAMS*64-1:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_write;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_tap <= s1_tap;
    s2_flow <= s1_flow;
    s2_flags <= s1_flags;
    s2_ts <= s1_ts;
    s2_seq <= s1_seq;
    s2_ack <= s1_ack;
    s2_end <= s1_end;
    s2_empty <= s1_length == 16'd0 && !s1_syn && !s1_fin;
    s2_error_code <= s1_data[3:0];
    s2_select[0] <= s1_match[0];
    s2_select[1] <= s1_match[1] && !s1_match[0];
    s2_select[2] <= s1_match[2] && !s1_match[1] && !s1_match[0];
    s2_select[3] <= s1_match == 3'b000;
    s2_dir <= s1_dir;
    s2_ram <= flip(entry_t'(ram_read_data), s1_dir);
  end

  // S2 CANDIDATE COMPARES
  // Every candidate entry is compared in parallel and only the results are
  // selected, so the forwarding mux stays out of the compare path of the loop.
  // All candidates hold record 0 and slots 0 of the direction in S2 (s2_dir).
  entry_t s3_entry;
  entry_t history1;
  entry_t history2;
  entry_t [3:0] candidate;
  entry_compare_t [3:0] candidate_compare;

  assign candidate[0] = s3_entry;
  assign candidate[1] = history1;
  assign candidate[2] = history2;
  assign candidate[3] = s2_ram;

  for (genvar s = 0; s < 4; s++) begin : g_compare
    logic [HOLES-1:0][1:0] own_state;
    logic [HOLES-1:0][1:0] other_state;

    for (genvar k = 0; k < HOLES; k++) begin : g_state
      assign own_state[k] = candidate[s].record[0].slot_state[2*k +: 2];
      assign other_state[k] = candidate[s].record[1].slot_state[2*k +: 2];
    end

    ftc_sb_compare #(
      .HOLES (HOLES)
    ) u_compare (
      .op_seq          (s2_seq),
      .op_ack          (s2_ack),
      .op_end          (s2_end),
      .own_nxt         (candidate[s].record[0].nxt),
      .own_cum_ack     (candidate[s].record[0].cum_ack),
      .own_state       (own_state),
      .own_slot        (candidate[s].slot[0]),
      .other_cum_ack   (candidate[s].record[1].cum_ack),
      .other_sack_high (candidate[s].record[1].sack_high),
      .other_state     (other_state),
      .other_slot      (candidate[s].slot[1]),
      .result          (candidate_compare[s])
    );
  end

  // S2 ENTRY SELECT
  entry_t s2_entry;
  entry_compare_t s2_compare;

  always_comb begin
    s2_entry = '0;
    s2_compare = '0;
    for (int s = 0; s < 4; s++) begin
      s2_entry = s2_entry | ({$bits(entry_t){s2_select[s]}} & candidate[s]);
      s2_compare = s2_compare | ({$bits(entry_compare_t){s2_select[s]}} & candidate_compare[s]);
    end
  end

  // S2 RULES
  flow_record_t [1:0]          rules_record;
  hole_slot_t [1:0][HOLES-1:0] rules_slot;
  logic [3:0]                  rules_data_code;
  logic [3:0]                  rules_ack_code;
  logic [31:0]                 rules_old_nxt;
  hole_slot_t                  rules_rtt_sample;

  ftc_sb_rules #(
    .HOLES (HOLES)
  ) u_rules (
    .op_kind       (s2_kind),
    .op_flags      (s2_flags),
    .op_seq        (s2_seq),
    .op_ack        (s2_ack),
    .op_end        (s2_end),
    .op_empty      (s2_empty),
    .op_time       (s2_ts[31:0]),
    .op_error_code (s2_error_code),
    .record_in     (s2_entry.record),
    .slot_in       (s2_entry.slot),
    .compare       (s2_compare),
    .record_out    (rules_record),
    .slot_out      (rules_slot),
    .data_code     (rules_data_code),
    .ack_code      (rules_ack_code),
    .old_nxt       (rules_old_nxt),
    .rtt_sample    (rules_rtt_sample)
  );

  // S3 REGISTER
  // The entries move to the orientation of the operation entering S2.
  logic         turn;

  assign turn = s2_dir ^ s1_dir;

  logic [1:0]   s3_kind;
  logic         s3_tap;
  logic [47:0]  s3_ts;
  logic [31:0]  s3_seq;
  logic [31:0]  s3_ack;
  logic [31:0]  s3_end;
  logic [3:0]   s3_data_code;
  logic [3:0]   s3_ack_code;
  logic [31:0]  s3_old_nxt;
  hole_slot_t   s3_rtt_sample;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s3_valid <= 1'b0;
      s3_write <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_write <= s2_write;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_tap <= s2_tap;
    s3_flow <= s2_flow;
    s3_ts <= s2_ts;
    s3_seq <= s2_seq;
    s3_ack <= s2_ack;
    s3_end <= s2_end;
    s3_entry <= flip({rules_slot, rules_record}, turn);
    s3_data_code <= rules_data_code;
    s3_ack_code <= rules_ack_code;
    s3_old_nxt <= rules_old_nxt;
    s3_rtt_sample <= rules_rtt_sample;
  end

  // ENTRY HISTORY
  always_ff @(posedge clk) begin
    history1 <= flip(s3_entry, turn);
    history2 <= flip(history1, turn);
  end

  // SCOREBOARD SRAMS
  logic [RAMS*64-1:0] ram_write_data;
  logic               ram_write_en;
  entry_t             s3_written;

  assign s3_written = flip(s3_entry, s2_dir);
  assign ram_write_data = s3_written & {$bits(entry_t){!sb_clearing}};
  assign ram_write_en = sb_clearing || (s3_valid && s3_write);

  for (genvar i = 0; i < RAMS; i++) begin : g_ram
    ftc_sb_ram u_ram (
      .clk        (clk),
      .read_addr  (op_flow[6:0]),
      .read_en    (op_valid),
      .read_data  (ram_read_data[64*i +: 64]),
      .write_addr (write_addr),
      .write_en   (ram_write_en),
      .write_data (ram_write_data[64*i +: 64])
    );
  end

  // FLOW READ RESULT
  assign fr_done = s3_valid && s3_kind == OP_FLOW_READ;
  assign fr_data = s3_written.record;

  // S3 EVENT BUILD
  logic         loss_values;
  logic [31:0]  data_a;
  logic [31:0]  data_b;
  logic [31:0]  ack_a;
  logic [31:0]  ack_b;
  logic [127:0] data_event;
  logic [127:0] ack_event;
  logic         has_data_event;
  logic         has_ack_event;

  assign loss_values = s3_data_code == EV_LOSS || s3_data_code == EV_OVERFLOW;

  always_comb begin
    data_a = s3_seq;
    data_b = s3_end;
    if (loss_values) begin
      data_a = s3_old_nxt;
      data_b = s3_seq;
    end
    if (s3_kind == OP_ERROR) begin
      data_b = '0;
    end
  end

  always_comb begin
    ack_a = s3_ack;
    ack_b = 32'd3;
    if (s3_ack_code == EV_RTT) begin
      ack_a = s3_rtt_sample.low;
      ack_b = s3_ts[31:0] - s3_rtt_sample.high;
    end
  end

  assign data_event = {data_b, data_a, s3_ts, s3_flow, 3'd0, s3_tap, s3_data_code};
  assign ack_event = {ack_b, ack_a, s3_ts, s3_flow, 3'd0, s3_tap, s3_ack_code};
  assign has_data_event = s3_data_code != EV_NONE;
  assign has_ack_event = s3_ack_code != EV_NONE;

  // S4 EVENT REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev0_valid <= 1'b0;
      ev1_valid <= 1'b0;
      op_retire <= 1'b0;
    end else begin
      ev0_valid <= s3_valid && (has_data_event || has_ack_event);
      ev1_valid <= s3_valid && has_data_event && has_ack_event;
      op_retire <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev0_data <= has_data_event ? data_event : ack_event;
    ev1_data <= ack_event;
  end

  // EVENT COUNTS
  always_comb begin
    for (int n = 5; n <= 13; n++) begin
      stat_inc[n] = (ev0_valid && ev0_data[3:0] == 4'(n - 4))
                 || (ev1_valid && ev1_data[3:0] == 4'(n - 4));
    end
  end

  // CHECKS
  no_issue_in_clear : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(op_valid && sb_clearing));
  error_code_known : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(op_valid && op_kind == OP_ERROR) || op_data[3:0] == EV_ORDERING || op_data[3:0] == EV_DESCRIPTOR);

endmodule
