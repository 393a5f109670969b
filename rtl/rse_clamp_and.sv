// Clamp to 0

module rse_clamp_and (
  input  logic data_in,
  input  logic isolate_n,
  output logic data_out
);

  (* keep *)
  AND2x2_ASAP7_75t_R u_clamp (
    .A (data_in),
    .B (isolate_n),
    .Y (data_out)
  );

endmodule
