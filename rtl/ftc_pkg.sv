// Shared types and helpers of the Bream-FTC core.
package ftc_pkg;

  // OPERATION KINDS
  localparam logic [1:0] OP_HEADER = 2'd0;
  localparam logic [1:0] OP_SACK = 2'd1;
  localparam logic [1:0] OP_FLOW_READ = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  // OPERATION FLAG BITS
  localparam int FLAG_SYN = 0;
  localparam int FLAG_FIN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_ACK = 3;

  // EVENT CODES
  localparam logic [3:0] EV_NONE = 4'd0;
  localparam logic [3:0] EV_RETRANSMIT = 4'd1;
  localparam logic [3:0] EV_SPURIOUS = 4'd2;
  localparam logic [3:0] EV_LOSS = 4'd3;
  localparam logic [3:0] EV_REORDER = 4'd4;
  localparam logic [3:0] EV_DUP_ACK = 4'd5;
  localparam logic [3:0] EV_RTT = 4'd6;
  localparam logic [3:0] EV_OVERFLOW = 4'd7;
  localparam logic [3:0] EV_ORDERING = 4'd8;
  localparam logic [3:0] EV_DESCRIPTOR = 4'd9;

  // HOLE SLOT STATES
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_GAP = 2'd1;
  localparam logic [1:0] SLOT_REPORTED = 2'd2;
  localparam logic [1:0] SLOT_RTT = 2'd3;

  // CONNECTION ENTRY
  typedef struct packed {
    logic [6:0]  reorder_count;
    logic [7:0]  loss_count;
    logic [7:0]  retx_count;
    logic [5:0]  slot_state;    // slot k at [2k+1:2k]
    logic [1:0]  dup_count;
    logic        learned;
    logic [31:0] cum_ack;
    logic [31:0] sack_high;
    logic [31:0] nxt;
  } flow_record_t;

  // Gap or reported hole: high = end, low = start. RTT sample: high = time, low = end.
  typedef struct packed {
    logic [31:0] high;
    logic [31:0] low;
  } hole_slot_t;

  // Compare results of one candidate entry, slot k at bit k.
  typedef struct packed {
    logic       seq_equal;
    logic       seq_ahead;
    logic       seq_old;
    logic       end_ahead;
    logic       end_acked;
    logic [2:0] own_hit;
    logic [2:0] covers_start;
    logic [2:0] covers_end;
    logic       ack_ahead;
    logic       ack_equal;
    logic       right_ahead;
    logic [2:0] hole_acked;
    logic [2:0] sample_acked;
    logic [2:0] past_cum_ack;
  } entry_compare_t;

  // SEQUENCE ARITHMETIC
  function automatic logic seq_before_eq(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = b - a;
    return diff < 32'h8000_0000;
  endfunction

  function automatic logic seq_before(input logic [31:0] a, input logic [31:0] b);
    return (a != b) && seq_before_eq(a, b);
  endfunction

endpackage
