// Key select, hash and tenant context of edges 1 and 2.
module mau_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Edge 0 registers
  input  logic         header_valid,
  input  logic         slot_valid,
  input  logic [5:0]   tenant,

  // Slot data
  input  logic [2:0]   slot_target,
  input  logic [10:0]  slot_index,
  input  logic [101:0] slot_data,

  // Slices
  output logic [23:0]  key_sel,
  output logic         key_write,
  input  logic [767:0] key_cand,

  // Edge 2 registers
  output logic         lookup_header,
  output logic         lookup_slot,
  output logic [5:0]   lookup_tenant,
  output logic [95:0]  lookup_key0,
  output logic [95:0]  lookup_key1,
  output logic [10:0]  lookup_hash0,
  output logic [10:0]  lookup_hash1,
  output logic [55:0]  lookup_context0,
  output logic [55:0]  lookup_context1
);

  logic [1:0]   key_owner [6];
  logic [31:0]  seed [2];
  logic [31:0]  key_container [6];
  logic [31:0]  key_choice [6];
  logic [63:0]  context_read [2];
  logic [10:0]  row_hash [2];
  logic         header1;
  logic         slot1;
  logic [5:0]   tenant1;
  logic         select_write;
  logic         seed_write;
  logic [1:0]   context_write;
  logic         select_clk;
  logic         seed_clk;
  logic         key_clk;
  logic         stage2_clk;
  logic [55:0]  slot_context;

  // SLOT WRITES AT EDGE 1
  // A slot on an edge of the core reset is dropped without a completion,
  // so the reset holds off its write, as it does for entries and actions.
  assign select_write = slot_valid & rst_n & (slot_target == mau_pkg::TARGET_KEY_SELECT);
  assign seed_write = slot_valid & rst_n & (slot_target == mau_pkg::TARGET_SEEDS);
  assign context_write[0] = slot_valid & rst_n & (slot_target == mau_pkg::TARGET_CONTEXT0);
  assign context_write[1] = slot_valid & rst_n & (slot_target == mau_pkg::TARGET_CONTEXT1);

  mau_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_write),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  mau_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_write),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  // Key select and seeds are configuration like the memories: no reset.
  always_ff @(posedge select_clk) begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int container = 0; container < 3; container++) begin
        key_owner[3*table_index + container] <= slot_data[32*table_index + 8*container + 4 +: 2];
      end
    end
  end

  always_ff @(posedge seed_clk) begin
    seed[0] <= slot_data[31:0];
    seed[1] <= slot_data[63:32];
  end

  // KEY SELECT
  // Each slice keeps the low four bits of every key container in its own
  // copy, written at the same edge as the owner bits here, and the top
  // takes the candidate of the slice that owns the container.
  assign key_write = select_write;

  for (genvar index = 0; index < 6; index++) begin : g_key
    assign key_sel[4*index +: 4] = slot_data[32*(index/3) + 8*(index%3) +: 4];
    assign key_choice[index] = key_cand[192*key_owner[index] + 32*index +: 32];
  end

  mau_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (test_enable),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_container <= key_choice;
  end

  // CONTEXT MEMORIES
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_context
    mau_regfile_64x64 u_context (
      .clk           (clk),
      .test_enable   (test_enable),
      .read_enable   (header_valid),
      .read_address  (tenant),
      .read_data     (context_read[table_index]),
      .write_enable  (context_write[table_index]),
      .write_address (slot_index[5:0]),
      .write_data    (slot_data[63:0])
    );
  end

  // STAGE VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header1 <= 1'b0;
      slot1 <= 1'b0;
      lookup_header <= 1'b0;
      lookup_slot <= 1'b0;
    end
    else begin
      header1 <= header_valid;
      slot1 <= slot_valid & ((slot_target == mau_pkg::TARGET_ENTRY) | (slot_target == mau_pkg::TARGET_ACTION));
      lookup_header <= header1;
      lookup_slot <= slot1;
    end
  end

  always_ff @(posedge clk) begin
    tenant1 <= tenant;
  end

  // HASH
  mau_hash u_hash0 (
    .key      ({key_container[0], key_container[1], key_container[2]}),
    .seed     (seed[0]),
    .row_hash (row_hash[0])
  );

  mau_hash u_hash1 (
    .key      ({key_container[3], key_container[4], key_container[5]}),
    .seed     (seed[1]),
    .row_hash (row_hash[1])
  );

  // EDGE 2 REGISTERS
  // An entry or action slot takes the place of table 0. Its context sends
  // no probe, its row and action base are the slot index, and its key and
  // tenant are those of the entry.
  assign slot_context = {1'b0, 11'd0, slot_index, 11'd0, 11'd0, slot_index};

  mau_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (header1 | slot1),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    lookup_key0 <= slot1 ? slot_data[95:0] : {key_container[0], key_container[1], key_container[2]};
    lookup_key1 <= {key_container[3], key_container[4], key_container[5]};
    lookup_hash0 <= row_hash[0];
    lookup_hash1 <= row_hash[1];
    lookup_context0 <= slot1 ? slot_context : context_read[0][55:0];
    lookup_context1 <= context_read[1][55:0];
    lookup_tenant <= slot1 ? slot_data[101:96] : tenant1;
  end

endmodule
