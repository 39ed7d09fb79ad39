// Cupola-SSU, the indexed scatter row-store unit of a shader core
module cupola_ssu #(
  parameter int SLOTS = 59
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // West: tile write
  input  logic         tw_valid,
  output logic         tw_ready,
  input  logic [7:0]   tw_bank_en,
  input  logic [55:0]  tw_row,
  input  logic [511:0] tw_data,

  // West: index
  input  logic         ix_valid,
  output logic         ix_ready,
  input  logic [63:0]  ix_data,

  // West: descriptor
  input  logic         td_valid,
  output logic         td_ready,
  input  logic [1:0]   td_buffer,
  input  logic [5:0]   td_rows,
  input  logic [47:0]  td_base,
  input  logic [31:0]  td_pitch,
  input  logic [63:0]  td_mask,

  // West: credit release
  output logic         rc_valid,
  output logic [1:0]   rc_buffer,

  // East: store
  output logic         st_valid,
  output logic         st_last,
  output logic [5:0]   st_id,
  output logic [47:0]  st_addr,
  output logic [63:0]  st_be,
  output logic [511:0] st_data,
  input  logic         st_credit,

  // East: acknowledge
  input  logic         ak_valid,
  input  logic [5:0]   ak_id,
  input  logic [7:0]   ak_bytes,

  // North: APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // North: scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic core_reset;
  logic apb_reset;

  logic [7:0]   bank_write_en;
  logic [55:0]  bank_write_row;
  logic [511:0] bank_write_data;
  logic         bank_read_en;
  logic [6:0]   bank_read_row;
  logic [511:0] bank_read_data;

  logic        index_valid;
  logic [63:0] index_data;
  logic        index_pop;

  logic         desc_valid;
  logic         desc_pop;
  logic [1:0]   desc_buffer;
  logic [5:0]   desc_rows;
  logic [41:0]  desc_base_units;
  logic [25:0]  desc_pitch_units;
  logic [255:0] tile_mask;
  logic [23:0]  tile_rows;

  logic        record_valid;
  logic [40:0] record_line;
  logic        record_half;
  logic [1:0]  record_tile;
  logic [4:0]  record_row;
  logic        record_last;
  logic        t2_advance;

  logic        ready_valid;
  logic [5:0]  ready_slot;
  logic        ready_pop;
  logic [5:0]  read_slot;
  logic [40:0] read_line;
  logic [1:0]  read_tile;
  logic [1:0]  read_halves;
  logic [9:0]  read_rows;

  logic        ack_valid;
  logic [5:0]  ack_slot;
  logic        ack_known;
  logic [1:0]  ack_tile;
  logic        ack_two;

  logic        row_event;
  logic [1:0]  row_tile;
  logic        row_last;
  logic        row_replaced;

  logic merge_enable;
  logic held_event;
  logic write_event;
  logic credit_overflow_event;
  logic unknown_ack_event;
  logic zero_mask_event;
  logic byte_mismatch_event;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Resets
  reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  // Tile write and staging buffer
  tile_write u_tile_write (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .tw_valid        (tw_valid),
    .tw_ready        (tw_ready),
    .tw_bank_en      (tw_bank_en),
    .tw_row          (tw_row),
    .tw_data         (tw_data),
    .bank_write_en   (bank_write_en),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data)
  );

  staging_bank u_bank0 (
    .clk        (clk),
    .write_en   (bank_write_en[0]),
    .write_row  (bank_write_row[6:0]),
    .write_data (bank_write_data[63:0]),
    .read_en    (bank_read_en),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[63:0])
  );

  staging_bank u_bank1 (
    .clk        (clk),
    .write_en   (bank_write_en[1]),
    .write_row  (bank_write_row[13:7]),
    .write_data (bank_write_data[127:64]),
    .read_en    (bank_read_en),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[127:64])
  );

  staging_bank u_bank2 (
    .clk        (clk),
    .write_en   (bank_write_en[2]),
    .write_row  (bank_write_row[20:14]),
    .write_data (bank_write_data[191:128]),
    .read_en    (bank_read_en),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[191:128])
  );

  staging_bank u_bank3 (
    .clk        (clk),
    .write_en   (bank_write_en[3]),
    .write_row  (bank_write_row[27:21]),
    .write_data (bank_write_data[255:192]),
    .read_en    (bank_read_en),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[255:192])
  );

  staging_bank u_bank4 (
    .clk        (clk),
    .write_en   (bank_write_en[4]),
    .write_row  (bank_write_row[34:28]),
    .write_data (bank_write_data[319:256]),
    .read_en    (bank_read_en),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[319:256])
  );

  staging_bank u_bank5 (
    .clk        (clk),
    .write_en   (bank_write_en[5]),
    .write_row  (bank_write_row[41:35]),
    .write_data (bank_write_data[383:320]),
    .read_en    (bank_read_en),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[383:320])
  );

  staging_bank u_bank6 (
    .clk        (clk),
    .write_en   (bank_write_en[6]),
    .write_row  (bank_write_row[48:42]),
    .write_data (bank_write_data[447:384]),
    .read_en    (bank_read_en),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[447:384])
  );

  staging_bank u_bank7 (
    .clk        (clk),
    .write_en   (bank_write_en[7]),
    .write_row  (bank_write_row[55:49]),
    .write_data (bank_write_data[511:448]),
    .read_en    (bank_read_en),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[511:448])
  );

  // Index and descriptor intake
  index_intake u_index_intake (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .ix_valid    (ix_valid),
    .ix_ready    (ix_ready),
    .ix_data     (ix_data),
    .index_valid (index_valid),
    .index_data  (index_data),
    .index_pop   (index_pop)
  );

  descriptor_queue u_descriptor_queue (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .td_valid         (td_valid),
    .td_ready         (td_ready),
    .td_buffer        (td_buffer),
    .td_rows          (td_rows),
    .td_base          (td_base),
    .td_pitch         (td_pitch),
    .td_mask          (td_mask),
    .desc_valid       (desc_valid),
    .desc_pop         (desc_pop),
    .desc_buffer      (desc_buffer),
    .desc_rows        (desc_rows),
    .desc_base_units  (desc_base_units),
    .desc_pitch_units (desc_pitch_units),
    .tile_mask        (tile_mask),
    .tile_rows        (tile_rows),
    .zero_mask_event  (zero_mask_event)
  );

  // Address generator and tracker
  address_gen u_address_gen (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .desc_valid       (desc_valid),
    .desc_pop         (desc_pop),
    .desc_buffer      (desc_buffer),
    .desc_rows        (desc_rows),
    .desc_base_units  (desc_base_units),
    .desc_pitch_units (desc_pitch_units),
    .index_valid      (index_valid),
    .index_data       (index_data),
    .index_pop        (index_pop),
    .advance          (t2_advance),
    .record_valid     (record_valid),
    .record_line      (record_line),
    .record_half      (record_half),
    .record_tile      (record_tile),
    .record_row       (record_row),
    .record_last      (record_last)
  );

  write_tracker #(
    .SLOTS (SLOTS)
  ) u_write_tracker (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .merge_enable (merge_enable),
    .record_valid (record_valid),
    .record_line  (record_line),
    .record_half  (record_half),
    .record_tile  (record_tile),
    .record_row   (record_row),
    .record_last  (record_last),
    .t2_advance   (t2_advance),
    .ready_valid  (ready_valid),
    .ready_slot   (ready_slot),
    .ready_pop    (ready_pop),
    .read_slot    (read_slot),
    .read_line    (read_line),
    .read_tile    (read_tile),
    .read_halves  (read_halves),
    .read_rows    (read_rows),
    .ack_valid    (ack_valid),
    .ack_slot     (ack_slot),
    .ack_known    (ack_known),
    .ack_tile     (ack_tile),
    .ack_two      (ack_two),
    .row_event    (row_event),
    .row_tile     (row_tile),
    .row_last     (row_last),
    .row_replaced (row_replaced),
    .held_event   (held_event)
  );

  // Drain and acknowledge counter
  drain u_drain (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .ready_valid           (ready_valid),
    .ready_slot            (ready_slot),
    .ready_pop             (ready_pop),
    .read_slot             (read_slot),
    .read_line             (read_line),
    .read_tile             (read_tile),
    .read_halves           (read_halves),
    .read_rows             (read_rows),
    .bank_read_en          (bank_read_en),
    .bank_read_row         (bank_read_row),
    .bank_read_data        (bank_read_data),
    .tile_mask             (tile_mask),
    .st_credit             (st_credit),
    .st_valid              (st_valid),
    .st_last               (st_last),
    .st_id                 (st_id),
    .st_addr               (st_addr),
    .st_be                 (st_be),
    .st_data               (st_data),
    .write_event           (write_event),
    .credit_overflow_event (credit_overflow_event)
  );

  ack_counter u_ack_counter (
    .clk                 (clk),
    .reset               (core_reset),
    .ak_valid            (ak_valid),
    .ak_id               (ak_id),
    .ak_bytes            (ak_bytes),
    .ack_valid           (ack_valid),
    .ack_slot            (ack_slot),
    .ack_known           (ack_known),
    .ack_tile            (ack_tile),
    .ack_two             (ack_two),
    .row_event           (row_event),
    .row_tile            (row_tile),
    .row_last            (row_last),
    .row_replaced        (row_replaced),
    .tile_mask           (tile_mask),
    .tile_rows           (tile_rows),
    .rc_valid            (rc_valid),
    .rc_buffer           (rc_buffer),
    .unknown_ack_event   (unknown_ack_event),
    .byte_mismatch_event (byte_mismatch_event)
  );

  // Registers
  apb_regs u_apb_regs (
    .pclk                  (pclk),
    .apb_reset             (apb_reset),
    .clk                   (clk),
    .core_reset            (core_reset),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .merge_enable          (merge_enable),
    .credit_overflow_event (credit_overflow_event),
    .unknown_ack_event     (unknown_ack_event),
    .zero_mask_event       (zero_mask_event),
    .byte_mismatch_event   (byte_mismatch_event),
    .row_event             (row_event),
    .write_event           (write_event),
    .held_event            (held_event),
    .tile_event            (rc_valid)
  );

endmodule
