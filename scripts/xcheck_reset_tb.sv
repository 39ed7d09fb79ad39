`timescale 1ns/1ps

// Four-state check that no control output is unknown after reset
module xcheck_reset_tb;

  // Minimum reset lengths, interface specification section Resets
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 8;

  localparam int IDLE_CYCLES = 300;
  localparam int ACCESS_TIMEOUT = 200;
  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_PERIOD = 5.0;
  localparam real DRIVE_DELAY = 0.1;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Idle inputs
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic tw_valid = 1'b0;
  logic [7:0] tw_bank_en = '0;
  logic [55:0] tw_row = '0;
  logic [511:0] tw_data = '0;
  logic ix_valid = 1'b0;
  logic [63:0] ix_data = '0;
  logic td_valid = 1'b0;
  logic [1:0] td_buffer = '0;
  logic [5:0] td_rows = '0;
  logic [47:0] td_base = '0;
  logic [31:0] td_pitch = '0;
  logic [63:0] td_mask = '0;
  logic st_credit = 1'b0;
  logic ak_valid = 1'b0;
  logic [5:0] ak_id = '0;
  logic [7:0] ak_bytes = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;

  wire tw_ready;
  wire ix_ready;
  wire td_ready;
  wire rc_valid;
  wire [1:0] rc_buffer;
  wire st_valid;
  wire st_last;
  wire [5:0] st_id;
  wire [47:0] st_addr;
  wire [63:0] st_be;
  wire [511:0] st_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [16:0] scan_out;

  cupola_ssu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tw_valid    (tw_valid),
    .tw_ready    (tw_ready),
    .tw_bank_en  (tw_bank_en),
    .tw_row      (tw_row),
    .tw_data     (tw_data),
    .ix_valid    (ix_valid),
    .ix_ready    (ix_ready),
    .ix_data     (ix_data),
    .td_valid    (td_valid),
    .td_ready    (td_ready),
    .td_buffer   (td_buffer),
    .td_rows     (td_rows),
    .td_base     (td_base),
    .td_pitch    (td_pitch),
    .td_mask     (td_mask),
    .rc_valid    (rc_valid),
    .rc_buffer   (rc_buffer),
    .st_valid    (st_valid),
    .st_last     (st_last),
    .st_id       (st_id),
    .st_addr     (st_addr),
    .st_be       (st_be),
    .st_data     (st_data),
    .st_credit   (st_credit),
    .ak_valid    (ak_valid),
    .ak_id       (ak_id),
    .ak_bytes    (ak_bytes),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Resets at their minimum length
  // Both pins are low from time 0 while every register is still X. Each is
  // released half a cycle after the last edge that samples it low. Outputs
  // are checked from the fourth edge in reset on, where the internal reset
  // has reached every register.
  localparam int RESET_EFFECT_EDGE = 4;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  bit read_done = 1'b0;
  int unknowns = 0;
  longint core_checked = 0;
  longint apb_checked = 0;

  initial begin
    repeat (RESET_EFFECT_EDGE) @(posedge clk);
    core_checking = 1'b1;
    repeat (CORE_RESET_CYCLES - RESET_EFFECT_EDGE) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RESET_EFFECT_EDGE) @(posedge pclk);
    apb_checking = 1'b1;
    repeat (APB_RESET_CYCLES - RESET_EFFECT_EDGE) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // Output checks at mid-cycle
  // An X or Z bit survives the mask, a bit above the width does not.
  function automatic void check(string name, logic [31:0] value, int width, string clock);
    logic [31:0] mask;
    mask = width == 32 ? '1 : (32'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("UNKNOWN %s = %0h at %0t ps (%s)", name, value & mask, $realtime, clock);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      check("tw_ready", tw_ready, 1, "clk");
      check("ix_ready", ix_ready, 1, "clk");
      check("td_ready", td_ready, 1, "clk");
      check("rc_valid", rc_valid, 1, "clk");
      check("rc_buffer", rc_buffer, 2, "clk");
      check("st_valid", st_valid, 1, "clk");
      check("st_last", st_last, 1, "clk");
      core_checked++;
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      check("apb_pready", apb_pready, 1, "pclk");
      check("apb_pslverr", apb_pslverr, 1, "pclk");
      if (read_done) begin
        check("apb_prdata", apb_prdata, 32, "pclk");
      end
      apb_checked++;
    end
  end

  // Access helpers
  task automatic clk_drive();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic give_up(string what);
    $display("xcheck_reset: FAIL, %s did not finish within %0d cycles", what, ACCESS_TIMEOUT);
    $finish;
  endtask

  // A transfer is taken at the edge where valid and ready are both high.
  task automatic wait_taken(input string port);
    int waited = 0;
    logic ready;
    ready = 1'b0;
    while (ready !== 1'b1) begin
      @(negedge clk);
      ready = port == "tw" ? tw_ready : port == "td" ? td_ready : ix_ready;
      @(posedge clk);
      if (++waited > ACCESS_TIMEOUT) give_up({port, " transfer"});
    end
    #(DRIVE_DELAY);
  endtask

  task automatic apb_read(logic [11:0] address);
    int waited = 0;
    logic ready;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    ready = 1'b0;
    while (ready !== 1'b1) begin
      @(negedge pclk);
      ready = apb_pready;
      @(posedge pclk);
      if (++waited > ACCESS_TIMEOUT) give_up("APB read");
    end
    read_done = 1'b1;
    #(DRIVE_DELAY);
    $display("xcheck_reset: read 0x%03h returned 0x%08h", address, apb_prdata);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One row through the block: tile write, descriptor, index, beat,
  // credit, acknowledge and buffer release
  task automatic one_row();
    int waited = 0;
    logic [5:0] id;

    clk_drive();
    tw_valid = 1'b1;
    tw_bank_en = 8'hFF;
    tw_row = '0;
    for (int chunk = 0; chunk < 8; chunk++) begin
      tw_data[64*chunk +: 64] = {32'hC0DE_0000 + chunk, 32'h5A5A_0000 + chunk};
    end
    wait_taken("tw");
    tw_valid = 1'b0;

    td_valid = 1'b1;
    td_buffer = 2'd0;
    td_rows = 6'd1;
    td_base = 48'h0000_0010_0000;
    td_pitch = 32'd64;
    td_mask = '1;
    wait_taken("td");
    td_valid = 1'b0;

    ix_valid = 1'b1;
    ix_data = {32'd0, 32'd5};
    wait_taken("ix");
    ix_valid = 1'b0;

    do begin
      @(negedge clk);
      if (++waited > ACCESS_TIMEOUT) give_up("east beat");
    end while (st_valid !== 1'b1);
    id = st_id;
    $display("xcheck_reset: beat of write %0d to 0x%012h, last %b", id, st_addr, st_last);
    clk_drive();
    st_credit = 1'b1;
    ak_valid = 1'b1;
    ak_id = id;
    ak_bytes = 8'd64;
    clk_drive();
    st_credit = 1'b0;
    ak_valid = 1'b0;

    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > ACCESS_TIMEOUT) give_up("buffer release");
    end while (rc_valid !== 1'b1);
    $display("xcheck_reset: buffer %0d returned", rc_buffer);
  endtask

  // Sequence
  initial begin
    wait (core_released && apb_released);
    repeat (IDLE_CYCLES) @(posedge clk);

    apb_read(12'h004);
    one_row();
    apb_read(12'h000);
    repeat (50) @(posedge clk);

    $display("xcheck_reset: %0d clk and %0d pclk cycles checked, %0d unknown samples",
      core_checked, apb_checked, unknowns);
    if (unknowns == 0 && core_checked > IDLE_CYCLES && apb_checked > 0) begin
      $display("xcheck_reset: PASS");
    end else begin
      $display("xcheck_reset: FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100_000);
    $display("xcheck_reset: FAIL, watchdog at %0t ps", $realtime);
    $finish;
  end

endmodule
