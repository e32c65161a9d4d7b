// Test-mode select of a reset, built from kit cells so that synthesis keeps it a plain mux.
module mau_test_mux (
  input  logic function_in,
  input  logic test_in,
  input  logic test_mode,
  output logic data_out
);

  logic function_select;

  // Written as cells because synthesis merged the behavioural mux with the
  // reset logic behind it, and the reset pin then reached functional flops
  // with test_mode held at 0.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (function_select)
  );

  AO22x2_ASAP7_75t_L u_and_or (
    .A1 (test_in),
    .A2 (test_mode),
    .B1 (function_in),
    .B2 (function_select),
    .Y  (data_out)
  );

endmodule
