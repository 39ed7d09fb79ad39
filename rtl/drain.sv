// Drain: sends each ready slot to the east port as one or two 64-byte beats.
// A slot popped from the ready queue is marked sent by the tracker and held in the pick register, with
// one more behind it, so the pop never waits on the slot read. From the pick register the slot's halves,
// rows and line are read from the table, and one beat a cycle reserves an east credit and issues its
// staging read (half 0 before half 1). The read data is captured beside the macros, de-swizzled, and
// driven from the east output registers four cycles after the read is issued.
module drain (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         ready_valid,
  input  logic [5:0]   ready_slot,
  output logic         ready_pop,
  output logic [5:0]   read_slot,
  input  logic [40:0]  read_line,
  input  logic [1:0]   read_tile,
  input  logic [1:0]   read_halves,
  input  logic [9:0]   read_rows,
  output logic         bank_read_en,
  output logic [6:0]   bank_read_row,
  input  logic [511:0] bank_read_data,
  input  logic [255:0] tile_mask,
  input  logic         st_credit,
  output logic         st_valid,
  output logic         st_last,
  output logic [5:0]   st_id,
  output logic [47:0]  st_addr,
  output logic [63:0]  st_be,
  output logic [511:0] st_data,
  output logic         write_event,
  output logic         credit_overflow_event
);

  // Beat fields that travel with the data: slot, line, half, tile, last, row[2:0]
  localparam int BEAT_BITS = 54;

  logic       pick_valid;
  logic [5:0] pick_slot;
  logic       pick_second;
  logic       next_valid;
  logic [5:0] next_slot;
  logic       both_halves;
  logic       beat_half;
  logic       beat_last;
  logic [4:0] beat_row;
  logic       issue;
  logic       pick_done;

  logic [5:0] credit_count;
  logic       credit_return;
  logic       credit_full;
  logic       credit_kept;

  logic                 read_valid;
  logic                 read_clk;
  logic [BEAT_BITS-1:0] read_beat;
  logic                 macro_valid;
  logic                 macro_clk;
  logic [BEAT_BITS-1:0] macro_beat;
  logic                 capture_valid;
  logic                 capture_clk;
  logic [BEAT_BITS-1:0] capture_beat;
  logic [511:0]         capture_data;
  logic                 swizzle_valid;
  logic                 swizzle_clk;
  logic [BEAT_BITS-4:0] swizzle_beat;
  logic [511:0]         swizzle_data;
  logic                 output_clk;

  // Pick
  assign read_slot = pick_slot;
  assign both_halves = read_halves[0] & read_halves[1];
  assign beat_half = both_halves ? pick_second : read_halves[1];
  assign beat_last = ~both_halves | pick_second;
  assign beat_row = beat_half ? read_rows[9:5] : read_rows[4:0];
  assign issue = pick_valid & (credit_count != 6'd0);
  assign pick_done = issue & beat_last;

  // The pop looks only at registered state. A slot popped while the pick register is busy waits in
  // the next register, and its table read happens when it moves up, after its halves have settled.
  assign ready_pop = ready_valid & ~(pick_valid & next_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_slot <= '0;
      pick_second <= 1'b0;
      next_valid <= 1'b0;
      next_slot <= '0;
      write_event <= 1'b0;
    end else begin
      if (~pick_valid | pick_done) begin
        pick_valid <= next_valid | ready_pop;
        pick_slot <= next_valid ? next_slot : ready_slot;
        pick_second <= 1'b0;
        next_valid <= next_valid & ready_pop;
        next_slot <= ready_slot;
      end else begin
        pick_second <= pick_second | issue;
        if (ready_pop) begin
          next_valid <= 1'b1;
          next_slot <= ready_slot;
        end
      end
      write_event <= ready_pop;
    end
  end

  // East credits
  // A beat takes its credit when its read is issued. A credit returned while the counter already holds
  // all 32 is dropped and flagged.
  assign credit_full = (credit_count == 6'd32);
  assign credit_kept = credit_return & ~credit_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credit_count <= 6'd32;
      credit_overflow_event <= 1'b0;
    end else begin
      credit_return <= st_credit;
      credit_count <= credit_count - 6'(issue) + 6'(credit_kept);
      credit_overflow_event <= credit_return & credit_full;
    end
  end

  // Staging read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      bank_read_row <= '0;
      read_beat <= '0;
    end else begin
      bank_read_row <= {read_tile, beat_row};
      read_beat <= {pick_slot, read_line, beat_half, read_tile, beat_last, beat_row[2:0]};
    end
  end

  assign bank_read_en = read_valid;

  // Macro read cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= read_valid;
    end
  end

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (read_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    if (reset) begin
      macro_beat <= '0;
    end else begin
      macro_beat <= read_beat;
    end
  end

  // Capture beside the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= macro_valid;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (macro_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      capture_beat <= '0;
      capture_data <= '0;
    end else begin
      capture_beat <= macro_beat;
      capture_data <= bank_read_data;
    end
  end

  // De-swizzle
  // Chunk c of row r sits in bank c ^ r[2:0].
  always_ff @(posedge clk) begin
    if (reset) begin
      swizzle_valid <= 1'b0;
    end else begin
      swizzle_valid <= capture_valid;
    end
  end

  clock_gate u_swizzle_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (swizzle_clk)
  );

  always_ff @(posedge swizzle_clk) begin
    if (reset) begin
      swizzle_beat <= '0;
      swizzle_data <= '0;
    end else begin
      swizzle_beat <= capture_beat[BEAT_BITS-1:3];
      for (int c = 0; c < 8; c++) begin
        swizzle_data[64*c +: 64] <= capture_data[64*(c ^ int'(capture_beat[2:0])) +: 64];
      end
    end
  end

  // East output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= swizzle_valid;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (swizzle_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      st_last <= 1'b0;
      st_id <= '0;
      st_addr <= '0;
      st_be <= '0;
      st_data <= '0;
    end else begin
      st_last <= swizzle_beat[0];
      st_id <= swizzle_beat[50:45];
      st_addr <= {swizzle_beat[44:4], swizzle_beat[3], 6'b0};
      st_be <= tile_mask[64*swizzle_beat[2:1] +: 64];
      st_data <= swizzle_data;
    end
  end

endmodule
