-- Message-level model of the write tracker, drain, store path and acknowledge counter

const
  SLOTS: 2;
  LINES: 2;
  ROWS: 4;
  TILES: 2;
  CREDITS: 2;
  LANES: 1;
  FAULTS: true;
  -- Rule of the plan before review: a tile completes once its acknowledged and replaced bytes reach the
  -- bytes of its tracked rows.
  COMPLETE_ON_BYTES: false;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  half_t: 0..1;
  row_t: 0..ROWS-1;
  tile_t: 0..TILES-1;
  lane_t: 0..LANES-1;
  count_t: 0..ROWS;
  credit_t: 0..CREDITS;
  bytes_t: 0..2*LANES*ROWS+1;
  owner_t: enum { CORE, BLOCK };
  row_state_t: enum { TRACKED, REPLACED, SENT, ACKED };

  half_entry_t: record
    valid: boolean;
    row: row_t;
  end;

  slot_entry_t: record
    valid: boolean;
    sent: boolean;
    queued: boolean;
    waiting: boolean;
    wait_id: slot_t;
    tail: boolean;
    line: line_t;
    tile: tile_t;
    half: array [half_t] of half_entry_t;
  end;

  lane_map_t: array [line_t] of array [half_t] of array [lane_t] of row_t;

var
  -- core and address generator
  next_row: count_t;
  current_tile: tile_t;
  tile_started: boolean;
  row_line: array [row_t] of line_t;
  row_half: array [row_t] of half_t;
  row_tile: array [row_t] of tile_t;
  row_state: array [row_t] of row_state_t;
  tile_mask: array [tile_t] of array [lane_t] of boolean;
  buffer_owner: array [tile_t] of owner_t;
  merge_enable: boolean;

  -- write tracker
  slot: array [slot_t] of slot_entry_t;

  -- drain
  drain_busy: boolean;
  drain_id: slot_t;
  drain_half: array [half_t] of half_entry_t;
  credits: credit_t;

  -- store path
  owed: credit_t;
  receiving: boolean;
  receive_id: slot_t;
  receive_half: half_t;
  receive_bytes: bytes_t;
  line_busy: array [line_t] of boolean;
  written_seq: array [line_t] of row_t;
  ack_pending: array [slot_t] of boolean;
  ack_bytes: array [slot_t] of bytes_t;
  memory: lane_map_t;

  -- acknowledge counter
  tile_rows: array [tile_t] of count_t;
  last_tracked: array [tile_t] of boolean;
  rows_done: array [tile_t] of count_t;
  tracked_bytes: array [tile_t] of bytes_t;
  acked_bytes: array [tile_t] of bytes_t;
  row_bytes: array [tile_t] of bytes_t;
  replaced_bytes: array [tile_t] of bytes_t;
  released: array [tile_t] of boolean;

  -- status flags and checker state
  credit_overflow: boolean;
  unknown_ack: boolean;
  zero_mask: boolean;
  byte_mismatch: array [tile_t] of boolean;
  wrong_bytes_sent: array [tile_t] of boolean;
  extra_credit_used: boolean;
  unknown_ack_used: boolean;
  wrong_bytes_used: boolean;
  reference: lane_map_t;


function mask_bytes(t: tile_t): bytes_t;
var n: bytes_t;
begin
  n := 0;
  for lane: lane_t do
    if tile_mask[t][lane] then n := n + 1; endif;
  end;
  return n;
end;

function tail_hit(l: line_t): 0..SLOTS;
begin
  for s: slot_t do
    if slot[s].valid & slot[s].tail & slot[s].line = l then return s; endif;
  end;
  return SLOTS;
end;

function free_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if !slot[s].valid then return s; endif;
  end;
  return SLOTS;
end;

function can_merge(h: 0..SLOTS; t: tile_t): boolean;
begin
  return h != SLOTS & merge_enable & !slot[h].sent & slot[h].tile = t;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].valid := false;
  undefine slot[s].sent;
  undefine slot[s].queued;
  undefine slot[s].waiting;
  undefine slot[s].wait_id;
  undefine slot[s].tail;
  undefine slot[s].line;
  undefine slot[s].tile;
  for h: half_t do
    slot[s].half[h].valid := false;
    undefine slot[s].half[h].row;
  end;
end;

function all_done(): boolean;
begin
  return next_row = ROWS & forall t: tile_t do t > current_tile | released[t] end;
end;


ruleset merge: boolean do
startstate "reset"
begin
  next_row := 0;
  current_tile := 0;
  tile_started := false;
  undefine row_line;
  undefine row_half;
  undefine row_tile;
  undefine row_state;
  undefine tile_mask;
  merge_enable := merge;
  for t: tile_t do
    buffer_owner[t] := CORE;
    tile_rows[t] := 0;
    last_tracked[t] := false;
    rows_done[t] := 0;
    tracked_bytes[t] := 0;
    acked_bytes[t] := 0;
    row_bytes[t] := 0;
    replaced_bytes[t] := 0;
    released[t] := false;
    byte_mismatch[t] := false;
    wrong_bytes_sent[t] := false;
  end;
  for s: slot_t do
    clear_slot(s);
    ack_pending[s] := false;
    undefine ack_bytes[s];
  end;
  drain_busy := false;
  undefine drain_id;
  undefine drain_half;
  credits := CREDITS;
  owed := 0;
  receiving := false;
  undefine receive_id;
  undefine receive_half;
  undefine receive_bytes;
  for l: line_t do
    line_busy[l] := false;
  end;
  undefine written_seq;
  undefine memory;
  undefine reference;
  credit_overflow := false;
  unknown_ack := false;
  zero_mask := false;
  extra_credit_used := false;
  unknown_ack_used := false;
  wrong_bytes_used := false;
end;
end;


-- Tracker takes the next row. A new tile brings its descriptor and mask, and the buffer passes to the block.
ruleset l: line_t; h: half_t; last: boolean; m: boolean do
  rule "track row"
    next_row < ROWS
    & (next_row = ROWS-1 -> last)
    & (last & next_row < ROWS-1 -> current_tile < TILES-1)
    & (tile_started -> !m)
    & (can_merge(tail_hit(l), current_tile) | free_slot() != SLOTS)
  ==>
  var r: row_t;
      t: tile_t;
      hit: 0..SLOTS;
      f: 0..SLOTS;
  begin
    r := next_row;
    t := current_tile;

    if !tile_started then
      assert buffer_owner[t] = CORE "descriptor for a buffer the block already holds";
      buffer_owner[t] := BLOCK;
      for lane: lane_t do
        tile_mask[t][lane] := m;
      end;
      if !m then zero_mask := true; endif;
      tile_started := true;
    endif;

    row_line[r] := l;
    row_half[r] := h;
    row_tile[r] := t;
    row_state[r] := TRACKED;
    for lane: lane_t do
      if tile_mask[t][lane] then reference[l][h][lane] := r; endif;
    end;

    hit := tail_hit(l);
    if can_merge(hit, t) then
      if slot[hit].half[h].valid then
        row_state[slot[hit].half[h].row] := REPLACED;
        rows_done[t] := rows_done[t] + 1;
        replaced_bytes[t] := replaced_bytes[t] + mask_bytes(t);
      endif;
      slot[hit].half[h].valid := true;
      slot[hit].half[h].row := r;
    else
      f := free_slot();
      slot[f].valid := true;
      slot[f].sent := false;
      slot[f].tail := true;
      slot[f].line := l;
      slot[f].tile := t;
      slot[f].half[h].valid := true;
      slot[f].half[h].row := r;
      if hit = SLOTS then
        slot[f].waiting := false;
        slot[f].queued := true;
      else
        slot[f].waiting := true;
        slot[f].wait_id := hit;
        slot[f].queued := false;
        slot[hit].tail := false;
      endif;
    endif;

    tile_rows[t] := tile_rows[t] + 1;
    row_bytes[t] := row_bytes[t] + mask_bytes(t);
    next_row := next_row + 1;
    if last then
      last_tracked[t] := true;
      if t < TILES-1 & next_row < ROWS then
        current_tile := t + 1;
        tile_started := false;
      endif;
    endif;
  end;
end;


-- Drain takes any ready slot and reads its halves at once
ruleset s: slot_t do
  rule "pick"
    !drain_busy & slot[s].valid & slot[s].queued
  ==>
  begin
    assert !slot[s].waiting & !slot[s].sent "queued slot is waiting or already sent";
    slot[s].sent := true;
    slot[s].queued := false;
    drain_busy := true;
    drain_id := s;
    drain_half := slot[s].half;
    for h: half_t do
      if slot[s].half[h].valid then row_state[slot[s].half[h].row] := SENT; endif;
    end;
  end;
end;


-- Drain sends one beat and the store path takes it
rule "beat"
  drain_busy & credits > 0
==>
var h: half_t;
    r: row_t;
    l: line_t;
    t: tile_t;
    last: boolean;
begin
  if drain_half[0].valid then h := 0; else h := 1; endif;
  last := h = 1 | !drain_half[1].valid;
  r := drain_half[h].row;
  l := slot[drain_id].line;
  t := slot[drain_id].tile;
  assert row_line[r] = l & row_half[r] = h & row_tile[r] = t "beat carries a row of another line or tile";
  assert buffer_owner[t] = BLOCK "staging read from a buffer already returned";
  credits := credits - 1;
  tracked_bytes[t] := tracked_bytes[t] + mask_bytes(t);

  -- store path side
  assert owed < CREDITS "beat arrived with the store path's buffer full";
  owed := owed + 1;
  if receiving then
    assert receive_id = drain_id & receive_half = 0 & h = 1 "beat does not continue the write in progress";
  else
    assert !ack_pending[drain_id] "write ID reused before its acknowledge";
    assert !line_busy[l] "write sent while an older write to its line is unacknowledged";
    line_busy[l] := true;
    receive_bytes := 0;
  endif;
  assert isundefined(written_seq[l]) | r > written_seq[l] "line written out of row order";
  for lane: lane_t do
    if tile_mask[t][lane] then memory[l][h][lane] := r; endif;
  end;
  receive_bytes := receive_bytes + mask_bytes(t);

  if last then
    receiving := false;
    undefine receive_id;
    undefine receive_half;
    ack_pending[drain_id] := true;
    ack_bytes[drain_id] := receive_bytes;
    undefine receive_bytes;
    for k: half_t do
      if drain_half[k].valid & (isundefined(written_seq[l]) | drain_half[k].row > written_seq[l]) then
        written_seq[l] := drain_half[k].row;
      endif;
    end;
    drain_busy := false;
    undefine drain_id;
    undefine drain_half;
  else
    receiving := true;
    receive_id := drain_id;
    receive_half := h;
    drain_half[h].valid := false;
    undefine drain_half[h].row;
  endif;
end;


rule "credit"
  owed > 0
==>
begin
  owed := owed - 1;
  assert credits < CREDITS "credit returned past the east credit limit";
  credits := credits + 1;
end;


-- Acknowledges come back in any order. With FAULTS one of them may carry a wrong byte count.
ruleset s: slot_t; skew: -1..1 do
  rule "acknowledge"
    ack_pending[s]
    & (skew != 0 -> FAULTS & !wrong_bytes_used & ack_bytes[s] + skew >= 0)
  ==>
  var t: tile_t;
  begin
    assert slot[s].valid & slot[s].sent "acknowledge for a slot that is not in flight";
    t := slot[s].tile;
    if skew != 0 then
      wrong_bytes_used := true;
      wrong_bytes_sent[t] := true;
    endif;
    acked_bytes[t] := acked_bytes[t] + ack_bytes[s] + skew;
    ack_pending[s] := false;
    undefine ack_bytes[s];
    line_busy[slot[s].line] := false;

    for h: half_t do
      if slot[s].half[h].valid then
        assert row_state[slot[s].half[h].row] = SENT "acknowledged row was never sent";
        row_state[slot[s].half[h].row] := ACKED;
        rows_done[t] := rows_done[t] + 1;
      endif;
    end;
    for w: slot_t do
      if slot[w].valid & slot[w].waiting & slot[w].wait_id = s then
        slot[w].waiting := false;
        undefine slot[w].wait_id;
        slot[w].queued := true;
      endif;
    end;
    clear_slot(s);
  end;
end;


-- Store path faults: one acknowledge for an ID not in flight, one credit past the limit
ruleset s: slot_t do
  rule "unknown acknowledge"
    FAULTS & !unknown_ack_used & !(slot[s].valid & slot[s].sent)
  ==>
  begin
    unknown_ack_used := true;
    unknown_ack := true;
  end;
end;

rule "extra credit"
  FAULTS & !extra_credit_used & credits = CREDITS
==>
begin
  extra_credit_used := true;
  credit_overflow := true;
end;


rule "idle after the run"
  all_done()
==>
begin
end;


-- Tile completion in rows, byte sum for the flag only
ruleset t: tile_t do
  rule "release buffer"
    t <= current_tile & last_tracked[t] & !released[t]
    & (COMPLETE_ON_BYTES -> acked_bytes[t] + replaced_bytes[t] = row_bytes[t])
    & (!COMPLETE_ON_BYTES -> rows_done[t] = tile_rows[t])
  ==>
  begin
    for r: row_t do
      if !isundefined(row_tile[r]) & row_tile[r] = t then
        assert row_state[r] = REPLACED | row_state[r] = ACKED "buffer returned with a row unread";
      endif;
    end;
    byte_mismatch[t] := acked_bytes[t] != tracked_bytes[t];
    assert COMPLETE_ON_BYTES | byte_mismatch[t] = wrong_bytes_sent[t] "byte mismatch flag differs from the acknowledges";
    assert buffer_owner[t] = BLOCK "credit for a buffer the core holds";
    buffer_owner[t] := CORE;
    released[t] := true;
  end;
end;


invariant "one tail slot per line"
  forall a: slot_t do forall b: slot_t do
    a = b | !(slot[a].valid & slot[b].valid & slot[a].tail & slot[b].tail & slot[a].line = slot[b].line)
  end end;

invariant "a waiting slot waits on an older slot of its line"
  forall s: slot_t do
    !(slot[s].valid & slot[s].waiting)
    | (slot[slot[s].wait_id].valid & slot[slot[s].wait_id].line = slot[s].line & !slot[slot[s].wait_id].tail)
  end;

invariant "credits are conserved"
  credits + owed = CREDITS;

invariant "final content equals sequential writes"
  all_done() ->
    forall l: line_t do forall h: half_t do forall lane: lane_t do
      isundefined(reference[l][h][lane]) = isundefined(memory[l][h][lane])
      & (isundefined(reference[l][h][lane]) | reference[l][h][lane] = memory[l][h][lane])
    end end end;

invariant "flags at the end"
  all_done() -> (unknown_ack = unknown_ack_used & credit_overflow = extra_credit_used);

