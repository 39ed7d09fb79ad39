// Tile descriptor queue: a registered head and three waiting entries, four descriptors in all.
// The head is refilled in the cycle it is popped, from the oldest waiting entry or straight from
// the port, so the address generator can start the next tile without a bubble. Each accepted
// descriptor also writes its buffer's mask and row count into the tile table.
module descriptor_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         td_valid,
  output logic         td_ready,
  input  logic [1:0]   td_buffer,
  input  logic [5:0]   td_rows,
  // Base and pitch are in 64-byte units, so their low six bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  td_base,
  input  logic [31:0]  td_pitch,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  td_mask,
  output logic         desc_valid,
  input  logic         desc_pop,
  output logic [1:0]   desc_buffer,
  output logic [5:0]   desc_rows,
  output logic [41:0]  desc_base_units,
  output logic [25:0]  desc_pitch_units,
  output logic [255:0] tile_mask,
  output logic [23:0]  tile_rows,
  output logic         zero_mask_event
);

  localparam int ENTRY_BITS = 76;

  logic                  out_of_reset;
  logic        td_ready_q;
  logic                  accept;
  logic [ENTRY_BITS-1:0] incoming;

  logic [ENTRY_BITS-1:0] entry [3];
  logic [2:0]            entry_clk;
  logic [2:0]            entry_write;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            waiting_count;
  logic [1:0]            waiting_count_next;
  logic                  waiting_empty;
  logic                  waiting_write;
  logic                  waiting_read;

  logic                  head_free;
  logic                  bypass;
  logic                  head_load;
  logic                  head_clk;
  logic                  desc_valid_next;
  logic [2:0]            held_next;

  logic [3:0]            table_write;
  logic [3:0]            table_clk;

  assign accept = td_valid & td_ready;
  assign incoming = {td_buffer, td_rows, td_base[47:6], td_pitch[31:6]};

  // Queue steering
  assign waiting_empty = (waiting_count == 2'd0);
  assign head_free = ~desc_valid | desc_pop;
  assign bypass = accept & head_free & waiting_empty;
  assign head_load = head_free & (~waiting_empty | bypass);
  assign waiting_write = accept & ~bypass;
  assign waiting_read = head_free & ~waiting_empty;
  assign waiting_count_next = waiting_count + {1'b0, waiting_write} - {1'b0, waiting_read};
  assign desc_valid_next = head_load | (desc_valid & ~desc_pop);
  assign held_next = {1'b0, waiting_count_next} + {2'b0, desc_valid_next};

  // Waiting entries
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      waiting_count <= '0;
    end else begin
      if (waiting_write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (waiting_read) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      waiting_count <= waiting_count_next;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_entry
    assign entry_write[i] = waiting_write & (write_pointer == i[1:0]);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= incoming;
      end
    end

    assign entry[i] = value;
  end

  // Head register
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= desc_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      {desc_buffer, desc_rows, desc_base_units, desc_pitch_units} <= '0;
    end else if (waiting_empty) begin
      {desc_buffer, desc_rows, desc_base_units, desc_pitch_units} <= incoming;
    end else begin
      {desc_buffer, desc_rows, desc_base_units, desc_pitch_units} <= entry[read_pointer];
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (reset) begin
      out_of_reset <= 1'b0;
      td_ready_q <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
      td_ready_q <= out_of_reset & (held_next != 3'd4);
    end
  end

  // The internal reset masks ready in the cycle it rises, so no transfer is taken into
  // logic that is already being reset.
  assign td_ready = td_ready_q & ~reset;

  // Tile table
  for (genvar b = 0; b < 4; b++) begin : g_table
    assign table_write[b] = accept & (td_buffer == b[1:0]);

    clock_gate u_table_gate (
      .clk         (clk),
      .enable      (table_write[b]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (table_clk[b])
    );

    logic [63:0] mask;
    logic [5:0]  rows;

    always_ff @(posedge table_clk[b]) begin
      if (reset) begin
        mask <= '0;
        rows <= '0;
      end else begin
        mask <= td_mask;
        rows <= td_rows;
      end
    end

    assign tile_mask[64*b +: 64] = mask;
    assign tile_rows[6*b +: 6] = rows;
  end

  // Zero mask event
  always_ff @(posedge clk) begin
    if (reset) begin
      zero_mask_event <= 1'b0;
    end else begin
      zero_mask_event <= accept & (td_mask == 64'd0);
    end
  end

endmodule
