module descriptor_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         td_valid,
  output logic         td_ready,
  input  logic [1:0]   td_buffer,
  input  logic [5:0]   td_rows,
  input  logic [47:0]  td_base,
  input  logic [31:0]  td_pitch,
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

endmodule
