// Sequence compares of an operation against one candidate connection entry.
module ftc_sb_compare
  import ftc_pkg::*;
#(
  parameter int HOLES = 2
) (
  input  logic [31:0]                op_seq,
  input  logic [31:0]                op_ack,
  input  logic [31:0]                op_end,
  input  logic [31:0]                own_nxt,
  input  logic [31:0]                own_cum_ack,
  input  logic [HOLES-1:0][1:0]      own_state,
  input  hole_slot_t [HOLES-1:0]     own_slot,
  input  logic [31:0]                other_cum_ack,
  input  logic [31:0]                other_sack_high,
  input  logic [HOLES-1:0][1:0]      other_state,
  input  hole_slot_t [HOLES-1:0]     other_slot,
  output entry_compare_t             result
);

  always_comb begin
    result = '0;

    // RECORD COMPARES
    result.seq_equal = op_seq == own_nxt;
    result.seq_ahead = seq_before(own_nxt, op_seq);
    result.seq_old = seq_before(op_seq, own_nxt);
    result.end_ahead = seq_before(own_nxt, op_end);
    result.end_acked = seq_before_eq(op_end, own_cum_ack);
    result.ack_ahead = seq_before(other_cum_ack, op_ack);
    result.ack_equal = op_ack == other_cum_ack;
    result.right_ahead = seq_before(other_sack_high, op_end);

    // SLOT COMPARES
    for (int k = 0; k < HOLES; k++) begin
      result.own_hit[k] = (own_state[k] == SLOT_GAP || own_state[k] == SLOT_REPORTED)
                          && seq_before(op_seq, own_slot[k].high)
                          && seq_before(own_slot[k].low, op_end);
      result.covers_start[k] = seq_before_eq(op_seq, own_slot[k].low);
      result.covers_end[k] = seq_before_eq(own_slot[k].high, op_end);
      result.hole_acked[k] = (other_state[k] == SLOT_GAP || other_state[k] == SLOT_REPORTED)
                             && seq_before_eq(other_slot[k].high, op_ack);
      result.sample_acked[k] = other_state[k] == SLOT_RTT
                               && seq_before_eq(other_slot[k].low, op_ack);
      result.past_cum_ack[k] = seq_before(other_cum_ack, other_slot[k].high);
    end
  end

endmodule
