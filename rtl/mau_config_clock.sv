// Config clock, every other clk pulse passed by a clock gate in phase with the pipe's config fabric.
module mau_config_clock (
  input  logic clk,
  input  logic cfg_phase,
  input  logic test_mode,
  output logic cfg_clk
);

  logic phase_sample;

  // PHASE SAMPLE
  // cfg_phase is 1 in the cycle before a fabric edge, so the sample is 0 in
  // the cycle that ends on one, and the gate passes exactly that pulse.
  always_ff @(posedge clk) begin
    phase_sample <= cfg_phase;
  end

  // CLOCK GATE
  // test_mode holds the gate open, so in test every flop shifts on clk.
  mau_clock_gate u_gate (
    .clk         (clk),
    .enable      (~phase_sample),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
