// Reset synchroniser, active-high synchronous reset out
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_synced;
  logic reset_q;

  sync_bit u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // Output register drives the domain's reset tree
  always_ff @(posedge clk) begin
    reset_q <= ~reset_n_synced;
  end

  assign reset = reset_q;

endmodule
