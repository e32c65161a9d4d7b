// Four-state check that no control output of the stage is unknown after reset.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HIGH = 0.354;
  localparam real LOW = 0.355;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 8;

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n;
  logic          cfg_phase;
  logic          cfg_rst_n;
  logic          in_ready;
  logic          out_valid;
  logic [2047:0] out_header;
  logic [5:0]    out_tenant;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic [15:0]   scan_out;

  // CLOCKS
  always begin
    #LOW clk = 1'b1;
    #HIGH clk = 1'b0;
  end

  // The fabric's config clock is clk divided by two, and cfg_phase is high
  // in the clk cycle before each of its rising edges.
  logic fabric_clk = 1'b0;
  always @(posedge clk)
    fabric_clk <= ~fabric_clk;
  assign cfg_phase = ~fabric_clk;

  // Every other input is idle and known from the start.
  mau dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_phase     (cfg_phase),
    .cfg_rst_n     (cfg_rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_header     ('0),
    .in_tenant     ('0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_header    (out_header),
    .out_tenant    (out_tenant),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  string names [8] = '{"in_ready", "out_valid", "s_axi_awready", "s_axi_wready",
                       "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "scan_out"};
  logic [15:0] values [8];
  int unknown [8];
  int errors = 0;

  always_comb begin
    values[0] = 16'(in_ready);
    values[1] = 16'(out_valid);
    values[2] = 16'(s_axi_awready);
    values[3] = 16'(s_axi_wready);
    values[4] = 16'(s_axi_arready);
    values[5] = 16'(s_axi_bvalid);
    values[6] = 16'(s_axi_rvalid);
    values[7] = scan_out;
  end

  // RESET AND CHECK
  // Both resets are low from power-up for the minimum length and rise after
  // a falling clk edge. The outputs are read at every falling edge from then
  // on, and also just before each rising edge.
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    foreach (unknown[output_index])
      unknown[output_index] = 0;

    // Registers must start unknown, or the check proves nothing.
    #(LOW / 2);
    if (!$isunknown(in_ready))
      $fatal(1, "RESET X FAIL: in_ready is %b before the first clk edge, so the run is not four-state", in_ready);

    repeat (RESET_CYCLES)
      @(negedge clk);
    check(0, "at the end of reset");
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      #(LOW - 0.001);
      check(cycle, "before the rising edge");
      @(negedge clk);
      check(cycle, "after the rising edge");
    end

    // RESULTS
    foreach (names[output_index])
      $display("%s: unknown in %0d of %0d samples, last %s", names[output_index],
               unknown[output_index], 2 * CHECK_CYCLES + 1, text(output_index));
    if (errors != 0)
      $fatal(1, "RESET X FAIL: %0d unknown samples of control outputs", errors);
    $display("RESET X PASS: no control output unknown in %0d cycles after a reset of %0d cycles, at %0.3f ns",
             CHECK_CYCLES, RESET_CYCLES, $realtime);
    $finish;
  end

  function automatic string text(int output_index);
    return output_index == 7 ? $sformatf("%b", values[output_index]) : $sformatf("%b", values[output_index][0]);
  endfunction

  task automatic check(int cycle, string when);
    foreach (names[output_index]) begin
      if ($isunknown(values[output_index])) begin
        if (errors < REPORT_LIMIT)
          $error("%s is %s in cycle %0d after reset, %s", names[output_index],
                 text(output_index), cycle, when);
        unknown[output_index]++;
        errors++;
      end
    end
  endtask

endmodule
