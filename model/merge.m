const
  TS_MOD: 4;                              -- stands for 2^48
  TS_HALF: 2;                             -- stands for 2^47
  DEPTH: 2;                               -- FIFO entries
  PTR_MOD: 4;                             -- 2 * DEPTH
  WAIT_LIMIT: 2;
  FMT_SIZE: 4;                            -- formatter entries
  BEATS_A: 2;                             -- beats sent by tap A
  BEATS_B: 1;                             -- beats sent by tap B
  PULSES: 1;                              -- reset pulses after power on

type
  tap_t: 0..1;                            -- 0 is tap A
  ts_t: 0..TS_MOD - 1;
  ptr_t: 0..PTR_MOD - 1;
  slot_t: 0..DEPTH - 1;
  wait_t: 0..WAIT_LIMIT;
  fmt_t: 0..FMT_SIZE;
  kind_t: enum { HEARTBEAT, HEADER, SACK, RESERVED };

  beat_t: record
    kind: kind_t;
    last: boolean;
    ts: ts_t;
  end;

  tap_state_t: enum { TAP_IDLE, TAP_REQUEST, TAP_WITHDRAW, TAP_WITHDRAW_CLEARED };
  core_state_t: enum { CORE_IDLE, CORE_ANSWER };

var
  -- RESETS
  tap_rst: boolean;
  core_rst: boolean;
  core_clearing: boolean;                 -- record clear after the core reset

  tap_pulses: 0..PULSES;
  core_pulses: 0..PULSES;

  -- FRONT END
  last_ts: array [tap_t] of ts_t;
  sent: array [tap_t] of 0..BEATS_A;
  popped: array [tap_t] of 0..BEATS_A;    -- ghost
  dropped: array [tap_t] of 0..BEATS_A;   -- ghost, cleared with both pointers

  -- FIFO
  fifo: array [tap_t] of array [slot_t] of beat_t;
  wptr: array [tap_t] of ptr_t;
  rptr: array [tap_t] of ptr_t;           -- advances on pop
  fptr: array [tap_t] of ptr_t;           -- head buffer fill
  wptr_seen: array [tap_t] of ptr_t;      -- synchronized into clk_core
  rptr_seen: array [tap_t] of ptr_t;      -- synchronized into clk_tap
  wptr_jump: array [tap_t] of boolean;    -- cleared, sync may show mixed bits
  rptr_jump: array [tap_t] of boolean;

  -- CLEAR HANDSHAKE
  tap_state: array [tap_t] of tap_state_t;
  core_state: array [tap_t] of core_state_t;
  decision_clear: array [tap_t] of boolean;
  req_seen: array [tap_t] of boolean;
  ack_seen: array [tap_t] of boolean;
  clear_seen: array [tap_t] of boolean;
  must_clear: array [tap_t] of boolean;   -- ghost, request that met a core reset

  -- MERGE
  open: array [tap_t] of boolean;
  mark_valid: array [tap_t] of boolean;
  mark: array [tap_t] of ts_t;
  timed_out: array [tap_t] of boolean;
  wait_count: wait_t;

  -- FORMATTER
  in_flight: fmt_t;
  fmt_count: fmt_t;

  -- CHECKER STATE
  clear_pending: array [tap_t] of boolean;
  issued_valid: boolean;
  issued_ts: ts_t;
  issued_tap: tap_t;
  error_since: array [tap_t] of boolean;  -- ordering error since the tap's last item
  packet_valid: boolean;
  packet_tap: tap_t;
  drain: boolean;                         -- no more beats or resets

-- TIMESTAMP ARITHMETIC

function later(b: ts_t; a: ts_t): boolean;
begin
  return (b + TS_MOD - a) % TS_MOD >= 1 & (b + TS_MOD - a) % TS_MOD <= TS_HALF - 1;
end;

function near(a: ts_t; b: ts_t): boolean;
begin
  return a = b | later(a, b) | later(b, a);
end;

function timed(k: kind_t): boolean;
begin
  return k = HEARTBEAT | k = HEADER;
end;

-- Every timestamp still held anywhere must be within half the range of a
-- new one, as the front end keeps its taps.
function fits(n: ts_t): boolean;
var p: ptr_t;
begin
  for t: tap_t do
    if !near(n, last_ts[t]) then return false; endif;
    if mark_valid[t] & !near(n, mark[t]) then return false; endif;
    p := rptr[t];
    while p != wptr[t] & !clear_pending[t] do
      if timed(fifo[t][p % DEPTH].kind) & !near(n, fifo[t][p % DEPTH].ts) then
        return false;
      endif;
      p := (p + 1) % PTR_MOD;
    endwhile;
  endfor;
  if issued_valid & !near(n, issued_ts) then return false; endif;
  return true;
end;

-- FIFO HELPERS

function head_present(t: tap_t): boolean;
begin
  return fptr[t] != rptr[t];
end;

function fill(t: tap_t): 0..PTR_MOD;
begin
  return (wptr[t] + PTR_MOD - rptr[t]) % PTR_MOD;
end;

procedure pop(t: tap_t);
begin
  assert !isundefined(fifo[t][rptr[t] % DEPTH].kind) "beat replayed";
  popped[t] := popped[t] + 1;
  undefine fifo[t][rptr[t] % DEPTH];
  rptr[t] := (rptr[t] + 1) % PTR_MOD;
  rptr_jump[t] := false;
  if t = 1 then
    rptr_seen[t] := rptr[t];
  endif;
end;

-- OPERATION CHECKS

procedure issue(t: tap_t);
begin
  assert !packet_valid | packet_tap = t "packet interleaved";
  in_flight := in_flight + 1;
end;

procedure check_order(t: tap_t; n: ts_t);
begin
  if issued_valid then
    if later(issued_ts, n) | (issued_ts = n & t = 0 & issued_tap = 1) then
      assert issued_tap != t "tap out of its own order";
      assert error_since[t] "out of order without an ordering error";
    endif;
  endif;
  error_since[t] := false;
  issued_valid := true;
  issued_ts := n;
  issued_tap := t;
end;

procedure clear_merge();
begin
  for t: tap_t do
    fptr[t] := rptr[t];
    open[t] := false;
    mark_valid[t] := false;
    undefine mark[t];
    timed_out[t] := false;
  endfor;
  wait_count := 0;
  in_flight := 0;
  fmt_count := 0;
  packet_valid := false;
  undefine packet_tap;
end;

-- START

startstate "power on"
  tap_rst := true;
  core_rst := true;
  core_clearing := false;
  tap_pulses := 0;
  core_pulses := 0;
  for t: tap_t do
    last_ts[t] := TS_MOD - 1;
    sent[t] := 0;
    popped[t] := 0;
    dropped[t] := 0;
    undefine fifo[t];
    wptr[t] := 0;
    rptr[t] := 0;
    wptr_seen[t] := 0;
    rptr_seen[t] := 0;
    wptr_jump[t] := false;
    rptr_jump[t] := false;
    tap_state[t] := TAP_IDLE;
    core_state[t] := CORE_IDLE;
    undefine decision_clear[t];
    req_seen[t] := false;
    ack_seen[t] := false;
    undefine clear_seen[t];
    must_clear[t] := false;
    clear_pending[t] := false;
  endfor;
  clear_merge();
  issued_valid := false;
  undefine issued_ts;
  undefine issued_tap;
  for t: tap_t do
    error_since[t] := false;
  endfor;
  drain := false;
end;

-- RESETS

rule "tap reset asserted"
  !drain & !tap_rst & tap_pulses < PULSES
==>
begin
  tap_rst := true;
  tap_pulses := tap_pulses + 1;
end;

rule "tap reset released"
  tap_rst
==>
begin
  tap_rst := false;
end;

rule "core reset asserted"
  !drain & !core_rst & core_pulses < PULSES
==>
begin
  core_rst := true;
  core_clearing := false;
  core_pulses := core_pulses + 1;
  clear_merge();
  for t: tap_t do
    if tap_state[t] = TAP_REQUEST & core_state[t] = CORE_IDLE then
      must_clear[t] := true;
    endif;
  endfor;
end;

rule "core reset released"
  core_rst
==>
begin
  core_rst := false;
  core_clearing := true;
end;

-- A request that met the core reset crosses in a few cycles, far less
-- than the 128 of the record clear, so it is answered before the clear ends.
rule "record clear ends"
  core_clearing & forall t: tap_t do !must_clear[t] end
==>
begin
  core_clearing := false;
end;

ruleset t: tap_t do

  -- FRONT END

  ruleset kind: kind_t; last: boolean; step: 0..1 do
    rule "beat written"
      !drain & !tap_rst & tap_state[t] = TAP_IDLE
      & sent[t] < (t = 0 ? BEATS_A : BEATS_B)
      & (wptr[t] + PTR_MOD - rptr_seen[t]) % PTR_MOD < DEPTH
      & (timed(kind) | step = 0)
      & (kind = HEADER | (kind = SACK) = last)
      & (!timed(kind) | fits((last_ts[t] + step) % TS_MOD))
    ==>
    var slot: slot_t;
    begin
      assert !clear_pending[t] "write between the two pointer clears";
      assert fill(t) < DEPTH "FIFO overflow";
      slot := wptr[t] % DEPTH;
      assert isundefined(fifo[t][slot].kind) "beat overwritten before it was read";
      fifo[t][slot].kind := kind;
      if kind = HEADER | kind = SACK then
        fifo[t][slot].last := last;
      endif;
      if timed(kind) then
        last_ts[t] := (last_ts[t] + step) % TS_MOD;
        fifo[t][slot].ts := last_ts[t];
      endif;
      wptr[t] := (wptr[t] + 1) % PTR_MOD;
      wptr_jump[t] := false;
      sent[t] := sent[t] + 1;

      -- Tap B crosses at once and has no clear handshake, since its logic
      -- is the same as tap A's.
      if t = 1 then
        wptr_seen[t] := wptr[t];
      endif;
    end;
  end;

  -- SYNCHRONIZERS

  rule "write pointer seen"
    wptr_seen[t] != wptr[t] | wptr_jump[t]
  ==>
  begin
    wptr_seen[t] := wptr[t];
    wptr_jump[t] := false;
  end;

  rule "read pointer seen"
    rptr_seen[t] != rptr[t] | rptr_jump[t]
  ==>
  begin
    rptr_seen[t] := rptr[t];
    rptr_jump[t] := false;
  end;

  -- A cleared Gray pointer can change several bits at once, so its
  -- synchronized copy may pass through any value before it settles.
  ruleset value: ptr_t do
    rule "write pointer seen mixed"
      wptr_jump[t] & wptr_seen[t] != value
    ==>
    begin
      wptr_seen[t] := value;
      wptr_jump[t] := value != wptr[t];
    end;

    rule "read pointer seen mixed"
      rptr_jump[t] & rptr_seen[t] != value
    ==>
    begin
      rptr_seen[t] := value;
      rptr_jump[t] := value != rptr[t];
    end;
  end;

  rule "request seen"
    req_seen[t] != (tap_state[t] = TAP_REQUEST)
  ==>
  begin
    req_seen[t] := tap_state[t] = TAP_REQUEST;
  end;

  rule "answer seen"
    ack_seen[t] != (core_state[t] = CORE_ANSWER)
  ==>
  begin
    ack_seen[t] := core_state[t] = CORE_ANSWER;
    if ack_seen[t] then
      clear_seen[t] := decision_clear[t];
    else
      undefine clear_seen[t];
    endif;
  end;

  -- CLEAR HANDSHAKE, TAP SIDE

  rule "tap requests"
    t = 0 & tap_state[t] = TAP_IDLE & tap_rst
  ==>
  begin
    assert !ack_seen[t] "answer with no request";
    tap_state[t] := TAP_REQUEST;
    must_clear[t] := core_rst;
  end;

  -- A pointer copy settles before the other side acts on the handshake,
  -- because the pointer last changed two synchronizer crossings earlier.
  -- This guard and the one on resuming stand for that timing.
  rule "tap takes answer"
    tap_state[t] = TAP_REQUEST & ack_seen[t]
    & wptr_seen[t] = wptr[t] & !wptr_jump[t]
  ==>
  begin
    if clear_seen[t] then
      assert clear_pending[t] "write pointer cleared alone";
      clear_pending[t] := false;
      dropped[t] := sent[t] - popped[t];
      undefine fifo[t];
      wptr_jump[t] := wptr[t] != 0;
      wptr[t] := 0;
      tap_state[t] := TAP_WITHDRAW_CLEARED;
    else
      tap_state[t] := TAP_WITHDRAW;
    endif;
  end;

  rule "tap resumes"
    (tap_state[t] = TAP_WITHDRAW | tap_state[t] = TAP_WITHDRAW_CLEARED)
    & !ack_seen[t]
    & (tap_state[t] = TAP_WITHDRAW | rptr_seen[t] = 0 & !rptr_jump[t])
  ==>
  begin
    tap_state[t] := TAP_IDLE;
  end;

  -- CLEAR HANDSHAKE, CORE SIDE

  -- The record clear counts as reset. The merge pops nothing in it, so the
  -- head buffer holds only fetched beats, and the clear empties it.
  rule "core answers"
    core_state[t] = CORE_IDLE & req_seen[t]
  ==>
  begin
    decision_clear[t] := core_rst | core_clearing;
    assert !must_clear[t] | decision_clear[t] "request that met a core reset answered keep";
    must_clear[t] := false;
    if decision_clear[t] then
      assert !open[t] "pointers cleared under an open packet";
      clear_pending[t] := true;
      rptr_jump[t] := rptr[t] != 0;
      rptr[t] := 0;
      fptr[t] := 0;
    endif;
    core_state[t] := CORE_ANSWER;
  end;

  rule "core closes"
    core_state[t] = CORE_ANSWER & !req_seen[t]
    & (!decision_clear[t] | wptr_seen[t] = 0)
  ==>
  begin
    undefine decision_clear[t];
    core_state[t] := CORE_IDLE;
  end;

  -- HEAD BUFFER

  rule "head buffer fills"
    !core_rst & core_state[t] = CORE_IDLE & fptr[t] != wptr_seen[t]
  ==>
  begin
    assert !clear_pending[t] "read between the two pointer clears";
    assert (fptr[t] + PTR_MOD - rptr[t]) % PTR_MOD < fill(t) "read past the write pointer";
    if !head_present(t) then
      timed_out[t] := false;
    endif;
    fptr[t] := (fptr[t] + 1) % PTR_MOD;
  end;

end;

-- MERGE

rule "merge cycle"
  !core_rst & !core_clearing & fmt_count + 2 * in_flight + 2 <= FMT_SIZE
==>
var
  acted: boolean;
  goes: boolean;
  t: tap_t;
  other: tap_t;
  kind: kind_t;
  n: ts_t;
begin
  acted := false;

  -- OPEN PACKET
  for x: tap_t do
    if open[x] & !acted then
      acted := true;
      if head_present(x) then
        kind := fifo[x][rptr[x] % DEPTH].kind;
        wait_count := 0;
        if kind = SACK then
          issue(x);
          if fifo[x][rptr[x] % DEPTH].last then
            open[x] := false;
            packet_valid := false;
            undefine packet_tap;
          endif;
          pop(x);
        elsif kind = RESERVED then
          issue(x);
          pop(x);
        else
          issue(x);
          open[x] := false;
          packet_valid := false;
          undefine packet_tap;
        endif;
      elsif head_present(1 - x) then
        -- The wait limit also closes a packet whose tap has gone quiet, or
        -- the ordering error could not release the other head.
        if wait_count + 1 = WAIT_LIMIT then
          open[x] := false;
          packet_valid := false;
          undefine packet_tap;
          issue(1 - x);
          error_since[0] := true;
          error_since[1] := true;
          timed_out[x] := true;
          wait_count := 0;
        else
          wait_count := wait_count + 1;
        endif;
      endif;
    endif;
  endfor;

  -- ORPHAN BEATS
  for x: tap_t do
    if !acted & head_present(x) then
      kind := fifo[x][rptr[x] % DEPTH].kind;
      if kind = SACK | kind = RESERVED then
        acted := true;
        wait_count := 0;
        issue(x);
        pop(x);
      endif;
    endif;
  endfor;

  -- TIMESTAMP COMPARE
  for x: tap_t do
    if !acted & head_present(x) then
      other := 1 - x;
      n := fifo[x][rptr[x] % DEPTH].ts;
      goes := false;
      if head_present(other) then
        goes := later(fifo[other][rptr[other] % DEPTH].ts, n)
                | (fifo[other][rptr[other] % DEPTH].ts = n & x = 0);
      endif;
      if mark_valid[other] & later(mark[other], n) then
        goes := true;
      endif;
      if timed_out[other] & !head_present(other) then
        goes := true;
      endif;
      if goes then
        acted := true;
        wait_count := 0;
        check_order(x, n);
        mark_valid[x] := true;
        mark[x] := n;
        if fifo[x][rptr[x] % DEPTH].kind = HEADER then
          issue(x);
          if !fifo[x][rptr[x] % DEPTH].last then
            open[x] := true;
            packet_valid := true;
            packet_tap := x;
          endif;
        endif;
        pop(x);
      endif;
    endif;
  endfor;

  -- WAIT LIMIT
  if !acted & (head_present(0) | head_present(1)) then
    if wait_count + 1 = WAIT_LIMIT then
      if head_present(0) then t := 0; else t := 1; endif;
      assert !head_present(1 - t) "both heads present and neither went";
      assert !open[0] & !open[1] "ordering error cannot release the head";
      issue(t);
      error_since[0] := true;
      error_since[1] := true;
      timed_out[1 - t] := true;
      wait_count := 0;
    else
      wait_count := wait_count + 1;
    endif;
  endif;
end;

-- PIPELINE AND EVENT PORT

ruleset events: 0..2 do
  rule "operation retires"
    in_flight > 0
  ==>
  begin
    assert fmt_count + events <= FMT_SIZE "formatter overflow";
    in_flight := in_flight - 1;
    fmt_count := fmt_count + events;
  end;
end;

rule "event sent"
  fmt_count > 0
==>
begin
  fmt_count := fmt_count - 1;
end;

-- PROPERTIES

invariant "every beat read once or cleared"
  forall t: tap_t do
    clear_pending[t] | popped[t] + dropped[t] + fill(t) = sent[t]
  end;

invariant "pointers in range"
  forall t: tap_t do
    clear_pending[t] | fill(t) <= DEPTH
  end;

invariant "head buffer inside the FIFO"
  forall t: tap_t do
    clear_pending[t]
    | (fptr[t] + PTR_MOD - rptr[t]) % PTR_MOD <= fill(t)
  end;

-- Draining stops the front end and the resets, so every beat written
-- must then reach the merge without help from a pointer clear. Only the
-- draining states are held to the liveness property.
rule "front end stops"
  !drain & !tap_rst & !core_rst
==>
begin
  drain := true;
end;

liveness "every beat reaches the merge"
  !drain | forall t: tap_t do rptr[t] = wptr[t] end;
