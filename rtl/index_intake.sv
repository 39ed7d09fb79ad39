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

endmodule
