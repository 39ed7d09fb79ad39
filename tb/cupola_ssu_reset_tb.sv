`timescale 1ns/1ps

// Cupola-SSU directed reset checks, beside the top-level testbench
module cupola_ssu_reset_tb;

  // Figures from the interface specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 8;
  localparam real PCLK_PERIOD = 5.0;
  localparam real DRIVE_DELAY = 0.1;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_ROWS = 12'h008;

  // One tile of eight rows, every index 0, so every row is on one line
  localparam int TILE_ROWS = 8;
  localparam logic [47:0] TILE_BASE = 48'h0000_1234_5680;
  localparam int CREDIT_DELAY = 3;
  localparam int ACK_DELAY = 40;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real clk_period = 0.943;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.943;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Design under test
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic tw_valid = 1'b0;
  logic tw_ready;
  logic [7:0] tw_bank_en = '0;
  logic [55:0] tw_row = '0;
  logic [511:0] tw_data = '0;
  logic ix_valid = 1'b0;
  logic ix_ready;
  logic [63:0] ix_data = '0;
  logic td_valid = 1'b0;
  logic td_ready;
  logic [1:0] td_buffer = '0;
  logic [5:0] td_rows = '0;
  logic [47:0] td_base = '0;
  logic [31:0] td_pitch = '0;
  logic [63:0] td_mask = '0;
  logic rc_valid;
  logic [1:0] rc_buffer;
  logic st_valid;
  logic st_last;
  logic [5:0] st_id;
  logic [47:0] st_addr;
  logic [63:0] st_be;
  logic [511:0] st_data;
  logic st_credit = 1'b0;
  logic ak_valid = 1'b0;
  logic [5:0] ak_id = '0;
  logic [7:0] ak_bytes = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  cupola_ssu dut (.*);

  // Pass and fail
  string test_name = "";

  function automatic void fail(string message);
    $display("BENCH FAIL (%s, clk edge %0d): %s", test_name, cycle + 1, message);
    $error("%s", message);
    $finish;
  endfunction

  initial begin
    #20000;
    fail("watchdog: the run did not finish in 20 us");
  end

  task automatic clk_wait(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic pclk_wait(int cycles);
    repeat (cycles) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
  endtask

  // Store path: a credit back per beat and an acknowledge per write, each after a fixed delay
  longint credit_due[$];
  longint ack_due[$];
  logic [5:0] ack_ids[$];
  logic [7:0] ack_sizes[$];
  int beats_in_write = 0;
  bit store_path_on = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (store_path_on && st_valid === 1'b1) begin
        credit_due.push_back(cycle + CREDIT_DELAY);
        beats_in_write++;
        if (st_last === 1'b1) begin
          ack_due.push_back(cycle + ACK_DELAY);
          ack_ids.push_back(st_id);
          ack_sizes.push_back(8'(beats_in_write * $countones(st_be)));
          beats_in_write = 0;
        end
      end
      #(DRIVE_DELAY);
      st_credit = 1'b0;
      ak_valid = 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        st_credit = 1'b1;
      end
      if (ack_due.size() > 0 && ack_due[0] <= cycle) begin
        void'(ack_due.pop_front());
        ak_valid = 1'b1;
        ak_id = ack_ids.pop_front();
        ak_bytes = ack_sizes.pop_front();
      end
    end
  end

  // Tile buffers returned on rc_
  int tiles_returned = 0;

  always @(posedge clk) begin
    if (store_path_on && rc_valid === 1'b1) tiles_returned++;
  end

  // APB requester, called just after a pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    pclk_wait(1);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      rdata = apb_prdata;
      if (apb_pready === 1'b1) begin
        if (apb_pslverr !== 1'b0) fail($sformatf("access to 0x%03h completes with apb_pslverr", address));
        break;
      end
      waits++;
      if (waits > 300) fail($sformatf("access to 0x%03h never completes", address));
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_access(1'b0, address, '0, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // West port: one row per transfer in row order, chunk c of row r to bank c ^ r[2:0]
  task automatic write_row(int row);
    tw_valid = 1'b1;
    tw_bank_en = 8'hFF;
    for (int chunk = 0; chunk < 8; chunk++) begin
      int bank = chunk ^ (row % 8);
      tw_row[7 * bank +: 7] = {2'd0, 5'(row)};
      tw_data[64 * bank +: 64] = {32'(row), 32'(chunk)};
    end
    do @(posedge clk); while (tw_ready !== 1'b1);
    #(DRIVE_DELAY);
    tw_valid = 1'b0;
  endtask

  task automatic send_tile();
    for (int row = 0; row < TILE_ROWS; row++) write_row(row);
    td_valid = 1'b1;
    td_buffer = 2'd0;
    td_rows = 6'(TILE_ROWS);
    td_base = TILE_BASE;
    td_pitch = 32'd64;
    td_mask = '1;
    do @(posedge clk); while (td_ready !== 1'b1);
    #(DRIVE_DELAY);
    td_valid = 1'b0;
    for (int beat = 0; beat < TILE_ROWS / 2; beat++) begin
      ix_valid = 1'b1;
      ix_data = '0;
      do @(posedge clk); while (ix_ready !== 1'b1);
      #(DRIVE_DELAY);
      ix_valid = 1'b0;
    end
  endtask

  // A snapshot taken while rst_n is low returns zeros (interface specification, section
  // Handshakes across a reset). The snapshot before the reset must hold nonzero counts, so
  // merging is off and every row waits on the write before it.
  task automatic test_snapshot_in_reset();
    logic [31:0] data;
    logic [31:0] expected[4] = '{32'(TILE_ROWS), 32'(TILE_ROWS), 32'(TILE_ROWS - 1), 32'd1};

    pclk_wait(1);
    apb_access(1'b1, ADDR_CONTROL, 32'h0, data);
    send_tile();
    while (tiles_returned < 1) clk_wait(1);
    clk_wait(10);
    if (credit_due.size() != 0 || ack_due.size() != 0) fail("store path still busy after the tile returned");

    pclk_wait(1);
    apb_access(1'b1, ADDR_CONTROL, 32'h4, data);
    for (int k = 0; k < 4; k++) apb_expect(ADDR_ROWS + 12'(4 * k), expected[k], "snapshot before rst_n");

    // rst_n low from well before the snapshot write until after it completes
    clk_wait(1);
    rst_n = 1'b0;
    store_path_on = 1'b0;
    clk_wait(CORE_RESET_CYCLES);
    pclk_wait(1);
    apb_access(1'b1, ADDR_CONTROL, 32'h4, data);
    clk_wait(4);
    rst_n = 1'b1;
    store_path_on = 1'b1;
    clk_wait(6);
    pclk_wait(2);
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after rst_n");
    for (int k = 0; k < 4; k++) apb_expect(ADDR_ROWS + 12'(4 * k), 32'h0, "snapshot taken during rst_n");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "snapshot_in_reset";
    $display("cupola_ssu_reset_tb: test %s, clk period %0.3f ns", test_name, clk_period);

    // Both resets from the first edge, so nothing is judged before they have acted
    fork
      begin
        clk_wait(2 * CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        pclk_wait(APB_RESET_CYCLES + 2);
        presetn = 1'b1;
      end
    join
    clk_wait(6);
    pclk_wait(6);
    store_path_on = 1'b1;

    case (test_name)
      "snapshot_in_reset": test_snapshot_in_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
