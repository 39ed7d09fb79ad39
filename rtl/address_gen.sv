// Address generator: pairs indices with their tile descriptor and forms the row record for the tracker.
// Row r of a tile takes index r, two indices to a beat, and every tile starts a new beat. The unit
// address U = base + index * pitch mod 2^42 (64-byte units) is reduced to three carry-save rows in the
// first stage and summed in the second. A one-entry skid buffer takes the row already in flight when T2
// stalls, so the pops to the index and descriptor queues never wait on T2.
module address_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        desc_valid,
  output logic        desc_pop,
  input  logic [1:0]  desc_buffer,
  input  logic [5:0]  desc_rows,
  input  logic [41:0] desc_base_units,
  input  logic [25:0] desc_pitch_units,
  input  logic        index_valid,
  input  logic [63:0] index_data,
  output logic        index_pop,
  input  logic        advance,
  output logic        record_valid,
  output logic [40:0] record_line,
  output logic        record_half,
  output logic [1:0]  record_tile,
  output logic [4:0]  record_row,
  output logic        record_last
);

  localparam int UNIT_BITS = 42;
  localparam int PITCH_BITS = 26;
  localparam int RECORD_BITS = 50;

  function automatic logic [UNIT_BITS-1:0] sum_of(
    input logic [UNIT_BITS-1:0] a,
    input logic [UNIT_BITS-1:0] b,
    input logic [UNIT_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [UNIT_BITS-1:0] carry_of(
    input logic [UNIT_BITS-1:0] a,
    input logic [UNIT_BITS-1:0] b,
    input logic [UNIT_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [4:0]  row;
  logic        row_last;
  logic        take;
  logic [31:0] index;

  logic                 product_valid;
  logic                 product_clk;
  logic [2:0][UNIT_BITS-1:0] product_rows;
  logic [UNIT_BITS-1:0] final_sum;
  logic [UNIT_BITS-1:0] final_carry;
  logic [1:0]           product_tile;
  logic [4:0]           product_row;
  logic                 product_last;

  logic [UNIT_BITS-1:0]   unit_address;
  logic [RECORD_BITS-1:0] record_next;

  logic                   skid_valid;
  logic                   skid_load;
  logic                   skid_clk;
  logic [RECORD_BITS-1:0] skid_record;
  logic                   record_clk;

  // Row pairing
  // Row counts of 0 or above 32 run 32 rows, the same count the acknowledge counter expects.
  assign take = desc_valid & index_valid & ~skid_valid;
  assign row_last = (row == 5'd31) | ({1'b0, row} == desc_rows - 6'd1);
  assign index = row[0] ? index_data[63:32] : index_data[31:0];
  assign index_pop = take & (row[0] | row_last);
  assign desc_pop = take & row_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      row <= '0;
    end else if (take) begin
      row <= row_last ? 5'd0 : row + 5'd1;
    end
  end

  // Partial products and base
  // Each 3:2 compressor layer below takes groups of three rows to a sum row and a carry row.
  logic [26:0][UNIT_BITS-1:0] level0;
  logic [17:0][UNIT_BITS-1:0] level1;
  logic [11:0][UNIT_BITS-1:0] level2;
  logic [7:0][UNIT_BITS-1:0]  level3;
  logic [5:0][UNIT_BITS-1:0]  level4;
  logic [3:0][UNIT_BITS-1:0]  level5;
  logic [2:0][UNIT_BITS-1:0]  level6;

  for (genvar j = 0; j < PITCH_BITS; j++) begin : g_partial
    assign level0[j] = desc_pitch_units[j] ? (UNIT_BITS'(index) << j) : '0;
  end

  assign level0[26] = desc_base_units;

  // First-stage compressor layers
  for (genvar g = 0; g < 9; g++) begin : g_level1
    assign level1[2*g] = sum_of(level0[3*g], level0[3*g + 1], level0[3*g + 2]);
    assign level1[2*g + 1] = carry_of(level0[3*g], level0[3*g + 1], level0[3*g + 2]);
  end

  for (genvar g = 0; g < 6; g++) begin : g_level2
    assign level2[2*g] = sum_of(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    assign level2[2*g + 1] = carry_of(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
  end

  for (genvar g = 0; g < 4; g++) begin : g_level3
    assign level3[2*g] = sum_of(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    assign level3[2*g + 1] = carry_of(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g] = sum_of(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
    assign level4[2*g + 1] = carry_of(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
  end

  assign level4[5:4] = level3[7:6];

  for (genvar g = 0; g < 2; g++) begin : g_level5
    assign level5[2*g] = sum_of(level4[3*g], level4[3*g + 1], level4[3*g + 2]);
    assign level5[2*g + 1] = carry_of(level4[3*g], level4[3*g + 1], level4[3*g + 2]);
  end

  assign level6[0] = sum_of(level5[0], level5[1], level5[2]);
  assign level6[1] = carry_of(level5[0], level5[1], level5[2]);
  assign level6[2] = level5[3];

  // Product register
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else if (~skid_valid) begin
      product_valid <= take;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (reset) begin
      product_rows <= '0;
      product_tile <= '0;
      product_row <= '0;
      product_last <= 1'b0;
    end else begin
      product_rows <= level6;
      product_tile <= desc_buffer;
      product_row <= row;
      product_last <= row_last;
    end
  end

  // Second stage
  assign final_sum = sum_of(product_rows[0], product_rows[1], product_rows[2]);
  assign final_carry = carry_of(product_rows[0], product_rows[1], product_rows[2]);
  assign unit_address = final_sum + final_carry;
  assign record_next = {unit_address, product_tile, product_row, product_last};

  // Skid buffer
  assign skid_load = ~skid_valid & product_valid & ~advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~advance;
    end else begin
      skid_valid <= product_valid & ~advance;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_record <= '0;
    end else begin
      skid_record <= record_next;
    end
  end

  // Row record register
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else if (advance) begin
      record_valid <= skid_valid | product_valid;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (reset) begin
      {record_line, record_half, record_tile, record_row, record_last} <= '0;
    end else if (skid_valid) begin
      {record_line, record_half, record_tile, record_row, record_last} <= skid_record;
    end else begin
      {record_line, record_half, record_tile, record_row, record_last} <= record_next;
    end
  end

endmodule
