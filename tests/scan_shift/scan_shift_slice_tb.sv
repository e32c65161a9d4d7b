// Scan shift testbench of the stitched slice netlist.
module scan_shift_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 4.0;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are held low, so only the chains move.
  mau_slice dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .act_valid         (1'b0),
    .act_hit           ('0),
    .act_slice         ('0),
    .act_word0         ('0),
    .act_word1         ('0),
    .hdr_in_enable     (1'b0),
    .hdr_in_write      (1'b0),
    .hdr_in_data       ('0),
    .hdr_out_data      (),
    .hit_index         (),
    .hit_match         (),
    .key_write         (1'b0),
    .key_sel           ('0),
    .key_cand          (),
    .out_free          (1'b0),
    .probe_valid       (1'b0),
    .probe_write       (1'b0),
    .probe_table       (1'b0),
    .probe_way         ('0),
    .probe_row         ('0),
    .probe_key         ('0),
    .probe_tenant      ('0),
    .probe_entry_valid (1'b0),
    .probe_entry_index ('0)
  );

  scan_shift_check #(
    .CHAINS (4),
    .LEVEL  ("mau_slice")
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
