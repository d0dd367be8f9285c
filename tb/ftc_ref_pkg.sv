`timescale 1ns/1ps

package ftc_ref_pkg;

  // BEAT KINDS
  localparam logic [1:0] KIND_HEARTBEAT = 2'd0;
  localparam logic [1:0] KIND_HEADER    = 2'd1;
  localparam logic [1:0] KIND_SACK      = 2'd2;
  localparam logic [1:0] KIND_RESERVED  = 2'd3;

  // HEADER FLAGS, type[14:11]
  localparam logic [3:0] FLAG_SYN = 4'b0001;
  localparam logic [3:0] FLAG_FIN = 4'b0010;
  localparam logic [3:0] FLAG_RST = 4'b0100;
  localparam logic [3:0] FLAG_ACK = 4'b1000;

  // EVENT CODES
  localparam logic [3:0] EV_RETRANSMIT = 4'd1;
  localparam logic [3:0] EV_SPURIOUS   = 4'd2;
  localparam logic [3:0] EV_LOSS       = 4'd3;
  localparam logic [3:0] EV_REORDER    = 4'd4;
  localparam logic [3:0] EV_DUP_ACK    = 4'd5;
  localparam logic [3:0] EV_RTT        = 4'd6;
  localparam logic [3:0] EV_OVERFLOW   = 4'd7;
  localparam logic [3:0] EV_ORDER      = 4'd8;
  localparam logic [3:0] EV_DESCRIPTOR = 4'd9;

  // DESCRIPTOR ERROR REASONS
  localparam logic [31:0] REASON_ORPHAN_SACK = 32'd1;
  localparam logic [31:0] REASON_RESERVED    = 32'd2;
  localparam logic [31:0] REASON_NOT_CLOSED  = 32'd3;

  // SLOT STATES
  localparam logic [1:0] SLOT_FREE     = 2'd0;
  localparam logic [1:0] SLOT_GAP      = 2'd1;
  localparam logic [1:0] SLOT_REPORTED = 2'd2;
  localparam logic [1:0] SLOT_RTT      = 2'd3;

  // COUNTER INDICES
  localparam int COUNT_OPERATIONS = 0;
  localparam int COUNT_HEADERS    = 1;
  localparam int COUNT_SACKS      = 2;
  localparam int COUNT_HEARTBEATS = 3;
  localparam int COUNT_EVENTS     = 4;
  localparam int COUNT_TAP_A      = 14;

  typedef struct packed {
    logic [14:0]  beat_type;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic [6:0]  reorder_count;
    logic [7:0]  loss_count;
    logic [7:0]  retx_count;
    logic [5:0]  slot_state;
    logic [1:0]  dup_count;
    logic        learned;
    logic [31:0] cum_ack;
    logic [31:0] sack_high;
    logic [31:0] nxt;
  } record_t;

  typedef struct packed {
    logic [127:0] word;
    logic         fixed;       // global position known, not only the tap's own order
    logic [31:0]  serial;
  } expected_t;

  // MODULAR ORDER
  function automatic logic ts_earlier(logic [47:0] a, logic [47:0] b);
    logic [47:0] diff;
    diff = b - a;
    return diff != 48'd0 && diff[47] == 1'b0;
  endfunction

  function automatic logic seq_before(logic [31:0] a, logic [31:0] b);
    logic [31:0] diff;
    diff = b - a;
    return diff != 32'd0 && diff[31] == 1'b0;
  endfunction

  function automatic logic seq_not_after(logic [31:0] a, logic [31:0] b);
    return a == b || seq_before(a, b);
  endfunction

  // BEAT FIELDS
  function automatic logic [1:0] beat_kind(beat_t beat);
    return beat.beat_type[1:0];
  endfunction

  function automatic logic beat_last(beat_t beat);
    return beat.beat_type[2];
  endfunction

  function automatic logic [7:0] beat_flow(beat_t beat);
    return beat.beat_type[10:3];
  endfunction

  function automatic logic [3:0] beat_flags(beat_t beat);
    return beat.beat_type[14:11];
  endfunction

  function automatic logic [47:0] beat_ts(beat_t beat);
    return beat.data[47:0];
  endfunction

  // BEAT BUILDERS
  function automatic beat_t header_beat(logic [47:0] ts, logic [7:0] flow, logic [31:0] seq,
                                        logic [31:0] ack, logic [15:0] length, logic [3:0] flags,
                                        logic last);
    beat_t beat;
    beat.data = {length, ack, seq, ts};
    beat.beat_type = {flags, flow, last, KIND_HEADER};
    return beat;
  endfunction

  // Type bits 14:3 of a SACK beat are ignored by the design, so callers fill them with noise.
  function automatic beat_t sack_beat(logic [31:0] left, logic [31:0] right, logic last,
                                      logic [11:0] ignored);
    beat_t beat;
    beat.data = {64'd0, right, left};
    beat.beat_type = {ignored, last, KIND_SACK};
    return beat;
  endfunction

  function automatic beat_t heartbeat_beat(logic [47:0] ts, logic last);
    beat_t beat;
    beat.data = {80'd0, ts};
    beat.beat_type = {12'd0, last, KIND_HEARTBEAT};
    return beat;
  endfunction

  function automatic beat_t reserved_beat(logic [127:0] data, logic [7:0] flow, logic last);
    beat_t beat;
    beat.data = data;
    beat.beat_type = {4'd0, flow, last, KIND_RESERVED};
    return beat;
  endfunction

  // EVENT WORDS
  function automatic logic [127:0] event_word(logic [3:0] code, logic tap, logic [7:0] flow,
                                              logic [47:0] ts, logic [31:0] a, logic [31:0] b);
    return {b, a, ts, flow, 3'b000, tap, code};
  endfunction

  function automatic string describe_event(logic [127:0] word);
    return $sformatf("code=%0d tap=%0d flow=0x%02h ts=0x%012h a=0x%08h b=0x%08h rsv=%0d",
                     word[3:0], word[4], word[15:8], word[63:16], word[95:64], word[127:96],
                     word[7:5]);
  endfunction

  function automatic string describe_beat(beat_t beat);
    return $sformatf("kind=%0d last=%0d flow=0x%02h flags=0x%0h data=0x%032h",
                     beat_kind(beat), beat_last(beat), beat_flow(beat), beat_flags(beat),
                     beat.data);
  endfunction

  // SCOREBOARD RULES
  class ftc_scoreboard_model;
    int           holes;
    record_t      record [2][128];
    logic [63:0]  slot [2][128][3];
    logic [127:0] produced [$];    // events of the last operation, in order

    function new(int holes = 2);
      this.holes = holes;
      clear();
    endfunction

    function void clear();
      for (int d = 0; d < 2; d++) begin
        for (int c = 0; c < 128; c++) begin
          record[d][c] = '0;
          for (int k = 0; k < 3; k++) begin
            slot[d][c][k] = '0;
          end
        end
      end
      produced.delete();
    endfunction

    function logic [1:0] state_of(record_t rec, int k);
      return rec.slot_state[2*k +: 2];
    endfunction

    function record_t with_state(record_t rec, int k, logic [1:0] state);
      record_t result;
      result = rec;
      result.slot_state[2*k +: 2] = state;
      return result;
    endfunction

    function int lowest_slot(record_t rec, logic [1:0] state);
      for (int k = 0; k < holes; k++) begin
        if (state_of(rec, k) == state) begin
          return k;
        end
      end
      return -1;
    endfunction

    function void emit(logic [3:0] code, logic tap, logic [7:0] flow, logic [47:0] ts,
                       logic [31:0] a, logic [31:0] b);
      produced.push_back(event_word(code, tap, flow, ts, a, b));
    endfunction

    function void header(logic tap, logic [7:0] flow, logic [3:0] flags, logic [47:0] ts,
                         logic [31:0] seq, logic [31:0] ack, logic [15:0] length);
      int          d;
      int          c;
      int          hit;
      int          k;
      record_t     data_rec;
      record_t     ack_rec;
      logic [31:0] end_seq;
      logic [31:0] hole_start;
      logic [31:0] hole_end;
      logic [1:0]  hit_state;

      produced.delete();
      d = int'(flow[7]);
      c = int'(flow[6:0]);
      data_rec = record[d][c];
      ack_rec = record[1-d][c];
      end_seq = seq + 32'(length) + 32'(flags[0]) + 32'(flags[1]);

      // RST
      if ((flags & FLAG_RST) != 0) begin
        record[d][c].learned = 1'b0;
        record[1-d][c].learned = 1'b0;
        return;
      end

      // DATA PART
      if ((flags & FLAG_SYN) != 0 || !data_rec.learned) begin
        data_rec = '0;
        data_rec.nxt = end_seq;
        data_rec.sack_high = end_seq;
        data_rec.cum_ack = seq;
        data_rec.learned = 1'b1;
      end else if (end_seq == seq) begin
        // nothing to check
      end else if (seq == data_rec.nxt) begin
        data_rec.nxt = end_seq;
        k = lowest_slot(data_rec, SLOT_FREE);
        if (lowest_slot(data_rec, SLOT_RTT) < 0 && k >= 0) begin
          data_rec = with_state(data_rec, k, SLOT_RTT);
          slot[d][c][k] = {ts[31:0], end_seq};
        end
      end else if (seq_before(data_rec.nxt, seq)) begin
        k = lowest_slot(data_rec, SLOT_FREE);
        if (k < 0) begin
          k = lowest_slot(data_rec, SLOT_RTT);
        end
        if (k >= 0) begin
          data_rec = with_state(data_rec, k, SLOT_GAP);
          slot[d][c][k] = {seq, data_rec.nxt};
          emit(EV_LOSS, tap, flow, ts, data_rec.nxt, seq);
        end else begin
          emit(EV_OVERFLOW, tap, flow, ts, data_rec.nxt, seq);
        end
        if (data_rec.loss_count != 8'hFF) begin
          data_rec.loss_count++;
        end
        data_rec.nxt = end_seq;
      end else if (seq_before(seq, data_rec.nxt)) begin
        hit = -1;
        hit_state = SLOT_FREE;
        for (int j = 0; j < holes; j++) begin
          hole_start = slot[d][c][j][31:0];
          hole_end = slot[d][c][j][63:32];
          if (hit < 0 && (state_of(data_rec, j) == SLOT_GAP || state_of(data_rec, j) == SLOT_REPORTED)
              && seq_before(seq, hole_end) && seq_before(hole_start, end_seq)) begin
            hit = j;
            hit_state = state_of(data_rec, j);
          end
        end
        if (hit >= 0) begin
          hole_start = slot[d][c][hit][31:0];
          hole_end = slot[d][c][hit][63:32];
          if (hit_state == SLOT_GAP) begin
            emit(EV_REORDER, tap, flow, ts, seq, end_seq);
            if (data_rec.reorder_count != 7'h7F) begin
              data_rec.reorder_count++;
            end
          end else begin
            emit(EV_RETRANSMIT, tap, flow, ts, seq, end_seq);
            if (data_rec.retx_count != 8'hFF) begin
              data_rec.retx_count++;
            end
          end
          if (seq_not_after(seq, hole_start) && seq_not_after(hole_end, end_seq)) begin
            data_rec = with_state(data_rec, hit, SLOT_FREE);
          end else if (seq_not_after(seq, hole_start)) begin
            slot[d][c][hit][31:0] = end_seq;
          end else begin
            slot[d][c][hit][63:32] = seq;
          end
        end else begin
          if (seq_not_after(end_seq, data_rec.cum_ack)) begin
            emit(EV_SPURIOUS, tap, flow, ts, seq, end_seq);
          end else begin
            emit(EV_RETRANSMIT, tap, flow, ts, seq, end_seq);
          end
          if (data_rec.retx_count != 8'hFF) begin
            data_rec.retx_count++;
          end
        end
        if (seq_before(data_rec.nxt, end_seq)) begin
          data_rec.nxt = end_seq;
        end
      end
      record[d][c] = data_rec;

      // ACK PART
      if ((flags & FLAG_ACK) != 0 && ack_rec.learned) begin
        if (seq_before(ack_rec.cum_ack, ack)) begin
          ack_rec.cum_ack = ack;
          ack_rec.dup_count = 2'd0;
          for (int j = 0; j < holes; j++) begin
            hole_end = slot[1-d][c][j][63:32];
            if ((state_of(ack_rec, j) == SLOT_GAP || state_of(ack_rec, j) == SLOT_REPORTED)
                && seq_not_after(hole_end, ack)) begin
              ack_rec = with_state(ack_rec, j, SLOT_FREE);
            end
            if (state_of(ack_rec, j) == SLOT_RTT && seq_not_after(slot[1-d][c][j][31:0], ack)) begin
              ack_rec = with_state(ack_rec, j, SLOT_FREE);
              emit(EV_RTT, tap, flow, ts, slot[1-d][c][j][31:0], ts[31:0] - slot[1-d][c][j][63:32]);
            end
          end
        end else if (ack == ack_rec.cum_ack && end_seq == seq && length == 16'd0) begin
          if (ack_rec.dup_count != 2'd3) begin
            ack_rec.dup_count++;
            if (ack_rec.dup_count == 2'd3) begin
              emit(EV_DUP_ACK, tap, flow, ts, ack, 32'd3);
            end
          end
        end
        record[1-d][c] = ack_rec;
      end
    endfunction

    function void sack(logic [7:0] flow, logic [31:0] left, logic [31:0] right);
      int          d;
      int          c;
      record_t     rec;
      logic [31:0] hole_end;

      produced.delete();
      d = int'(flow[7]);
      c = int'(flow[6:0]);
      rec = record[1-d][c];
      if (!rec.learned) begin
        return;
      end
      if (seq_before(rec.sack_high, right)) begin
        rec.sack_high = right;
      end
      for (int j = 0; j < holes; j++) begin
        hole_end = slot[1-d][c][j][63:32];
        if (state_of(rec, j) == SLOT_GAP && seq_not_after(hole_end, left)
            && seq_before(rec.cum_ack, hole_end)) begin
          rec = with_state(rec, j, SLOT_REPORTED);
        end
      end
      record[1-d][c] = rec;
    endfunction

    function logic [255:0] flow_read(int c);
      return {record[1][c], record[0][c]};
    endfunction
  endclass

  // MERGE AND EVENT ORDER
  class ftc_ref_model;
    ftc_scoreboard_model scoreboard;
    beat_t        queue [2][$];     // accepted beats not yet taken by the merge
    logic         packet_open [2];
    logic [7:0]   open_flow [2];
    logic [47:0]  open_ts [2];
    logic         mark_valid [2];
    logic [47:0]  mark [2];
    logic         silent [2];      // set by the bench when a tap sends nothing more for a while
    logic         timed_out [2];
    expected_t    per_tap [2][$];
    expected_t    fixed_order [$];
    logic [31:0]  serial;
    logic [31:0]  count [16];
    logic [31:0]  slack [16];      // counts the design may show above the model's
    int           watch_conn;
    logic [255:0] history [$];     // records of the watched connection after each operation

    function new(int holes = 2);
      scoreboard = new(holes);
      serial = 0;
      watch_conn = -1;
      void'(core_reset());
    endfunction

    // Drops the merge state, the records and the counters, and returns the number of events
    // still expected. Beats still queued are heads that the merge was waiting on, and the design
    // may take them again after the reset, so the counters get that much slack. With keep_heads
    // the merge was idle, nothing was in flight, and every queued beat is taken again.
    function int core_reset(logic keep_heads = 1'b0);
      int    left;
      beat_t heads [2][$];
      left = expected_left();
      for (int t = 0; t < 2; t++) begin
        heads[t] = queue[t];
      end
      scoreboard.clear();
      for (int t = 0; t < 2; t++) begin
        packet_open[t] = 1'b0;
        open_flow[t] = '0;
        open_ts[t] = '0;
        mark_valid[t] = 1'b0;
        mark[t] = '0;
        silent[t] = 1'b0;
        timed_out[t] = 1'b0;
        queue[t].delete();
        per_tap[t].delete();
      end
      fixed_order.delete();
      history.delete();
      for (int n = 0; n < 16; n++) begin
        count[n] = '0;
        slack[n] = '0;
      end
      for (int t = 0; t < 2; t++) begin
        if (keep_heads) begin
          queue[t] = heads[t];
        end else begin
          for (int i = 0; i < heads[t].size(); i++) begin
            allow_replay(t, heads[t][i]);
          end
        end
      end
      return left;
    endfunction

    // Beats that the design may take again after a reset because they sat at a head.
    function void allow_replay(int tap, beat_t beat);
      slack[COUNT_TAP_A + tap]++;
      if (beat_kind(beat) == KIND_HEARTBEAT) begin
        slack[COUNT_HEARTBEATS]++;
      end
    endfunction

    function int pending(int tap);
      return queue[tap].size();
    endfunction

    function int expected_left();
      return per_tap[0].size() + per_tap[1].size();
    endfunction

    function void push(int tap, beat_t beat);
      queue[tap].push_back(beat);
      timed_out[tap] = 1'b0;
      advance();
    endfunction

    function void set_silent(int tap, logic value);
      silent[tap] = value;
      advance();
    endfunction

    function void expect_event(logic [127:0] word, logic fixed);
      expected_t item;
      item.word = word;
      item.fixed = fixed;
      item.serial = serial;
      serial++;
      per_tap[word[4]].push_back(item);
      if (fixed) begin
        fixed_order.push_back(item);
      end
      count[COUNT_EVENTS]++;
      count[4 + int'(word[3:0])]++;
    endfunction

    function void error_event(int tap, beat_t beat, logic [3:0] code, logic [31:0] reason,
                              logic fixed);
      expect_event(event_word(code, tap[0], beat_flow(beat), beat_ts(beat), reason, 32'd0), fixed);
    endfunction

    function void pop_beat(int tap);
      void'(queue[tap].pop_front());
      count[COUNT_TAP_A + tap]++;
    endfunction

    function void note_history(logic [7:0] flow);
      if (watch_conn == int'(flow[6:0])) begin
        history.push_back(scoreboard.flow_read(watch_conn));
      end
    endfunction

    // One merge decision. Returns 0 when the merge must wait for a beat.
    function logic step();
      beat_t      head;
      int         other;
      logic [1:0] kind;
      logic       go;

      // PACKET OPEN
      for (int t = 0; t < 2; t++) begin
        if (packet_open[t]) begin
          // A silent tap with a packet open would hold the other tap's head for good, so the
          // wait limit closes the packet along with the ordering error.
          if (queue[t].size() == 0) begin
            if (silent[t] && !timed_out[t] && queue[1-t].size() != 0) begin
              error_event(1 - t, queue[1-t][0], EV_ORDER, 32'd0, 1'b1);
              packet_open[t] = 1'b0;
              timed_out[t] = 1'b1;
              return 1'b1;
            end
            return 1'b0;
          end
          head = queue[t][0];
          kind = beat_kind(head);
          if (kind == KIND_SACK) begin
            pop_beat(t);
            count[COUNT_OPERATIONS]++;
            count[COUNT_SACKS]++;
            scoreboard.sack(open_flow[t], head.data[31:0], head.data[63:32]);
            note_history(open_flow[t]);
            if (beat_last(head)) begin
              packet_open[t] = 1'b0;
            end
          end else if (kind == KIND_RESERVED) begin
            pop_beat(t);
            error_event(t, head, EV_DESCRIPTOR, REASON_RESERVED, 1'b1);
          end else begin
            error_event(t, head, EV_DESCRIPTOR, REASON_NOT_CLOSED, 1'b1);
            packet_open[t] = 1'b0;
          end
          return 1'b1;
        end
      end

      // ORPHAN BEATS
      // Their place among the other tap's operations depends on arrival time, so only their
      // place in their own tap's order is checked.
      for (int t = 0; t < 2; t++) begin
        if (queue[t].size() != 0) begin
          head = queue[t][0];
          kind = beat_kind(head);
          if (kind == KIND_SACK || kind == KIND_RESERVED) begin
            pop_beat(t);
            error_event(t, head, EV_DESCRIPTOR,
                        (kind == KIND_SACK) ? REASON_ORPHAN_SACK : REASON_RESERVED, 1'b0);
            return 1'b1;
          end
        end
      end

      // TIMESTAMP ORDER
      for (int t = 0; t < 2; t++) begin
        if (queue[t].size() != 0) begin
          head = queue[t][0];
          other = 1 - t;
          go = 1'b0;
          if (queue[other].size() != 0) begin
            if (ts_earlier(beat_ts(head), beat_ts(queue[other][0]))
                || (beat_ts(head) == beat_ts(queue[other][0]) && t == 0)) begin
              go = 1'b1;
            end
          end
          if (mark_valid[other] && ts_earlier(beat_ts(head), mark[other])) begin
            go = 1'b1;
          end
          if (timed_out[other] && queue[other].size() == 0) begin
            go = 1'b1;
          end
          if (go) begin
            take_head(t);
            return 1'b1;
          end
        end
      end

      // WAIT LIMIT
      for (int t = 0; t < 2; t++) begin
        if (queue[t].size() != 0 && queue[1-t].size() == 0 && silent[1-t] && !timed_out[1-t]) begin
          error_event(t, queue[t][0], EV_ORDER, 32'd0, 1'b1);
          timed_out[1-t] = 1'b1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void take_head(int tap);
      beat_t head;
      head = queue[tap][0];
      pop_beat(tap);
      mark[tap] = beat_ts(head);
      mark_valid[tap] = 1'b1;
      if (beat_kind(head) == KIND_HEARTBEAT) begin
        count[COUNT_HEARTBEATS]++;
        return;
      end
      count[COUNT_OPERATIONS]++;
      count[COUNT_HEADERS]++;
      scoreboard.header(tap[0], beat_flow(head), beat_flags(head), beat_ts(head),
                        head.data[79:48], head.data[111:80], head.data[127:112]);
      foreach (scoreboard.produced[i]) begin
        expect_event(scoreboard.produced[i], 1'b1);
      end
      note_history(beat_flow(head));
      if (!beat_last(head)) begin
        packet_open[tap] = 1'b1;
        open_flow[tap] = beat_flow(head);
        open_ts[tap] = beat_ts(head);
      end
    endfunction

    function void advance();
      while (step()) begin
      end
    endfunction

    // Compares one event leaving the design. The tap's own order is exact, and an event whose
    // global place is fixed must also be the oldest such event still expected.
    function logic check_event(logic [127:0] observed, output string message);
      expected_t item;
      int        tap;
      tap = int'(observed[4]);
      message = "";
      if (per_tap[tap].size() == 0) begin
        message = $sformatf("unexpected event: observed %s", describe_event(observed));
        return 1'b0;
      end
      item = per_tap[tap].pop_front();
      if (item.word !== observed) begin
        message = $sformatf("event mismatch: expected %s observed %s",
                            describe_event(item.word), describe_event(observed));
        for (int i = 0; i < fixed_order.size(); i++) begin
          if (fixed_order[i].serial == item.serial) begin
            fixed_order.delete(i);
            break;
          end
        end
        return 1'b0;
      end
      if (item.fixed) begin
        if (fixed_order.size() == 0 || fixed_order[0].serial != item.serial) begin
          message = $sformatf("event order: expected %s observed %s",
                              (fixed_order.size() == 0) ? "none" : describe_event(fixed_order[0].word),
                              describe_event(observed));
          for (int i = 0; i < fixed_order.size(); i++) begin
            if (fixed_order[i].serial == item.serial) begin
              fixed_order.delete(i);
              break;
            end
          end
          return 1'b0;
        end
        void'(fixed_order.pop_front());
      end
      return 1'b1;
    endfunction

    function logic [127:0] next_expected(int tap);
      if (per_tap[tap].size() == 0) begin
        return '0;
      end
      return per_tap[tap][0].word;
    endfunction
  endclass

endpackage
