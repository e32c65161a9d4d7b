// Scan shift testbench of the stitched top netlist with its four slices.
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 4.0;

  logic        clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Test mode holds the config clock gate open and bypasses the reset
  // synchronizers, so the config flops shift on clk while cfg_phase stands
  // still.
  mau dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_phase     (1'b0),
    .cfg_rst_n     (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_header     ('0),
    .in_tenant     ('0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_header    (),
    .out_tenant    (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS (16),
    .LEVEL  ("mau")
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
