// Event counters of the core, read over the config interface.
module mau_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         header_event,
  input  logic         probe_collision,
  input  logic         bank_collision,
  input  logic [1:0]   row_miss,
  input  logic [1:0]   action_miss,
  output logic [191:0] counters
);

  logic [5:0][1:0] increment;

  // Counters in register map order: headers, collisions, row misses of
  // tables 0 and 1, action misses of tables 0 and 1.
  assign increment[0] = {1'b0, header_event};
  assign increment[1] = {probe_collision & bank_collision, probe_collision ^ bank_collision};
  assign increment[2] = {1'b0, row_miss[0]};
  assign increment[3] = {1'b0, row_miss[1]};
  assign increment[4] = {1'b0, action_miss[0]};
  assign increment[5] = {1'b0, action_miss[1]};

  for (genvar index = 0; index < 6; index++) begin : g_counter
    logic        count_clk;
    logic [31:0] count;

    mau_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((|increment[index]) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n)
        count <= 32'd0;
      else
        count <= count + {30'd0, increment[index]};
    end

    assign counters[32*index +: 32] = count;
  end

endmodule
