`timescale 1ns/1ps

// Scan shift player for scripts/scan_shift
module scan_shift_tb;

  parameter string STIMULUS_FILE = "stimulus.hex";
  parameter string SAMPLE_FILE = "samples.txt";
  parameter int CYCLES = 1;

  localparam int CHAINS = 17;
  localparam real PERIOD = 10.0;

  // Each stimulus word is {clk enable, pclk enable, scan_in}
  logic [CHAINS + 1:0] stimulus [CYCLES];

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS - 1:0] scan_in = '0;
  logic [CHAINS - 1:0] scan_out;

  // Functional inputs idle, resets asserted
  cupola_ssu dut (
    .clk(clk), .rst_n(1'b0), .pclk(pclk), .presetn(1'b0),
    .tw_valid(1'b0), .tw_ready(), .tw_bank_en(8'b0), .tw_row(56'b0), .tw_data(512'b0),
    .ix_valid(1'b0), .ix_ready(), .ix_data(64'b0),
    .td_valid(1'b0), .td_ready(), .td_buffer(2'b0), .td_rows(6'b0), .td_base(48'b0),
    .td_pitch(32'b0), .td_mask(64'b0),
    .rc_valid(), .rc_buffer(),
    .st_valid(), .st_last(), .st_id(), .st_addr(), .st_be(), .st_data(), .st_credit(1'b0),
    .ak_valid(1'b0), .ak_id(6'b0), .ak_bytes(8'b0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'b0), .apb_pwdata(32'b0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // One line of scan_out per cycle, taken with both clocks low and before
  // that cycle's scan_in is applied
  integer samples;
  initial begin
    $readmemh(STIMULUS_FILE, stimulus);
    samples = $fopen(SAMPLE_FILE, "w");
    if (samples == 0) begin
      $display("scan_shift_tb: cannot open %s", SAMPLE_FILE);
      $fatal(1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $display("scan_shift_tb: no stimulus for cycle %0d", cycle);
        $fatal(1);
      end
      $fdisplay(samples, "%b", scan_out);
      scan_in = stimulus[cycle][CHAINS - 1:0];
      #(PERIOD / 2.0);
      clk = stimulus[cycle][CHAINS + 1];
      pclk = stimulus[cycle][CHAINS];
      #(PERIOD / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
    end
    $fdisplay(samples, "%b", scan_out);
    $fclose(samples);
    $display("scan_shift_tb: done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
