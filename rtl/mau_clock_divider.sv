// Config clock at half the core clock, in phase with the pipe's config fabric.
module mau_clock_divider (
  input  logic clk,
  input  logic cfg_phase,
  input  logic test_mode,
  output logic cfg_clk
);

  logic phase_sample;
  logic divider_phase;

  // cfg_phase is sampled at the pin by an ordinary register. The divider
  // register stands ahead of the tree by the config tree's delay, so it takes
  // the inverse of that sample, which equals cfg_phase itself because the
  // pipe toggles cfg_phase at every edge.
  always_ff @(posedge clk) begin
    phase_sample <= cfg_phase;
  end

  // The divider register has no reset and stays off the scan chains,
  // because it drives a clock.
  always_ff @(posedge clk) begin
    divider_phase <= ~phase_sample;
  end

  mau_clock_mux u_clock_mux (
    .function_clk (divider_phase),
    .test_clk     (clk),
    .test_mode    (test_mode),
    .clk_out      (cfg_clk)
  );

endmodule
