// One staging bank, a 128 x 64 two-port register file
module staging_bank (
  input  logic        clk,
  input  logic        write_en,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

endmodule
