// Reset synchronizers and the registered core reset of the top and the slices.
module mau_reset (
  input  logic       clk,
  input  logic       cfg_clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       config_rst_n
);

  logic       core_synchronized;
  logic       config_synchronized;
  logic       core_hold;
  logic [3:0] slice_hold;

  // CORE RESET
  mau_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_synchronized)
  );

  // The top and every slice take their own copy of one register stage, so
  // all five parts leave reset on the same edge.
  always_ff @(posedge clk) begin
    core_hold <= core_synchronized;
    slice_hold <= {4{core_synchronized}};
  end

  // Test mode drives every reset from its pin, so shift never resets a flop.
  mau_test_mux u_core_mux (
    .function_in (core_hold),
    .test_in     (rst_n),
    .test_mode   (test_mode),
    .data_out    (core_rst_n)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_mux
    mau_test_mux u_slice_mux (
      .function_in (slice_hold[slice]),
      .test_in     (rst_n),
      .test_mode   (test_mode),
      .data_out    (slice_rst_n[slice])
    );
  end

  // CONFIG RESET
  mau_sync u_config_sync (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (config_synchronized)
  );

  mau_test_mux u_config_mux (
    .function_in (config_synchronized),
    .test_in     (cfg_rst_n),
    .test_mode   (test_mode),
    .data_out    (config_rst_n)
  );

endmodule
