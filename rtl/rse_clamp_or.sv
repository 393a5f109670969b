// Clamp to 1

module rse_clamp_or (
  input  logic data_in,
  input  logic isolate,
  output logic data_out
);

  (* keep *)
  OR2x2_ASAP7_75t_R u_clamp (
    .A (data_in),
    .B (isolate),
    .Y (data_out)
  );

endmodule
