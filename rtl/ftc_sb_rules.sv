// Scoreboard rules applied to one connection entry in stage S2.
module ftc_sb_rules
  import ftc_pkg::*;
#(
  parameter int HOLES = 2
) (
  input  logic [1:0]                       op_kind,
  input  logic [3:0]                       op_flags,
  input  logic [31:0]                      op_seq,       // sequence, or error value
  input  logic [31:0]                      op_ack,       // acknowledgment, or SACK left edge
  input  logic [31:0]                      op_end,       // data end, or SACK right edge
  input  logic                             op_empty,     // no payload, SYN or FIN
  input  logic [31:0]                      op_time,
  input  logic [3:0]                       op_error_code,
  input  flow_record_t [1:0]               record_in,
  input  hole_slot_t [1:0][HOLES-1:0]      slot_in,
  input  entry_compare_t                   compare,
  output flow_record_t [1:0]               record_out,
  output hole_slot_t [1:0][HOLES-1:0]      slot_out,
  output logic [3:0]                       data_code,
  output logic [3:0]                       ack_code,
  output logic [31:0]                      old_nxt,
  output hole_slot_t                       rtt_sample
);

  // OPERATION DECODE
  logic is_header;
  logic is_sack;
  logic is_error;
  logic syn;
  logic rst;
  logic ack_flag;

  assign is_header = op_kind == OP_HEADER;
  assign is_sack = op_kind == OP_SACK;
  assign is_error = op_kind == OP_ERROR;
  assign syn = op_flags[FLAG_SYN];
  assign rst = op_flags[FLAG_RST];
  assign ack_flag = op_flags[FLAG_ACK];

  // OWN AND OTHER DIRECTION
  // Record 0 and slots 0 of the entry belong to the direction of the operation.
  flow_record_t own;
  flow_record_t other;
  hole_slot_t [HOLES-1:0] own_slot;
  hole_slot_t [HOLES-1:0] other_slot;
  logic [HOLES-1:0][1:0] own_state;
  logic [HOLES-1:0][1:0] other_state;

  assign own = record_in[0];
  assign other = record_in[1];
  assign own_slot = slot_in[0];
  assign other_slot = slot_in[1];

  always_comb begin
    for (int k = 0; k < HOLES; k++) begin
      own_state[k] = own.slot_state[2*k +: 2];
      other_state[k] = other.slot_state[2*k +: 2];
    end
  end

  // SLOT STATES
  logic seq_equal;
  logic seq_ahead;
  logic seq_old;
  logic end_ahead;
  logic end_acked;
  logic [HOLES-1:0] own_free;
  logic [HOLES-1:0] own_rtt;
  logic [HOLES-1:0] own_hit;
  logic [HOLES-1:0] covers_start;
  logic [HOLES-1:0] covers_end;

  assign seq_equal = compare.seq_equal;
  assign seq_ahead = compare.seq_ahead;
  assign seq_old = compare.seq_old;
  assign end_ahead = compare.end_ahead;
  assign end_acked = compare.end_acked;
  assign own_hit = compare.own_hit[HOLES-1:0];
  assign covers_start = compare.covers_start[HOLES-1:0];
  assign covers_end = compare.covers_end[HOLES-1:0];

  always_comb begin
    for (int k = 0; k < HOLES; k++) begin
      own_free[k] = own_state[k] == SLOT_FREE;
      own_rtt[k] = own_state[k] == SLOT_RTT;
    end
  end

  // LOWEST SLOT PICKS
  logic [HOLES-1:0] free_pick;
  logic [HOLES-1:0] rtt_pick;
  logic [HOLES-1:0] hit_pick;
  logic [HOLES-1:0] gap_pick;

  always_comb begin
    for (int k = 0; k < HOLES; k++) begin
      free_pick[k] = own_free[k];
      rtt_pick[k] = own_rtt[k];
      hit_pick[k] = own_hit[k];
      for (int j = 0; j < k; j++) begin
        free_pick[k] = free_pick[k] && !own_free[j];
        rtt_pick[k] = rtt_pick[k] && !own_rtt[j];
        hit_pick[k] = hit_pick[k] && !own_hit[j];
      end
    end
  end

  assign gap_pick = (|own_free) ? free_pick : rtt_pick;

  // DATA PART RULES
  logic load;
  logic data_on;
  logic hit_is_gap;
  flow_record_t own_next;
  hole_slot_t [HOLES-1:0] own_slot_next;
  logic [HOLES-1:0][1:0] own_state_next;

  assign load = is_header && !rst && (syn || !own.learned);
  assign data_on = is_header && !rst && !load && !op_empty;

  always_comb begin
    hit_is_gap = 1'b0;
    for (int k = 0; k < HOLES; k++) begin
      hit_is_gap = hit_is_gap || (hit_pick[k] && own_state[k] == SLOT_GAP);
    end
  end

  always_comb begin
    own_next = own;
    own_slot_next = own_slot;
    own_state_next = own_state;
    data_code = EV_NONE;

    if (is_error) begin
      data_code = op_error_code;
    end else if (is_header && rst) begin
      own_next.learned = 1'b0;
    end else if (load) begin
      own_next = '0;
      own_next.nxt = op_end;
      own_next.sack_high = op_end;
      own_next.cum_ack = op_seq;
      own_next.learned = 1'b1;
      own_state_next = '0;
    end else if (data_on && seq_equal) begin
      own_next.nxt = op_end;
      if (!(|own_rtt)) begin
        for (int k = 0; k < HOLES; k++) begin
          if (free_pick[k]) begin
            own_slot_next[k].low = op_end;
            own_slot_next[k].high = op_time;
            own_state_next[k] = SLOT_RTT;
          end
        end
      end
    end else if (data_on && seq_ahead) begin
      own_next.nxt = op_end;
      if (own.loss_count != '1) begin
        own_next.loss_count = own.loss_count + 8'd1;
      end
      data_code = (|gap_pick) ? EV_LOSS : EV_OVERFLOW;
      for (int k = 0; k < HOLES; k++) begin
        if (gap_pick[k]) begin
          own_slot_next[k].low = own.nxt;
          own_slot_next[k].high = op_seq;
          own_state_next[k] = SLOT_GAP;
        end
      end
    end else if (data_on && seq_old) begin
      if (end_ahead) begin
        own_next.nxt = op_end;
      end
      if ((|hit_pick) && hit_is_gap) begin
        data_code = EV_REORDER;
        if (own.reorder_count != '1) begin
          own_next.reorder_count = own.reorder_count + 7'd1;
        end
      end else begin
        if (|hit_pick) begin
          data_code = EV_RETRANSMIT;
        end else begin
          data_code = end_acked ? EV_SPURIOUS : EV_RETRANSMIT;
        end
        if (own.retx_count != '1) begin
          own_next.retx_count = own.retx_count + 8'd1;
        end
      end
      for (int k = 0; k < HOLES; k++) begin
        if (hit_pick[k]) begin
          if (covers_start[k] && covers_end[k]) begin
            own_state_next[k] = SLOT_FREE;
          end else if (covers_start[k]) begin
            own_slot_next[k].low = op_end;
          end else begin
            own_slot_next[k].high = op_seq;
          end
        end
      end
    end
  end

  // ACK AND SACK COMPARES
  logic ack_on;
  logic ack_ahead;
  logic ack_equal;
  logic right_ahead;
  logic [HOLES-1:0] hole_acked;
  logic [HOLES-1:0] sample_acked;
  logic [HOLES-1:0] past_cum_ack;
  logic [HOLES-1:0] sample_pick;

  assign ack_on = is_header && !rst && ack_flag && other.learned;
  assign ack_ahead = compare.ack_ahead;
  assign ack_equal = compare.ack_equal;
  assign right_ahead = compare.right_ahead;
  assign hole_acked = compare.hole_acked[HOLES-1:0];
  assign sample_acked = compare.sample_acked[HOLES-1:0];
  assign past_cum_ack = compare.past_cum_ack[HOLES-1:0];

  always_comb begin
    for (int k = 0; k < HOLES; k++) begin
      sample_pick[k] = sample_acked[k];
      for (int j = 0; j < k; j++) begin
        sample_pick[k] = sample_pick[k] && !sample_acked[j];
      end
    end
  end

  always_comb begin
    rtt_sample = '0;
    for (int k = 0; k < HOLES; k++) begin
      if (sample_pick[k]) begin
        rtt_sample = other_slot[k];
      end
    end
  end

  // ACK AND SACK RULES
  flow_record_t other_next;
  logic [HOLES-1:0][1:0] other_state_next;

  always_comb begin
    other_next = other;
    other_state_next = other_state;
    ack_code = EV_NONE;

    if (is_header && rst) begin
      other_next.learned = 1'b0;
    end else if (ack_on && ack_ahead) begin
      other_next.cum_ack = op_ack;
      other_next.dup_count = 2'd0;
      for (int k = 0; k < HOLES; k++) begin
        if (hole_acked[k] || sample_acked[k]) begin
          other_state_next[k] = SLOT_FREE;
        end
      end
      if (|sample_acked) begin
        ack_code = EV_RTT;
      end
    end else if (ack_on && ack_equal && op_empty) begin
      if (other.dup_count != 2'd3) begin
        other_next.dup_count = other.dup_count + 2'd1;
      end
      if (other.dup_count == 2'd2) begin
        ack_code = EV_DUP_ACK;
      end
    end else if (is_sack && other.learned) begin
      if (right_ahead) begin
        other_next.sack_high = op_end;
      end
      for (int k = 0; k < HOLES; k++) begin
        if (other_state[k] == SLOT_GAP && hole_acked[k] && past_cum_ack[k]) begin
          other_state_next[k] = SLOT_REPORTED;
        end
      end
    end
  end

  // ENTRY OUT
  flow_record_t own_out;
  flow_record_t other_out;

  always_comb begin
    own_out = own_next;
    other_out = other_next;
    own_out.slot_state = '0;
    other_out.slot_state = '0;
    for (int k = 0; k < HOLES; k++) begin
      own_out.slot_state[2*k +: 2] = own_state_next[k];
      other_out.slot_state[2*k +: 2] = other_state_next[k];
    end
  end

  assign record_out[0] = own_out;
  assign record_out[1] = other_out;
  assign slot_out[0] = own_slot_next;
  assign slot_out[1] = other_slot;

  assign old_nxt = own.nxt;

endmodule
