// One of the four match slices, with its containers, match memories and ALUs.
module mau_slice
  import mau_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SLICE_BITS-1:0]         hdr_in_data,
  input  logic                          hdr_in_enable,
  input  logic                          hdr_in_write,
  input  logic [23:0]                   key_sel,
  input  logic                          key_write,
  output logic [191:0]                  key_cand,
  input  logic                          probe_valid,
  input  logic                          probe_write,
  input  logic [1:0]                    probe_way,
  input  logic [LOCAL_ROW_BITS-1:0]     probe_row,
  input  logic [KEY_BITS-1:0]           probe_key,
  input  logic [TENANT_BITS-1:0]        probe_tenant,
  input  logic                          probe_table,
  input  logic                          probe_entry_valid,
  input  logic [INDEX_BITS-1:0]         probe_entry_index,
  output logic [WAYS-1:0]               hit_match,
  output logic [WAYS*INDEX_BITS-1:0]    hit_index,
  input  logic                          act_valid,
  input  logic [1:0]                    act_hit,
  input  logic [ACTION_BITS-1:0]        act_word0,
  input  logic [ACTION_BITS-1:0]        act_word1,
  input  logic [1:0]                    act_slice,
  output logic [SLICE_BITS-1:0]         hdr_out_data,
  input  logic                          out_free,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out
);

  logic [SLICE_BITS-1:0] west;
  logic                  west_clk;
  logic [23:0]           key_select;
  logic                  key_select_clk;
  logic [SLICE_BITS-1:0] head;
  logic                  result_valid;
  logic [SLICE_BITS-1:0] result_data;

  // Chains are stitched after synthesis, which also connects scan_in.
  assign scan_out = '0;

  // WEST REGISTER
  mau_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (hdr_in_enable),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west <= hdr_in_data;
  end

  // KEY SELECT COPY
  // Written with the top's copy at the slot's edge 1 and never reset, like the memories.
  mau_clock_gate u_key_select_gate (
    .clk         (clk),
    .enable      (key_write),
    .test_enable (scan_en),
    .gated_clk   (key_select_clk)
  );

  always_ff @(posedge key_select_clk) begin
    key_select <= key_sel;
  end

  // KEY CANDIDATES
  for (genvar key = 0; key < 6; key++) begin : g_key
    assign key_cand[32*key +: 32] = west[32*key_select[4*key +: 4] +: 32];
  end

  // HEADER BUFFER
  mau_slice_header_buffer u_header_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .write       (hdr_in_write),
    .write_data  (west),
    .read        (act_valid),
    .head        (head)
  );

  // MATCH
  mau_slice_match u_match (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .probe_valid       (probe_valid),
    .probe_write       (probe_write),
    .probe_way         (probe_way),
    .probe_row         (probe_row),
    .probe_key         (probe_key),
    .probe_tenant      (probe_tenant),
    .probe_table       (probe_table),
    .probe_entry_valid (probe_entry_valid),
    .probe_entry_index (probe_entry_index),
    .hit_match         (hit_match),
    .hit_index         (hit_index)
  );

  // ACTION
  mau_slice_action u_action (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .act_valid    (act_valid),
    .act_hit      (act_hit),
    .act_word0    (act_word0),
    .act_word1    (act_word1),
    .act_slice    (act_slice),
    .head         (head),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // OUTPUT FIFO
  mau_out_buffer #(
    .WIDTH       (SLICE_BITS),
    .READ_COPIES (16)
  ) u_out_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .out_free     (out_free),
    .empty        (),
    .pop          (),
    .head_data    (hdr_out_data)
  );

endmodule
