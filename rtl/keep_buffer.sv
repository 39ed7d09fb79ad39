// Kept buffer that anchors a net for metal-only changes
module keep_buffer (
  input  logic in,
  output logic out
);

  (* keep *)
  BUFx2_ASAP7_75t_R u_buffer (
    .A (in),
    .Y (out)
  );

endmodule
