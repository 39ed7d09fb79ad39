// Simulation model of the kit buffer cell
module BUFx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = A;

endmodule
