const
  CONNS: 2;
  RECORD_MOD: 4;                          -- record stands as an update count
  FMT_SIZE: 16;
  STAGES: 6;                              -- MG, S0, S1, S2, S3, S4

type
  conn_t: scalarset(CONNS);
  record_t: 0..RECORD_MOD - 1;
  fmt_t: 0..FMT_SIZE;
  stage_t: 0..STAGES - 1;
  kind_t: enum { QUIET, LOUD };           -- no event, two events

  op_t: record
    valid: boolean;
    conn: conn_t;
    kind: kind_t;
  end;

  write_t: record
    valid: boolean;
    conn: conn_t;
    entry: record_t;
  end;

var
  -- PIPELINE
  stage: array [stage_t] of op_t;         -- 0 is MG, 5 is S4
  sram_out: record_t;                     -- SRAM read port, in S1
  read_data: record_t;                    -- S2 register
  s3_entry: record_t;                     -- new entry in S3
  history: array [0..1] of write_t;       -- entries written on the last two edges
  sram: array [conn_t] of record_t;

  -- RECORD CLEAR
  clearing: boolean;
  cleared: array [conn_t] of boolean;

  -- FORMATTER AND CREDITS
  fmt_count: fmt_t;
  fmt_free: fmt_t;                        -- registered
  in_flight: 0..STAGES;

  -- CHECKER STATE
  reference: array [conn_t] of record_t;  -- one operation at a time
  issued: boolean;

-- Entry that the operation now in S2 should see: the reference value less
-- its own update and those of the same connection issued after it.
function expected_entry(c: conn_t): record_t;
var younger: 0..4;
begin
  younger := 1;
  for s := 0 to 2 do
    if stage[s].valid & stage[s].conn = c then
      younger := younger + 1;
    endif;
  endfor;
  return (reference[c] + RECORD_MOD - younger) % RECORD_MOD;
end;

procedure flush();
begin
  for s: stage_t do
    stage[s].valid := false;
    undefine stage[s].conn;
    undefine stage[s].kind;
  endfor;
  for h := 0 to 1 do
    history[h].valid := false;
    undefine history[h].conn;
    undefine history[h].entry;
  endfor;
  undefine sram_out;
  undefine read_data;
  undefine s3_entry;
  fmt_count := 0;
  fmt_free := FMT_SIZE;
  in_flight := 0;
  clearing := true;
  for c: conn_t do
    cleared[c] := false;
    reference[c] := 0;
  endfor;
  issued := false;
end;

-- One clk_core edge. The merge issues when asked and allowed, and the
-- event port takes one event when ready.
procedure clock_edge(request: boolean; issue_conn: conn_t; issue_kind: kind_t; ready: boolean);
var
  entry: record_t;
  new_entry: record_t;
  matched: boolean;
  events: 0..2;
  count: 0..FMT_SIZE + 2;
  next_clearing: boolean;
  issue: boolean;
begin
  -- S2 ENTRY SELECT
  if stage[3].valid then
    matched := false;
    if stage[4].valid & stage[4].conn = stage[3].conn then
      entry := s3_entry;
      matched := true;
    endif;
    for h := 0 to 1 do
      if !matched & history[h].valid & history[h].conn = stage[3].conn then
        entry := history[h].entry;
        matched := true;
      endif;
    endfor;
    if !matched then
      entry := read_data;
    endif;
    assert entry = expected_entry(stage[3].conn) "entry differs from one operation at a time";
    new_entry := (entry + 1) % RECORD_MOD;
  endif;

  -- S4 EVENTS
  events := 0;
  if stage[5].valid & stage[5].kind = LOUD then
    events := 2;
  endif;
  count := fmt_count + events;
  if ready & fmt_count > 0 then
    count := count - 1;
  endif;
  assert count <= FMT_SIZE "formatter overflow";

  -- MERGE ISSUE
  issue := request & !clearing & fmt_free >= 2 * in_flight + 2;
  issued := issue;

  -- REGISTERS
  -- The free count is registered from this edge's occupancy, push and pop
  -- included. A copy of the old occupancy would let the merge spend the
  -- reservation of a retiring operation twice.
  fmt_free := FMT_SIZE - count;
  fmt_count := count;
  if stage[5].valid then
    in_flight := in_flight - 1;
  endif;
  if issue then
    in_flight := in_flight + 1;
  endif;

  -- The read in S0 is sampled before the write of S3 on the same edge,
  -- as the macro returns the old word on a collision.
  if stage[2].valid then
    read_data := sram_out;
  else
    undefine read_data;
  endif;
  if stage[1].valid then
    sram_out := sram[stage[1].conn];
  else
    undefine sram_out;
  endif;

  history[1] := history[0];
  if stage[4].valid then
    history[0].valid := true;
    history[0].conn := stage[4].conn;
    history[0].entry := s3_entry;
    sram[stage[4].conn] := s3_entry;
  else
    history[0].valid := false;
    undefine history[0].conn;
    undefine history[0].entry;
  endif;

  -- RECORD CLEAR
  if clearing then
    next_clearing := false;
    for c: conn_t do
      if !cleared[c] & !next_clearing then
        sram[c] := 0;
        cleared[c] := true;
        next_clearing := true;
      endif;
    endfor;
    clearing := exists c: conn_t do !cleared[c] end;
  endif;

  if stage[3].valid then
    s3_entry := new_entry;
  else
    undefine s3_entry;
  endif;
  for s := STAGES - 1 to 1 by -1 do
    stage[s] := stage[s - 1];
  endfor;
  if issue then
    stage[0].valid := true;
    stage[0].conn := issue_conn;
    stage[0].kind := issue_kind;
    reference[issue_conn] := (reference[issue_conn] + 1) % RECORD_MOD;
  else
    stage[0].valid := false;
    undefine stage[0].conn;
    undefine stage[0].kind;
  endif;
end;

startstate "after reset"
  for c: conn_t do
    undefine sram[c];
  endfor;
  flush();
end;

ruleset c: conn_t; kind: kind_t; ready: boolean do
  rule "edge with an operation"
    true
  ==>
  begin
    clock_edge(true, c, kind, ready);
  end;
end;

ruleset c: conn_t; ready: boolean do
  rule "edge without an operation"
    true
  ==>
  begin
    clock_edge(false, c, QUIET, ready);
  end;
end;

rule "core reset"
  true
==>
begin
  flush();
end;

invariant "reservations cover the events in flight"
  fmt_count + 2 * in_flight <= FMT_SIZE;

liveness "merge issues again"
  issued;
