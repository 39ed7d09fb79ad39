// Write tracker: the slot table that merges rows into line writes and keeps writes to one line in order.
// T1 compares the row's line with every valid tail slot and passes the hit on as a one-hot slot vector,
// or takes the target of the row in T2 when both rows are on one line. T2 reads the hit slot from the
// table in its own cycle, then merges into it or allocates the free candidate F, which waits on the hit
// slot when that slot cannot take the row. Ready slots are queued for the drain, and a registered
// acknowledge frees its slot and releases the slot waiting on it.
module write_tracker #(
  parameter int SLOTS = 59
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        merge_enable,
  input  logic        record_valid,
  input  logic [40:0] record_line,
  input  logic        record_half,
  input  logic [1:0]  record_tile,
  input  logic [4:0]  record_row,
  input  logic        record_last,
  output logic        t2_advance,
  output logic        ready_valid,
  output logic [5:0]  ready_slot,
  input  logic        ready_pop,
  input  logic [5:0]  read_slot,
  output logic [40:0] read_line,
  output logic [1:0]  read_tile,
  output logic [1:0]  read_halves,
  output logic [9:0]  read_rows,
  input  logic        ack_valid,
  input  logic [5:0]  ack_slot,
  output logic        ack_known,
  output logic [1:0]  ack_tile,
  output logic        ack_two,
  output logic        row_event,
  output logic [1:0]  row_tile,
  output logic        row_last,
  output logic        row_replaced,
  output logic        held_event
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // Slot table
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_sent;
  logic [SLOTS-1:0] slot_tail;
  logic [SLOTS-1:0] slot_waiting;
  logic [SLOTS-1:0] slot_half0;
  logic [SLOTS-1:0] slot_half1;
  logic [40:0]      slot_line [SLOTS];
  logic [1:0]       slot_tile [SLOTS];
  logic [5:0]       slot_wait_id [SLOTS];
  logic [4:0]       slot_row0 [SLOTS];
  logic [4:0]       slot_row1 [SLOTS];

  // Row in T2
  logic             t1_valid;
  logic [40:0]      t1_line;
  logic             t1_half;
  logic [1:0]       t1_tile;
  logic [4:0]       t1_row;
  logic             t1_last;
  logic [SLOTS-1:0] t1_hit;
  logic [SLOTS-1:0] t1_hit_same_tile;
  logic             t1_clk;

  logic [SLOTS-1:0] line_match;
  logic             same_line;
  logic [SLOTS-1:0] t2_target;
  logic [SLOTS-1:0] hit_next;
  logic [SLOTS-1:0] tile_match;
  logic             target_tile_match;
  logic [SLOTS-1:0] hit_same_tile_next;

  logic             hit_live;
  logic             merge_hit;
  logic             allocate;
  logic             hit_acked;
  logic             wait_needed;
  logic             hit_half0;
  logic             hit_half1;
  logic [5:0]       hit_id;
  logic             stall;
  logic             t2_go;
  logic             alloc_go;
  logic             merge_go;
  logic             push_go;
  logic             held_go;
  logic             held_q;

  logic [SLOTS-1:0] ack_select;
  logic [SLOTS-1:0] ack_free;
  logic [SLOTS-1:0] wait_match;
  logic [SLOTS-1:0] release_select;
  logic             release_any;
  logic [5:0]       release_id;
  logic [SLOTS-1:0] read_select;
  logic [SLOTS-1:0] pick_select;

  logic [COUNT_BITS-1:0] free_count;
  logic [SLOTS-1:0]      free_select;
  logic [5:0]            free_slot;
  logic                  free_none;
  logic [SLOTS-1:0]      free_vector;
  logic [SLOTS-1:0]      free_others;
  logic [SLOTS-1:0]      candidate_select;
  logic [COUNT_BITS-1:0] free_total;
  logic [COUNT_BITS-1:0] free_total_less;

  function automatic logic [5:0] encode(input logic [SLOTS-1:0] select);
    logic [5:0] id;
    id = '0;
    for (int i = 0; i < SLOTS; i++) begin
      id = id | (select[i] ? 6'(i) : 6'd0);
    end
    return id;
  endfunction

  // Acknowledge decode
  // Only a slot that is valid and sent is in flight, so any other acknowledge leaves the table alone.
  // At most one slot waits on any slot, and its match is reduced alongside the in-flight check.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ack_select[i] = ack_valid & (ack_slot == 6'(i));
      wait_match[i] = slot_waiting[i] & (slot_wait_id[i] == ack_slot);
    end
  end

  assign ack_free = ack_select & slot_sent;
  assign ack_known = |ack_free;
  assign release_select = wait_match & {SLOTS{ack_known}};
  assign release_any = ack_known & |wait_match;
  assign release_id = encode(wait_match);

  always_comb begin
    ack_tile = '0;
    ack_two = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      ack_tile = ack_tile | (ack_select[i] ? slot_tile[i] : 2'b0);
      ack_two = ack_two | (ack_select[i] & slot_half0[i] & slot_half1[i]);
    end
  end

  // T1 line compare
  // A slot acknowledged this cycle is ignored because it is free at the end of the cycle.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      line_match[i] = slot_valid[i] & slot_tail[i] & ~ack_free[i] & (slot_line[i] == record_line);
    end
  end

  // T1 bypass of T2
  assign same_line = t1_valid & (t1_line == record_line);
  assign t2_target = allocate ? free_select : t1_hit;
  assign hit_next = same_line ? t2_target : line_match;

  // Tile compare, made in T1 to keep it off the T2 advance path
  // A slot's tile is fixed while it is valid, and T2 reads valid itself. A bypassed target, F or a
  // merged H, always holds the tile of the row now in T2.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      tile_match[i] = (slot_tile[i] == record_tile);
    end
  end

  assign target_tile_match = (t1_tile == record_tile);
  assign hit_same_tile_next = hit_next & (same_line ? {SLOTS{target_tile_match}} : tile_match);

  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid <= 1'b0;
    end else if (t2_advance) begin
      t1_valid <= record_valid;
    end
  end

  clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (t2_advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    if (reset) begin
      t1_line <= '0;
      t1_half <= 1'b0;
      t1_tile <= '0;
      t1_row <= '0;
      t1_last <= 1'b0;
      t1_hit <= '0;
      t1_hit_same_tile <= '0;
    end else begin
      t1_line <= record_line;
      t1_half <= record_half;
      t1_tile <= record_tile;
      t1_row <= record_row;
      t1_last <= record_last;
      t1_hit <= hit_next;
      t1_hit_same_tile <= hit_same_tile_next;
    end
  end

  // T2 read of the hit slot
  assign hit_live = |(t1_hit & slot_valid);
  assign merge_hit = merge_enable & |(t1_hit_same_tile & slot_valid & ~slot_sent);
  assign allocate = ~merge_hit;
  assign hit_acked = |(t1_hit & ack_free);
  assign wait_needed = hit_live & ~hit_acked;
  assign hit_half0 = |(t1_hit & slot_half0);
  assign hit_half1 = |(t1_hit & slot_half1);
  assign hit_id = encode(t1_hit);

  // T2 advance
  // Every T2 effect and the upstream hold read the kept net, so a later change to the stall rule
  // reaches all of them at one point.
  assign free_none = (free_count == '0);
  assign stall = t1_valid & allocate & free_none;

  keep_buffer u_t2_advance_keep (
    .in  (~stall),
    .out (t2_advance)
  );

  assign t2_go = t1_valid & t2_advance;
  assign alloc_go = t2_go & allocate;
  assign merge_go = t2_go & merge_hit;
  assign push_go = alloc_go & ~wait_needed;
  assign held_go = alloc_go & wait_needed;

  // Slot control bits
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pick_select[i] = ready_pop & (ready_slot == 6'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_sent <= '0;
      slot_tail <= '0;
      slot_waiting <= '0;
      slot_half0 <= '0;
      slot_half1 <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (alloc_go & free_select[i]) begin
          slot_valid[i] <= 1'b1;
          slot_tail[i] <= 1'b1;
          slot_waiting[i] <= wait_needed;
          slot_half0[i] <= ~t1_half;
          slot_half1[i] <= t1_half;
        end else begin
          slot_valid[i] <= slot_valid[i] & ~ack_free[i];
          slot_tail[i] <= slot_tail[i] & ~ack_free[i] & ~(alloc_go & t1_hit[i]);
          slot_waiting[i] <= slot_waiting[i] & ~release_select[i];
          slot_half0[i] <= slot_half0[i] | (merge_go & t1_hit[i] & ~t1_half);
          slot_half1[i] <= slot_half1[i] | (merge_go & t1_hit[i] & t1_half);
        end
        slot_sent[i] <= pick_select[i] | (slot_sent[i] & ~ack_free[i]);
      end
    end
  end

  // Slot payload
  // The free candidate is not valid, so its line, tile and wait ID are written on every cycle with a
  // row in T2, and the allocating cycle leaves the right values. Row fields of an open slot change
  // only on a merge.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        line_clk;
    logic        row0_clk;
    logic        row1_clk;
    logic        row_write;
    logic [40:0] line;
    logic [1:0]  tile;
    logic [5:0]  wait_id;
    logic [4:0]  row0;
    logic [4:0]  row1;

    assign row_write = (t1_valid & free_select[i]) | (merge_go & t1_hit[i]);

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (t1_valid & free_select[i]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    clock_gate u_row0_gate (
      .clk         (clk),
      .enable      (row_write & ~t1_half),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (row0_clk)
    );

    clock_gate u_row1_gate (
      .clk         (clk),
      .enable      (row_write & t1_half),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (row1_clk)
    );

    always_ff @(posedge line_clk) begin
      if (reset) begin
        line <= '0;
        tile <= '0;
        wait_id <= '0;
      end else begin
        line <= t1_line;
        tile <= t1_tile;
        wait_id <= hit_id;
      end
    end

    always_ff @(posedge row0_clk) begin
      if (reset) begin
        row0 <= '0;
      end else begin
        row0 <= t1_row;
      end
    end

    always_ff @(posedge row1_clk) begin
      if (reset) begin
        row1 <= '0;
      end else begin
        row1 <= t1_row;
      end
    end

    assign slot_line[i] = line;
    assign slot_tile[i] = tile;
    assign slot_wait_id[i] = wait_id;
    assign slot_row0[i] = row0;
    assign slot_row1[i] = row1;
  end

  // Free candidate and free count
  // Both are registers over the same set, the slots free in the previous cycle less an allocation,
  // so F is valid exactly when free_count is nonzero.
  assign free_vector = ~slot_valid;
  assign free_others = free_vector & ~free_select;

  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      candidate_select[i] = free_others[i] & ~lower_free;
      lower_free = lower_free | free_others[i];
    end
  end

  always_comb begin
    free_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      free_total = free_total + COUNT_BITS'(free_vector[i]);
    end
  end

  // The count less one is formed ahead of the late allocate decision, which then only selects.
  assign free_total_less = free_total - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= '0;
      free_select <= '0;
      free_slot <= '0;
    end else begin
      free_count <= alloc_go ? free_total_less : free_total;
      if (alloc_go | free_none) begin
        free_select <= candidate_select;
        free_slot <= encode(candidate_select);
      end
    end
  end

  // Ready queue
  // A released slot goes in ahead of T2's new slot. F is written one entry past the released slot
  // whenever F is valid and counted only when T2 pushes it, so the late T2 decision moves only the
  // pointer. The queue never holds more than the valid slots, so that entry is always unused.
  logic [5:0]            queue_entry [SLOTS];
  logic [5:0]            queue_write;
  logic [5:0]            queue_write_next1;
  logic [5:0]            queue_write_next2;
  logic [5:0]            queue_read;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] queue_count_base;
  logic [COUNT_BITS-1:0] queue_count_more;

  assign queue_write_next1 = (queue_write == 6'(SLOTS - 1)) ? 6'd0 : queue_write + 6'd1;
  assign queue_write_next2 = (queue_write_next1 == 6'(SLOTS - 1)) ? 6'd0 : queue_write_next1 + 6'd1;

  for (genvar k = 0; k < SLOTS; k++) begin : g_queue
    logic       entry_clk;
    logic       release_write;
    logic       free_write;
    logic [5:0] entry;

    assign release_write = release_any & (queue_write == 6'(k));
    assign free_write = ~free_none & (release_any ? (queue_write_next1 == 6'(k)) : (queue_write == 6'(k)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (release_write | free_write),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry <= '0;
      end else if (release_write) begin
        entry <= release_id;
      end else begin
        entry <= free_slot;
      end
    end

    assign queue_entry[k] = entry;
  end

  assign queue_count_base = queue_count + COUNT_BITS'(release_any) - COUNT_BITS'(ready_pop);
  assign queue_count_more = queue_count_base + COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      case ({release_any, push_go})
        2'b00: queue_write <= queue_write;
        2'b11: queue_write <= queue_write_next2;
        default: queue_write <= queue_write_next1;
      endcase
      if (ready_pop) begin
        queue_read <= (queue_read == 6'(SLOTS - 1)) ? 6'd0 : queue_read + 6'd1;
      end
      queue_count <= push_go ? queue_count_more : queue_count_base;
    end
  end

  assign ready_valid = (queue_count != '0);

  always_comb begin
    ready_slot = '0;
    for (int k = 0; k < SLOTS; k++) begin
      ready_slot = ready_slot | ((queue_read == 6'(k)) ? queue_entry[k] : 6'd0);
    end
  end

  // Slot read for the drain
  always_comb begin
    read_line = '0;
    read_tile = '0;
    read_halves = '0;
    read_rows = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_select[i] = (read_slot == 6'(i));
      read_line = read_line | (read_select[i] ? slot_line[i] : 41'd0);
      read_tile = read_tile | (read_select[i] ? slot_tile[i] : 2'd0);
      read_halves = read_halves | (read_select[i] ? {slot_half1[i], slot_half0[i]} : 2'd0);
      read_rows = read_rows | (read_select[i] ? {slot_row1[i], slot_row0[i]} : 10'd0);
    end
  end

  // Row events
  always_ff @(posedge clk) begin
    if (reset) begin
      row_event <= 1'b0;
      row_tile <= '0;
      row_last <= 1'b0;
      row_replaced <= 1'b0;
      held_q <= 1'b0;
    end else begin
      row_event <= t2_go;
      row_tile <= t1_tile;
      row_last <= t2_go & t1_last;
      row_replaced <= merge_go & (t1_half ? hit_half1 : hit_half0);
      held_q <= held_go;
    end
  end

  keep_buffer u_held_event_keep (
    .in  (held_q),
    .out (held_event)
  );

endmodule
