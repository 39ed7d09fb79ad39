// Acknowledge counter: counts each tile's done rows and returns its buffer once every row is done.
// A row is done when T2 replaces it or when the write that carries it is acknowledged, and a tile
// completes once its last row has been tracked and its done rows reach its row count. Acknowledged
// bytes are summed beside the bytes the acknowledged beats should carry, and the two are compared at
// completion. Complete tiles leave on rc_ one a cycle, lowest buffer first.
module ack_counter (
  input  logic         clk,
  input  logic         reset,
  input  logic         ak_valid,
  input  logic [5:0]   ak_id,
  input  logic [7:0]   ak_bytes,
  output logic         ack_valid,
  output logic [5:0]   ack_slot,
  input  logic         ack_known,
  input  logic [1:0]   ack_tile,
  input  logic         ack_two,
  input  logic         row_event,
  input  logic [1:0]   row_tile,
  input  logic         row_last,
  input  logic         row_replaced,
  input  logic [255:0] tile_mask,
  input  logic [23:0]  tile_rows,
  output logic         rc_valid,
  output logic [1:0]   rc_buffer,
  output logic         unknown_ack_event,
  output logic         byte_mismatch_event
);

  logic [7:0] ack_bytes;

  logic       carried_valid;
  logic [1:0] carried_tile;
  logic       carried_two;
  logic [7:0] carried_bytes;

  logic [6:0]  mask_bytes [4];

  logic [5:0]  rows_done [4];
  logic        last_seen [4];
  logic [12:0] bytes_acked [4];
  logic [12:0] bytes_expected [4];
  logic [3:0]  complete;
  logic [3:0]  mismatch;
  logic [3:0]  release_pending;
  logic [3:0]  release_now;

  // Acknowledge intake
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= 1'b0;
      ack_slot <= '0;
      ack_bytes <= '0;
    end else begin
      ack_valid <= ak_valid;
      ack_slot <= ak_id;
      ack_bytes <= ak_bytes;
    end
  end

  // In-flight check
  // The tracker reads the slot in this cycle, and a known acknowledge goes on with its tile and beats.
  always_ff @(posedge clk) begin
    if (reset) begin
      unknown_ack_event <= 1'b0;
      carried_valid <= 1'b0;
      carried_tile <= '0;
      carried_two <= 1'b0;
      carried_bytes <= '0;
    end else begin
      unknown_ack_event <= ack_valid & ~ack_known;
      carried_valid <= ack_known;
      carried_tile <= ack_tile;
      carried_two <= ack_two;
      carried_bytes <= ack_bytes;
    end
  end

  // Mask byte count per buffer
  // A buffer's mask stays fixed from its descriptor until its credit is returned, long before any
  // acknowledge of the tile arrives.
  for (genvar t = 0; t < 4; t++) begin : g_mask
    logic [6:0] count;

    always_comb begin
      count = '0;
      for (int b = 0; b < 64; b++) begin
        count = count + 7'(tile_mask[64*t + b]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        mask_bytes[t] <= '0;
      end else begin
        mask_bytes[t] <= count;
      end
    end
  end

  // Per-tile counts
  // Rows replaced in T2 and rows carried by acknowledged writes are both done, and a tile is checked
  // only from the registered counts, so every count of the cycle is in before it completes.
  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic       row_here;
    logic       replaced_here;
    logic       ack_here;
    logic [5:0] rows_expected;
    logic [5:0] rows_added;

    assign row_here = row_event & (row_tile == 2'(t));
    assign replaced_here = row_here & row_replaced;
    assign ack_here = carried_valid & (carried_tile == 2'(t));
    assign rows_expected = (tile_rows[6*t +: 6] == 6'd0 || tile_rows[6*t +: 6] > 6'd32) ? 6'd32 : tile_rows[6*t +: 6];
    assign rows_added = 6'(replaced_here) + (ack_here ? (carried_two ? 6'd2 : 6'd1) : 6'd0);
    assign complete[t] = last_seen[t] & (rows_done[t] == rows_expected);
    assign mismatch[t] = complete[t] & (bytes_acked[t] != bytes_expected[t]);

    always_ff @(posedge clk) begin
      if (reset) begin
        rows_done[t] <= '0;
        last_seen[t] <= 1'b0;
        bytes_acked[t] <= '0;
        bytes_expected[t] <= '0;
      end else if (complete[t]) begin
        rows_done[t] <= '0;
        last_seen[t] <= 1'b0;
        bytes_acked[t] <= '0;
        bytes_expected[t] <= '0;
      end else begin
        rows_done[t] <= rows_done[t] + rows_added;
        last_seen[t] <= last_seen[t] | (row_here & row_last);
        if (ack_here) begin
          bytes_acked[t] <= bytes_acked[t] + 13'(carried_bytes);
          bytes_expected[t] <= bytes_expected[t] + (carried_two ? {5'd0, mask_bytes[t], 1'b0} : {6'd0, mask_bytes[t]});
        end
      end
    end
  end

  // Buffer release
  always_comb begin
    release_now = '0;
    for (int t = 3; t >= 0; t--) begin
      if (release_pending[t]) begin
        release_now = 4'b1 << t;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pending <= '0;
      rc_valid <= 1'b0;
      rc_buffer <= '0;
      byte_mismatch_event <= 1'b0;
    end else begin
      release_pending <= (release_pending & ~release_now) | complete;
      rc_valid <= |release_pending;
      rc_buffer <= {release_now[3] | release_now[2], release_now[3] | release_now[1]};
      byte_mismatch_event <= |mismatch;
    end
  end

endmodule
