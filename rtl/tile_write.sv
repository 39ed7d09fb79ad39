// West tile write port: two register stages ahead of the staging banks' write ports
module tile_write (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         tw_valid,
  output logic         tw_ready,
  input  logic [7:0]   tw_bank_en,
  input  logic [55:0]  tw_row,
  input  logic [511:0] tw_data,
  output logic [7:0]   bank_write_en,
  output logic [55:0]  bank_write_row,
  output logic [511:0] bank_write_data
);

  logic         out_of_reset;
  logic        tw_ready_q;
  logic         accept;
  logic         input_valid;
  logic [7:0]   input_bank_en;
  logic [55:0]  input_row;
  logic [511:0] input_data;
  logic         input_clk;
  logic         output_clk;

  // Ready
  // The core writes only buffers it owns, so the port never pushes back. Ready is low
  // during reset and for one cycle after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_of_reset <= 1'b0;
      tw_ready_q <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
      tw_ready_q <= out_of_reset;
    end
  end

  // The internal reset masks ready in the cycle it rises, so no transfer is taken into
  // logic that is already being reset.
  assign tw_ready = tw_ready_q & ~reset;

  assign accept = tw_valid & tw_ready;

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_bank_en <= '0;
    end else begin
      input_valid <= accept;
      input_bank_en <= accept ? tw_bank_en : 8'b0;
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
      input_row <= '0;
      input_data <= '0;
    end else begin
      input_row <= tw_row;
      input_data <= tw_data;
    end
  end

  // Bank write register
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write_en <= '0;
    end else begin
      bank_write_en <= input_bank_en;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (input_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      bank_write_row <= '0;
      bank_write_data <= '0;
    end else begin
      bank_write_row <= input_row;
      bank_write_data <= input_data;
    end
  end

endmodule
