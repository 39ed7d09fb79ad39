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

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
