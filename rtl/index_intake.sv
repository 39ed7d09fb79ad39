// Index intake: beats from the west index port queue in index_ram ahead of the address generator.
// A beat passes the input register and then either bypasses straight into the head register (queue
// empty) or is written to the RAM. The RAM's own output register serves as a fetch stage, so a read
// is issued as soon as that stage will be free and the head can be refilled every cycle.
module index_intake (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        ix_valid,
  output logic        ix_ready,
  input  logic [63:0] ix_data,
  output logic        index_valid,
  output logic [63:0] index_data,
  input  logic        index_pop
);

  logic        out_of_reset;
  logic        ix_ready_q;
  logic        accept;
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_clk;

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  ram_count;
  logic [6:0]  ram_count_next;
  logic        ram_empty;
  logic        ram_write;
  logic        ram_read;
  logic [63:0] ram_read_data;

  logic        fetch_valid;
  logic        head_free;
  logic        bypass;
  logic        head_load;
  logic        head_clk;
  logic [7:0]  held_ahead;
  logic        room_next;

  assign accept = ix_valid & ix_ready;

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (reset) begin
      input_data <= '0;
    end else begin
      input_data <= ix_data;
    end
  end

  // Queue steering
  // Order is head, fetch stage, RAM, input register. A beat bypasses the RAM only when
  // everything ahead of it has left.
  assign ram_empty = (ram_count == 7'd0);
  assign head_free = ~index_valid | index_pop;
  assign bypass = input_valid & head_free & ~fetch_valid & ram_empty;
  assign head_load = head_free & (fetch_valid | bypass);
  assign ram_write = input_valid & ~bypass;
  assign ram_read = ~ram_empty & (~fetch_valid | head_free);
  assign ram_count_next = ram_count + {6'd0, ram_write} - {6'd0, ram_read};

  // RAM pointers and fetch stage
  // The RAM keeps its read data while read_en is low, which holds the fetch stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ram_count <= '0;
      fetch_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {5'd0, ram_write};
      read_pointer <= read_pointer + {5'd0, ram_read};
      ram_count <= ram_count_next;
      fetch_valid <= ram_read | (fetch_valid & ~head_free);
    end
  end

  index_ram u_index_ram (
    .clk        (clk),
    .write_en   (ram_write),
    .write_addr (write_pointer),
    .write_data (input_data),
    .read_en    (ram_read),
    .read_addr  (read_pointer),
    .read_data  (ram_read_data)
  );

  // Head register
  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= head_load | (index_valid & ~index_pop);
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
      index_data <= '0;
    end else begin
      index_data <= fetch_valid ? ram_read_data : input_data;
    end
  end

  // Ready
  // A beat accepted now is written to the RAM one cycle later at the earliest, so ready
  // is kept only while the RAM can take the input register's beat and one more. The
  // compares use registered state only, and the late read and accept just pick one.
  assign held_ahead = {1'b0, ram_count} + {7'd0, input_valid};

  always_comb begin
    case ({ram_read, accept})
      2'b00: room_next = (held_ahead <= 8'd63);
      2'b01: room_next = (held_ahead <= 8'd62);
      2'b10: room_next = (held_ahead <= 8'd64);
      default: room_next = (held_ahead <= 8'd63);
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_of_reset <= 1'b0;
      ix_ready_q <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
      ix_ready_q <= out_of_reset & room_next;
    end
  end

  // The internal reset masks ready in the cycle it rises, so no transfer is taken into
  // logic that is already being reset.
  assign ix_ready = ix_ready_q & ~reset;

endmodule
