module apb_regs (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        merge_enable,
  input  logic        credit_overflow_event,
  input  logic        unknown_ack_event,
  input  logic        zero_mask_event,
  input  logic        byte_mismatch_event,
  input  logic        row_event,
  input  logic        write_event,
  input  logic        held_event,
  input  logic        tile_event
);

endmodule
