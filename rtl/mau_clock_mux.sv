// Clock mux built from kit cells, so that constraints can name its output pin.
module mau_clock_mux (
  input  logic function_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic function_select;

  // There is no mux cell in the kit, so an and-or cell with an inverted
  // select stands in. The generated config clock is defined on u_and_or/Y.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (function_select)
  );

  AO22x2_ASAP7_75t_L u_and_or (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (function_clk),
    .B2 (function_select),
    .Y  (clk_out)
  );

endmodule
