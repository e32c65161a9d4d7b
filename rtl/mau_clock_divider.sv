// Config clock at half the core clock, in phase with the pipe's config fabric.
module mau_clock_divider (
  input  logic clk,
  input  logic cfg_phase,
  input  logic test_mode,
  output logic cfg_clk
);

  logic divider_phase;

  // The divider register has no reset and stays off the scan chains,
  // because it drives a clock.
  always_ff @(posedge clk) begin
    divider_phase <= cfg_phase;
  end

  mau_clock_mux u_clock_mux (
    .function_clk (divider_phase),
    .test_clk     (clk),
    .test_mode    (test_mode),
    .clk_out      (cfg_clk)
  );

endmodule
