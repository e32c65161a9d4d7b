// Four-way match of the slice's 512 rows, with entry writes.
module mau_slice_match
  import mau_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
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
  output logic [WAYS*INDEX_BITS-1:0]    hit_index
);

  localparam int TAG_BITS = KEY_BITS + TENANT_BITS + 1;

  // Probe registers
  logic                      request_valid;
  logic                      request_write;
  logic [1:0]                request_way;
  logic [LOCAL_ROW_BITS-1:0] request_row;
  logic [TAG_BITS-1:0]       request_tag;
  logic                      request_entry_valid;
  logic [INDEX_BITS-1:0]     request_entry_index;
  logic                      request_clk;

  // Lookup registers, aligned with the macro output
  logic                      lookup_valid;
  logic                      lookup_half;
  logic [TAG_BITS-1:0]       lookup_tag;
  logic                      lookup_clk;

  logic [ENTRY_BITS-1:0]     entry_write_data;
  logic [ENTRY_BITS-1:0]     read_data [2*WAYS];
  logic [2*WAYS-1:0]         entry_match;
  logic                      index_clk;

  // PROBE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= probe_valid;
  end

  mau_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= probe_write;
    request_way <= probe_way;
    request_row <= probe_row;
    request_tag <= {probe_table, probe_tenant, probe_key};
    request_entry_valid <= probe_entry_valid;
    request_entry_index <= probe_entry_index;
  end

  // MACROS
  assign entry_write_data = {13'd0, request_entry_index, request_entry_valid, request_tag};

  for (genvar macro = 0; macro < 2*WAYS; macro++) begin : g_macro
    localparam int WAY = macro / 2;
    localparam int HALF = macro % 2;

    logic macro_enable;

    assign macro_enable = request_valid
                        & (request_row[8] == 1'(HALF))
                        & (~request_write | (request_way == 2'(WAY)));

    // An entry write on the first edge of a core reset would land with no
    // completion, so the reset holds it off.
    mau_sram_256x128 u_sram (
      .clk          (clk),
      .test_enable  (test_enable),
      .chip_enable  (macro_enable),
      .write_enable (request_write & rst_n),
      .address      (request_row[7:0]),
      .write_data   (entry_write_data),
      .read_data    (read_data[macro])
    );

    assign entry_match[macro] = read_data[macro][ENTRY_VALID_BIT:0] == {1'b1, lookup_tag};
  end

  // LOOKUP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= request_valid & ~request_write;
  end

  mau_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (request_valid & ~request_write),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_half <= request_row[8];
    lookup_tag <= request_tag;
  end

  // HIT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      hit_match <= '0;
    else
      for (int way = 0; way < WAYS; way++)
        hit_match[way] <= lookup_valid & entry_match[2*way + int'(lookup_half)];
  end

  mau_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    for (int way = 0; way < WAYS; way++)
      hit_index[way*INDEX_BITS +: INDEX_BITS] <= read_data[2*way + int'(lookup_half)][ENTRY_INDEX_LSB +: INDEX_BITS];
  end

endmodule
