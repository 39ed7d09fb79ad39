// West tile write port, registered ahead of the staging banks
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

endmodule
