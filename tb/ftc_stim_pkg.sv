`timescale 1ns/1ps

package ftc_stim_pkg;
  import ftc_ref_pkg::*;

  typedef struct packed {
    logic [15:0] gap;     // idle tap cycles before the beat
    beat_t       beat;
  } tap_item_t;

  // TRAFFIC OF TCP CONNECTIONS ON TWO TAPS
  class ftc_stim;
    tap_item_t   items [2][$];
    logic [47:0] now;                 // one timeline for both taps
    int          step_min;
    int          step_max;
    int          gap_percent;
    int          gap_max;
    int          sack_weight [4];     // relative weight of 0, 1, 2 and 3 SACK beats
    int          loss_percent;
    int          retx_percent;
    int          fill_percent;
    int          pure_ack_percent;
    int          ack_percent;         // chance that a header acknowledges all data seen
    int          length_max;
    logic        swap [128];          // direction d of connection c travels on tap d ^ swap[c]
    logic        started [128][2];
    logic [31:0] snd_nxt [128][2];
    logic [31:0] acked [128][2];      // acknowledgment that the peer of direction d sends
    logic        hole_open [128][2];
    logic [31:0] hole_start [128][2];
    logic [31:0] hole_end [128][2];
    logic [39:0] next_id [2];

    function new();
      now = 48'd1000;
      step_min = 1;
      step_max = 16;
      gap_percent = 0;
      gap_max = 0;
      sack_weight = '{40, 20, 15, 25};
      loss_percent = 2;
      retx_percent = 2;
      fill_percent = 20;
      pure_ack_percent = 3;
      ack_percent = 25;
      length_max = 1460;
      for (int c = 0; c < 128; c++) begin
        swap[c] = 1'b0;
        for (int d = 0; d < 2; d++) begin
          started[c][d] = 1'b0;
          snd_nxt[c][d] = '0;
          acked[c][d] = '0;
          hole_open[c][d] = 1'b0;
          hole_start[c][d] = '0;
          hole_end[c][d] = '0;
        end
      end
      next_id = '{40'd0, 40'd0};
    endfunction

    function int tap_of(int c, int d);
      return d ^ int'(swap[c]);
    endfunction

    function logic [15:0] draw_gap();
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        return 16'($urandom_range(gap_max, 1));
      end
      return 16'd0;
    endfunction

    function void add(int tap, beat_t beat);
      tap_item_t item;
      item.gap = draw_gap();
      item.beat = beat;
      items[tap].push_back(item);
    endfunction

    function void add_after(int tap, beat_t beat, int gap);
      tap_item_t item;
      item.gap = 16'(gap);
      item.beat = beat;
      items[tap].push_back(item);
    endfunction

    function logic [47:0] tick();
      now += 48'($urandom_range(step_max, step_min));
      return now;
    endfunction

    function int pending();
      return items[0].size() + items[1].size();
    endfunction

    function void heartbeat(int tap);
      add(tap, heartbeat_beat(tick(), 1'($urandom_range(1))));
    endfunction

    function int draw_sacks();
      int total;
      int pick;
      total = sack_weight[0] + sack_weight[1] + sack_weight[2] + sack_weight[3];
      pick = $urandom_range(total - 1);
      for (int n = 0; n < 4; n++) begin
        if (pick < sack_weight[n]) begin
          return n;
        end
        pick -= sack_weight[n];
      end
      return 0;
    endfunction

    // One header on the timeline with its SACK beats, which describe data of the other direction.
    function void header(int c, int d, logic [31:0] seq, logic [31:0] ack, logic [15:0] length,
                         logic [3:0] flags, int sacks);
      int          tap;
      int          other;
      logic [31:0] base;
      logic [31:0] span;
      logic [31:0] left;
      logic [31:0] right;

      tap = tap_of(c, d);
      other = 1 - d;
      add(tap, header_beat(tick(), 8'({d[0], c[6:0]}), seq, ack, length, flags, sacks == 0));
      for (int n = 0; n < sacks; n++) begin
        base = acked[c][other];
        span = snd_nxt[c][other] - base;
        if (hole_open[c][other] && $urandom_range(1) == 1) begin
          left = hole_end[c][other];
          right = left + 32'($urandom_range(1460, 1));
        end else if (span != 0 && span[31] == 1'b0) begin
          left = base + 32'($urandom_range(span > 32'd60000 ? 60000 : int'(span)));
          right = left + 32'($urandom_range(2920, 1));
        end else begin
          left = $urandom;
          right = left + 32'($urandom_range(2920, 1));
        end
        add(tap, sack_beat(left, right, n == sacks - 1, 12'($urandom)));
      end
    endfunction

    function void open_flow(int c, int d, logic [31:0] isn, logic syn);
      started[c][d] = 1'b1;
      snd_nxt[c][d] = isn + 32'(syn);
      acked[c][d] = isn + 32'(syn);
      hole_open[c][d] = 1'b0;
    endfunction

    function logic [3:0] ack_flag(int c, int d);
      return started[c][1-d] ? FLAG_ACK : 4'd0;
    endfunction

    function void syn(int c, int d, logic [31:0] isn);
      logic [3:0] flags;
      flags = FLAG_SYN | ack_flag(c, d);
      open_flow(c, d, isn, 1'b1);
      header(c, d, isn, acked[c][1-d], 16'd0, flags, 0);
    endfunction

    function void fin(int c, int d);
      logic [15:0] length;
      length = 16'($urandom_range(length_max));
      update_ack(c, d, 1'b1);
      header(c, d, snd_nxt[c][d], acked[c][1-d], length, FLAG_FIN | ack_flag(c, d), 0);
      snd_nxt[c][d] += 32'(length) + 32'd1;
    endfunction

    function void rst(int c, int d);
      header(c, d, snd_nxt[c][d], acked[c][1-d], 16'd0, FLAG_RST | ack_flag(c, d), 0);
      started[c][0] = 1'b0;
      started[c][1] = 1'b0;
    endfunction

    // The peer acknowledges up to the first byte it is missing.
    function void update_ack(int c, int d, logic force_update);
      int other;
      other = 1 - d;
      if (!started[c][other]) begin
        return;
      end
      if (force_update || $urandom_range(99) < ack_percent) begin
        acked[c][other] = hole_open[c][other] ? hole_start[c][other] : snd_nxt[c][other];
      end
    endfunction

    // An ordinary packet of direction d: mostly new data in order, sometimes a lost
    // segment, a late fill of the missing range, an old copy or a pure ACK.
    function void packet(int c, int d);
      logic [31:0] seq;
      logic [15:0] length;
      int          pick;
      int          span;

      if (!started[c][d]) begin
        open_flow(c, d, $urandom, 1'b0);
      end
      update_ack(c, d, 1'b0);
      pick = $urandom_range(99);
      length = 16'($urandom_range(length_max, 1));
      if (hole_open[c][d] && pick < fill_percent) begin
        seq = hole_start[c][d];
        span = int'(hole_end[c][d] - hole_start[c][d]);
        if (int'(length) >= span) begin
          length = 16'(span);
          hole_open[c][d] = 1'b0;
        end
        hole_start[c][d] += 32'(length);
      end else begin
        pick = $urandom_range(99);
        if (!hole_open[c][d] && pick < loss_percent) begin
          hole_open[c][d] = 1'b1;
          hole_start[c][d] = snd_nxt[c][d];
          hole_end[c][d] = snd_nxt[c][d] + 32'($urandom_range(2000, 1));
          seq = hole_end[c][d];
          snd_nxt[c][d] = seq + 32'(length);
        end else if (pick < loss_percent) begin
          // a second loss is never sent again, and only the peer's ACK closes it
          seq = snd_nxt[c][d] + 32'($urandom_range(2000, 1));
          snd_nxt[c][d] = seq + 32'(length);
        end else if (pick < loss_percent + retx_percent) begin
          span = $urandom_range(4000, 1);
          seq = snd_nxt[c][d] - 32'(span);
          if (int'(length) > span) begin
            length = 16'(span);
          end
        end else if (pick < loss_percent + retx_percent + pure_ack_percent) begin
          seq = snd_nxt[c][d];
          length = 16'd0;
        end else begin
          seq = snd_nxt[c][d];
          snd_nxt[c][d] += 32'(length);
        end
      end
      header(c, d, seq, acked[c][1-d], length, ack_flag(c, d), draw_sacks());
    endfunction

    // Pure duplicate ACKs, as a receiver sends them while data is missing.
    function void dup_acks(int c, int d, int count);
      for (int n = 0; n < count; n++) begin
        header(c, d, snd_nxt[c][d], acked[c][1-d], 16'd0, ack_flag(c, d), 0);
      end
    endfunction

    // Beats that each give one descriptor error, with the tap and a running id in the
    // timestamp field, so the event shows which beat it came from.
    function beat_t id_beat(int tap);
      beat_t       beat;
      logic [47:0] tag;
      tag = {8'(8'hA0 + tap), next_id[tap]};
      next_id[tap]++;
      if ($urandom_range(7) == 0) begin
        beat = reserved_beat({$urandom, $urandom, 16'($urandom), tag}, 8'($urandom), 1'($urandom));
      end else begin
        beat = sack_beat($urandom, $urandom, 1'($urandom), 12'($urandom));
        beat.data = {$urandom, $urandom, 16'($urandom), tag};
      end
      return beat;
    endfunction
  endclass

endpackage
