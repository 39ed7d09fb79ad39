// Index queue storage, a 64 x 64 two-port register file
module index_ram (
  input  logic        clk,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

endmodule
