-- Cycle model of the write tracker: T1, T2, slot table, free set, ready queue, drain pick and acknowledge

const
  SLOTS: 2;
  LINES: 2;
  ROWS: 4;
  TILES: 2;
  -- Rules of the plan before review, kept to repeat their counterexamples.
  -- T1 hands T2 the slot's sent bit and tile instead of T2 reading them from the table.
  T1_FORWARDS_STATE: false;
  -- A hit on a freed slot allocates F and still clears H's tail, which wins when F = H.
  CLEAR_TAIL_ON_FREED_HIT: false;
  -- 0 leaves every row free. 1, 2 and 3 fix the first tile to indices 6, 6, 7 or 6, 7, 6 or 6, 9, 7 at
  -- pitch 64, with line 3 as line 0 and line 4 as line 1.
  SEQUENCE: 0;
  -- A1 stepping: a row that is not its tile's last also stalls while only one slot is free.
  A1_STALL: false;

type
  slot_t: 0..SLOTS-1;
  slot_ref_t: 0..SLOTS;
  line_t: 0..LINES-1;
  half_t: 0..1;
  row_t: 0..ROWS-1;
  tile_t: 0..TILES-1;
  count_t: 0..ROWS;
  position_t: 0..SLOTS;
  row_state_t: enum { TRACKED, REPLACED, READ, ACKED };

  half_entry_t: record
    valid: boolean;
    row: row_t;
  end;

  slot_entry_t: record
    valid: boolean;
    sent: boolean;
    waiting: boolean;
    wait_id: slot_t;
    tail: boolean;
    line: line_t;
    tile: tile_t;
    half: array [half_t] of half_entry_t;
  end;

  t1_stage_t: record
    valid: boolean;
    row: row_t;
  end;

  t2_stage_t: record
    valid: boolean;
    row: row_t;
    hit: boolean;
    target: slot_t;
    open: boolean;
    tile: tile_t;
  end;

var
  -- upstream rows and their destinations
  next_row: count_t;
  current_tile: tile_t;
  row_line: array [row_t] of line_t;
  row_half: array [row_t] of half_t;
  row_tile: array [row_t] of tile_t;
  row_last: array [row_t] of boolean;
  row_state: array [row_t] of row_state_t;
  merge_enable: boolean;

  -- tracker
  t1: t1_stage_t;
  t2: t2_stage_t;
  slot: array [slot_t] of slot_entry_t;
  joining: array [slot_t] of boolean;
  free_count: position_t;
  free_candidate: slot_ref_t;
  queue: array [0..SLOTS-1] of slot_t;
  queue_count: position_t;

  -- drain and store path
  read_pending: boolean;
  read_id: slot_t;
  in_flight: array [slot_t] of boolean;
  line_busy: array [line_t] of boolean;
  written_seq: array [line_t] of row_t;
  memory: array [line_t] of array [half_t] of row_t;
  reference: array [line_t] of array [half_t] of row_t;

  -- acknowledge counter
  tile_rows: array [tile_t] of count_t;
  last_tracked: array [tile_t] of boolean;
  rows_done: array [tile_t] of count_t;
  released: array [tile_t] of boolean;


-- Combinational values of the current cycle

function t2_slot_valid(): boolean;
begin
  return t2.valid & t2.hit & slot[t2.target].valid;
end;

function t2_merges(): boolean;
begin
  if !t2_slot_valid() | !merge_enable then return false; endif;
  if T1_FORWARDS_STATE then
    return t2.open & t2.tile = row_tile[t2.row];
  endif;
  return !slot[t2.target].sent & slot[t2.target].tile = row_tile[t2.row];
end;

function t2_allocates(): boolean;
begin
  return t2.valid & !t2_merges();
end;

function t2_stalls(): boolean;
begin
  if !t2_allocates() then return false; endif;
  if A1_STALL & !row_last[t2.row] then return free_count < 2; endif;
  return free_count = 0;
end;

function t2_target(): slot_t;
begin
  if t2_merges() then return t2.target; endif;
  return free_candidate;
end;

function free_count_of(): position_t;
var n: position_t;
begin
  n := 0;
  for s: slot_t do
    if !slot[s].valid & !joining[s] then n := n + 1; endif;
  end;
  return n;
end;

function first_free(): slot_ref_t;
begin
  for s: slot_t do
    if !slot[s].valid & !joining[s] then return s; endif;
  end;
  return SLOTS;
end;

function sequence_allows(r: row_t; l: line_t; h: half_t; last: boolean): boolean;
begin
  if SEQUENCE = 0 | r > 2 then return true; endif;
  if last != (r = 2) then return false; endif;
  if r = 0 then return l = 0 & h = 0; endif;
  if SEQUENCE = 1 then return l = 0 & h = r - 1; endif;
  if SEQUENCE = 2 then return l = 0 & h = 2 - r; endif;
  return l = 2 - r & h = 1;
end;

function all_done(): boolean;
begin
  return next_row = ROWS & !t1.valid & !t2.valid
         & forall t: tile_t do t > current_tile | released[t] end;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].valid := false;
  undefine slot[s].sent;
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

procedure push(s: slot_t);
begin
  assert queue_count < SLOTS "ready queue overflow";
  queue[queue_count] := s;
  queue_count := queue_count + 1;
end;


ruleset merge: boolean do
startstate "reset"
begin
  next_row := 0;
  current_tile := 0;
  undefine row_line;
  undefine row_half;
  undefine row_tile;
  undefine row_last;
  undefine row_state;
  merge_enable := merge;
  t1.valid := false;
  undefine t1.row;
  t2.valid := false;
  undefine t2.row;
  undefine t2.hit;
  undefine t2.target;
  undefine t2.open;
  undefine t2.tile;
  for s: slot_t do
    clear_slot(s);
    joining[s] := false;
    in_flight[s] := false;
  end;
  free_count := SLOTS;
  free_candidate := 0;
  undefine queue;
  queue_count := 0;
  read_pending := false;
  undefine read_id;
  for l: line_t do
    line_busy[l] := false;
  end;
  undefine written_seq;
  undefine memory;
  undefine reference;
  for t: tile_t do
    tile_rows[t] := 0;
    last_tracked[t] := false;
    rows_done[t] := 0;
    released[t] := false;
  end;
end;
end;


-- One clock cycle. The inputs are whether the drain picks, which in-flight write is acknowledged
-- (SLOTS for none) and whether a row arrives at T1 with its line, half and last flag.
ruleset pick: boolean; ack: slot_ref_t; arrive: boolean; l: line_t; h: half_t; last: boolean do
  rule "cycle"
    (pick -> queue_count > 0)
    & (ack != SLOTS -> in_flight[ack])
    & (arrive -> next_row < ROWS & !t2_stalls()
                 & (next_row = ROWS-1 -> last)
                 & (last & next_row < ROWS-1 -> current_tile < TILES-1))
    & (arrive -> sequence_allows(next_row, l, h, last))
    & (!arrive -> l = 0 & h = 0 & !last)
    & !all_done()
  ==>
  var advance: boolean;
      merges: boolean;
      target: slot_t;
      waits: boolean;
      r: row_t;
      t: tile_t;
      hit: slot_ref_t;
      t1_hit: boolean;
      t1_target: slot_t;
      t1_open: boolean;
      t1_tile: tile_t;
      picked: slot_t;
      waiter: slot_ref_t;
      done_tile: 0..TILES;
      new_slot: array [slot_t] of slot_entry_t;
      t2_push: slot_ref_t;
  begin
    new_slot := slot;
    advance := !t2_stalls();
    t2_push := SLOTS;

    -- buffer credit, one tile a cycle, decided from the counters at the start of the cycle
    done_tile := TILES;
    for k: tile_t do
      if done_tile = TILES & k <= current_tile & last_tracked[k] & !released[k]
         & rows_done[k] = tile_rows[k] then
        done_tile := k;
      endif;
    end;
    if done_tile != TILES then
      for q: row_t do
        if !isundefined(row_tile[q]) & row_tile[q] = done_tile then
          assert !isundefined(row_state[q]) & (row_state[q] = REPLACED | row_state[q] = ACKED)
            "buffer returned with a row unread";
        endif;
      end;
      released[done_tile] := true;
    endif;

    -- drain: halves of last cycle's pick are read now and go to the store path
    if read_pending then
      assert slot[read_id].valid & slot[read_id].sent "read of a slot that is not sent";
      -- an acknowledge in this cycle comes before the beats of this read leave the block
      assert !line_busy[slot[read_id].line] | (ack != SLOTS & slot[ack].line = slot[read_id].line)
        "write sent while an older write to its line is unacknowledged";
      line_busy[slot[read_id].line] := true;
      for k: half_t do
        if slot[read_id].half[k].valid then
          r := slot[read_id].half[k].row;
          assert row_line[r] = slot[read_id].line & row_half[r] = k "row in the wrong slot half";
          assert isundefined(written_seq[row_line[r]]) | r > written_seq[row_line[r]]
            "line written out of row order";
          memory[row_line[r]][k] := r;
          row_state[r] := READ;
        endif;
      end;
      for k: half_t do
        if slot[read_id].half[k].valid then
          r := slot[read_id].half[k].row;
          if isundefined(written_seq[row_line[r]]) | r > written_seq[row_line[r]] then
            written_seq[row_line[r]] := r;
          endif;
        endif;
      end;
      in_flight[read_id] := true;
      read_pending := false;
      undefine read_id;
    endif;

    -- T2 reads its slot from the table and acts
    merges := false;
    waits := false;
    if t2.valid & advance then
      r := t2.row;
      t := row_tile[r];
      merges := t2_merges();
      target := t2_target();
      row_state[r] := TRACKED;
      tile_rows[t] := tile_rows[t] + 1;
      if row_last[r] then last_tracked[t] := true; endif;

      if merges then
        if slot[target].half[row_half[r]].valid then
          row_state[slot[target].half[row_half[r]].row] := REPLACED;
          rows_done[t] := rows_done[t] + 1;
        endif;
        new_slot[target].half[row_half[r]].valid := true;
        new_slot[target].half[row_half[r]].row := r;
      else
        assert free_candidate != SLOTS & !slot[target].valid & !joining[target] "allocation without a free slot";
        waits := t2_slot_valid() & t2.target != ack;
        new_slot[target].valid := true;
        new_slot[target].sent := false;
        new_slot[target].tail := true;
        new_slot[target].line := row_line[r];
        new_slot[target].tile := t;
        new_slot[target].half[0].valid := false;
        new_slot[target].half[1].valid := false;
        undefine new_slot[target].half[0].row;
        undefine new_slot[target].half[1].row;
        new_slot[target].half[row_half[r]].valid := true;
        new_slot[target].half[row_half[r]].row := r;
        if waits then
          new_slot[target].waiting := true;
          new_slot[target].wait_id := t2.target;
        else
          new_slot[target].waiting := false;
          undefine new_slot[target].wait_id;
          t2_push := target;
        endif;
        if t2_slot_valid() | (CLEAR_TAIL_ON_FREED_HIT & t2.hit) then
          new_slot[t2.target].tail := false;
        endif;
      endif;
    endif;

    -- T1 compares its row with every tail slot, with the bypass of T2 and ignoring the acknowledged slot
    if t1.valid & advance then
      r := t1.row;
      if t2.valid & row_line[t2.row] = row_line[r] then
        t1_hit := true;
        t1_target := target;
        t1_open := true;
        t1_tile := row_tile[t2.row];
      else
        hit := SLOTS;
        for s: slot_t do
          if slot[s].valid & slot[s].tail & slot[s].line = row_line[r] & s != ack then
            assert hit = SLOTS "two tail slots on one line";
            hit := s;
          endif;
        end;
        t1_hit := hit != SLOTS;
        if t1_hit then
          t1_target := hit;
          t1_open := !slot[hit].sent;
          t1_tile := slot[hit].tile;
        endif;
      endif;
    endif;

    -- drain pick marks the queue head sent at the end of the cycle
    if pick then
      picked := queue[0];
      assert new_slot[picked].valid & !new_slot[picked].sent & !new_slot[picked].waiting "bad ready queue entry";
      new_slot[picked].sent := true;
      for k: 0..SLOTS-2 do
        if k + 1 < queue_count then queue[k] := queue[k+1]; endif;
      end;
      undefine queue[queue_count-1];
      queue_count := queue_count - 1;
      read_pending := true;
      read_id := picked;
    endif;

    -- T2 pushes before the acknowledge
    if t2_push != SLOTS then push(t2_push); endif;

    -- acknowledge frees its slot and releases the slot waiting on it
    waiter := SLOTS;
    if ack != SLOTS then
      assert slot[ack].valid & slot[ack].sent "acknowledge of a slot that is not in flight";
      for k: half_t do
        if slot[ack].half[k].valid then
          r := slot[ack].half[k].row;
          if row_state[r] = READ then row_state[r] := ACKED; endif;
          rows_done[slot[ack].tile] := rows_done[slot[ack].tile] + 1;
        endif;
      end;
      line_busy[slot[ack].line] := false;
      in_flight[ack] := false;
      -- The waiter is found in the table as it stood. A T2 allocation in this cycle is covered by the
      -- acknowledge bypass instead.
      for s: slot_t do
        if slot[s].valid & slot[s].waiting & slot[s].wait_id = ack then
          assert waiter = SLOTS "two slots wait on one slot";
          waiter := s;
        endif;
      end;
      if waiter != SLOTS then
        new_slot[waiter].waiting := false;
        undefine new_slot[waiter].wait_id;
        push(waiter);
      endif;
    endif;

    -- table, free set and registers for the next cycle
    slot := new_slot;
    for s: slot_t do
      joining[s] := false;
    end;
    if ack != SLOTS then
      clear_slot(ack);
      joining[ack] := true;
    endif;
    free_count := free_count_of();
    free_candidate := first_free();

    -- pipeline registers
    if advance then
      if t1.valid then
        t2.valid := true;
        t2.row := t1.row;
        t2.hit := t1_hit;
        if t1_hit then
          t2.target := t1_target;
          t2.open := t1_open;
          t2.tile := t1_tile;
        else
          undefine t2.target;
          undefine t2.open;
          undefine t2.tile;
        endif;
      else
        t2.valid := false;
        undefine t2.row;
        undefine t2.hit;
        undefine t2.target;
        undefine t2.open;
        undefine t2.tile;
      endif;
      if arrive then
        r := next_row;
        row_line[r] := l;
        row_half[r] := h;
        row_tile[r] := current_tile;
        row_last[r] := last;
        reference[l][h] := r;
        t1.valid := true;
        t1.row := r;
        next_row := next_row + 1;
        if last & next_row < ROWS then current_tile := current_tile + 1; endif;
      else
        t1.valid := false;
        undefine t1.row;
      endif;
    endif;
  end;
end;


invariant "free count and candidate agree with the free set"
  free_count = free_count_of() & free_candidate = first_free();

invariant "one tail slot per line"
  forall a: slot_t do forall b: slot_t do
    a = b | !(slot[a].valid & slot[b].valid & slot[a].tail & slot[b].tail & slot[a].line = slot[b].line)
  end end;

invariant "a waiting slot waits on a valid slot of its line"
  forall s: slot_t do
    !(slot[s].valid & slot[s].waiting)
    | (slot[slot[s].wait_id].valid & slot[slot[s].wait_id].line = slot[s].line)
  end;

invariant "final content equals sequential writes"
  all_done() ->
    forall l: line_t do forall h: half_t do
      isundefined(reference[l][h]) = isundefined(memory[l][h])
      & (isundefined(reference[l][h]) | reference[l][h] = memory[l][h])
    end end;

liveness "every row is written and every buffer returned"
  all_done();
