// Exact-match match-action stage built around four match slices.
module mau (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_phase,
  input  logic          cfg_rst_n,

  // Header in
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [2047:0] in_header,
  input  logic [5:0]    in_tenant,

  // Header out
  output logic          out_valid,
  input  logic          out_ready,
  output logic [2047:0] out_header,
  output logic [5:0]    out_tenant,

  // AXI4-Lite
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic             cfg_clk;
  logic             core_rst_n;
  logic [3:0]       slice_rst_n;
  logic             config_rst_n;

  logic             command_request;
  logic [2:0]       command_target;
  logic [1:0]       command_way;
  logic [10:0]      command_index;
  logic [255:0]     staging;
  logic [191:0]     counters;

  logic             slot_turn;
  logic             slot_turn_next;
  logic             slot_acknowledge;
  logic             slot_busy;
  logic             slot_error;
  logic             slot_complete;
  logic [255:0]     slot_stage;
  logic [2:0]       slot_target;
  logic [10:0]      slot_index;
  logic [1:0]       slot_way;
  logic             slot_entry;
  logic             slot_action;
  logic             slot_entry_valid;
  logic [10:0]      slot_entry_index;
  logic             slot_load;
  logic             slot_clk;
  logic             core_in_reset;

  logic             header_accept;
  logic             dispatch_take;
  logic [3:0]       dispatch_credits;
  logic [3:0]       dispatch_credits_next;
  logic [4:0]       header_credits;
  logic [4:0]       header_credits_next;
  logic             ready_next;
  logic [3:0]       header_enable;
  logic [3:0]       header_write;
  logic             header0;
  logic             slot0;
  logic [5:0]       tenant0;

  logic [23:0]      key_sel;
  logic             key_write;
  logic [767:0]     key_cand;
  logic             lookup_header;
  logic             lookup_slot;
  logic [5:0]       lookup_tenant;
  logic [95:0]      lookup_key0;
  logic [95:0]      lookup_key1;
  logic [10:0]      lookup_hash0;
  logic [10:0]      lookup_hash1;
  logic [55:0]      lookup_context0;
  logic [55:0]      lookup_context1;

  logic [3:0]       probe_valid;
  logic [3:0]       probe_write;
  logic [3:0][8:0]  probe_row;
  logic [3:0][95:0] probe_key;
  logic [3:0][5:0]  probe_tenant;
  logic [3:0]       probe_table;
  logic [3:0][3:0]  hit_match;
  logic [3:0][43:0] hit_index;

  logic             result_valid;
  logic             result_header;
  logic             result_action;
  logic [5:0]       result_tenant;
  logic [1:0]       result_hit;
  logic [1:0][10:0] result_index;
  logic [1:0][10:0] result_action_base;
  logic [1:0][10:0] result_action_limit;

  logic             act_valid;
  logic [1:0]       act_hit;
  logic [255:0]     act_word0;
  logic [255:0]     act_word1;
  logic [5:0]       act_tenant;
  logic [1:0]       act_valid_delay;
  logic [5:0]       act_tenant_delay [2];
  logic             credit_return;
  logic [2047:0]    slice_data;
  logic [3:0]       slice_free;

  logic             dispatch_return;
  logic             fetch_return;
  logic             entry_done;
  logic             action_done;
  logic             probe_collision;
  logic             bank_collision;
  logic [1:0]       row_miss;
  logic [1:0]       action_miss;

  // CLOCKS AND RESETS
  mau_config_clock u_config_clock (
    .clk       (clk),
    .cfg_phase (cfg_phase),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk)
  );

  mau_reset u_reset (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .slice_rst_n  (slice_rst_n),
    .config_rst_n (config_rst_n)
  );

  // CONFIG INTERFACE
  mau_config u_config (
    .cfg_clk          (cfg_clk),
    .rst_n            (config_rst_n),
    .test_enable      (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .command_request  (command_request),
    .command_target   (command_target),
    .command_way      (command_way),
    .command_index    (command_index),
    .staging          (staging),
    .slot_acknowledge (slot_acknowledge),
    .slot_busy        (slot_busy),
    .slot_error       (slot_error),
    .core_in_reset    (core_in_reset),
    .counters         (counters)
  );

  // SLOT DATA
  // The config side holds the command and staging words stable while it
  // requests, and cfg_clk rises on clk edges, so they are copied here with
  // no synchronizer. The register loads at every edge until the issue, so
  // its gate waits on no credit or port of this cycle.
  assign slot_load = command_request & ~slot_acknowledge & ~slot_busy;

  mau_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_target <= command_target;
    slot_way <= command_way;
    slot_index <= command_index;
    slot_stage <= staging;
  end

  assign slot_entry = slot_target == mau_pkg::TARGET_ENTRY;
  assign slot_action = slot_target == mau_pkg::TARGET_ACTION;
  assign slot_entry_valid = slot_stage[mau_pkg::ENTRY_VALID_BIT];
  assign slot_entry_index = slot_stage[mau_pkg::ENTRY_INDEX_LSB +: 11];

  // SLOT STATUS
  // Busy is kept on the core side and cleared only when the memory write is
  // done or a core reset drops the slot. Only a dropped slot marks the
  // error, because the config side can still be about to answer a slot
  // that completed just before the reset. The writes of edge 1 are held off
  // on an edge of the core reset, so such a slot is not complete there.
  assign slot_complete = (slot0 & ~slot_entry & ~slot_action & core_rst_n) | entry_done | action_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_busy <= 1'b0;
      slot_acknowledge <= 1'b0;
      if (slot_busy & ~slot_complete)
        slot_error <= 1'b1;
    end
    else begin
      if (slot_turn_next) begin
        slot_busy <= 1'b1;
        slot_acknowledge <= 1'b1;
        slot_error <= 1'b0;
      end
      else begin
        if (slot_complete)
          slot_busy <= 1'b0;
        if (~command_request)
          slot_acknowledge <= 1'b0;
      end
    end
  end

  // STATUS TO THE CONFIG SIDE
  // cfg_clk rises on clk edges through a clock gate, so the config side
  // samples the core's status registers as they stood before the edge.
  assign core_in_reset = ~core_rst_n;

  // INPUT CREDITS
  // in_ready is set one cycle ahead from the credits left after this edge.
  // A slot takes the cycle of one header and a dispatch credit when it has
  // work beyond edge 1.
  assign header_accept = in_valid & in_ready;
  assign dispatch_take = header_accept | (slot_turn & (slot_entry | slot_action));

  always_comb begin
    dispatch_credits_next = dispatch_credits;
    if (dispatch_take)
      dispatch_credits_next = dispatch_credits_next - 4'd1;
    if (dispatch_return)
      dispatch_credits_next = dispatch_credits_next + 4'd1;
  end

  always_comb begin
    header_credits_next = header_credits;
    if (header_accept)
      header_credits_next = header_credits_next - 5'd1;
    if (act_valid)
      header_credits_next = header_credits_next + 5'd1;
  end

  assign slot_turn_next = command_request & ~slot_acknowledge & ~slot_busy & (dispatch_credits_next != 4'd0);
  assign ready_next = (dispatch_credits_next != 4'd0) & (header_credits_next != 5'd0) & ~slot_turn_next;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dispatch_credits <= 4'd8;
      header_credits <= 5'd16;
      in_ready <= 1'b0;
      header_enable <= 4'd0;
      slot_turn <= 1'b0;
    end
    else begin
      dispatch_credits <= dispatch_credits_next;
      header_credits <= header_credits_next;
      in_ready <= ready_next;
      header_enable <= {4{ready_next}};
      slot_turn <= slot_turn_next;
    end
  end

  // EDGE 0
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      header0 <= 1'b0;
      header_write <= 4'd0;
      slot0 <= 1'b0;
    end
    else begin
      header0 <= header_accept;
      header_write <= {4{header_accept}};
      slot0 <= slot_turn;
    end
  end

  always_ff @(posedge clk) begin
    tenant0 <= in_tenant;
  end

  // KEY, HASH AND CONTEXT
  mau_lookup u_lookup (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .header_valid    (header0),
    .slot_valid      (slot0),
    .tenant          (tenant0),
    .slot_target     (slot_target),
    .slot_index      (slot_index),
    .slot_data       (slot_stage[101:0]),
    .key_sel         (key_sel),
    .key_write       (key_write),
    .key_cand        (key_cand),
    .lookup_header   (lookup_header),
    .lookup_slot     (lookup_slot),
    .lookup_tenant   (lookup_tenant),
    .lookup_key0     (lookup_key0),
    .lookup_key1     (lookup_key1),
    .lookup_hash0    (lookup_hash0),
    .lookup_hash1    (lookup_hash1),
    .lookup_context0 (lookup_context0),
    .lookup_context1 (lookup_context1)
  );

  // PROBE DISPATCH
  mau_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .lookup_header       (lookup_header),
    .lookup_slot         (lookup_slot),
    .lookup_tenant       (lookup_tenant),
    .lookup_key0         (lookup_key0),
    .lookup_key1         (lookup_key1),
    .lookup_hash0        (lookup_hash0),
    .lookup_hash1        (lookup_hash1),
    .lookup_context0     (lookup_context0),
    .lookup_context1     (lookup_context1),
    .slot_entry          (slot_entry),
    .slot_action         (slot_action),
    .slot_table          (slot_stage[mau_pkg::ENTRY_TABLE_BIT]),
    .fetch_credit_return (fetch_return),
    .probe_valid         (probe_valid),
    .probe_write         (probe_write),
    .probe_row           (probe_row),
    .probe_key           (probe_key),
    .probe_tenant        (probe_tenant),
    .probe_table         (probe_table),
    .hit_match           (hit_match),
    .hit_index           (hit_index),
    .result_valid        (result_valid),
    .result_header       (result_header),
    .result_action       (result_action),
    .result_tenant       (result_tenant),
    .result_hit          (result_hit),
    .result_index        (result_index),
    .result_action_base  (result_action_base),
    .result_action_limit (result_action_limit),
    .dispatch_return     (dispatch_return),
    .entry_done          (entry_done),
    .probe_collision     (probe_collision),
    .row_miss            (row_miss)
  );

  // ACTION FETCH
  mau_fetch u_fetch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .result_valid        (result_valid),
    .result_header       (result_header),
    .result_action       (result_action),
    .result_tenant       (result_tenant),
    .result_hit          (result_hit),
    .result_index        (result_index),
    .result_action_base  (result_action_base),
    .result_action_limit (result_action_limit),
    .slot_word           (slot_stage),
    .credit_return       (credit_return),
    .act_valid           (act_valid),
    .act_hit             (act_hit),
    .act_word0           (act_word0),
    .act_word1           (act_word1),
    .act_tenant          (act_tenant),
    .fetch_return        (fetch_return),
    .action_done         (action_done),
    .bank_collision      (bank_collision),
    .action_miss         (action_miss)
  );

  // MATCH SLICES
  mau_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .hdr_in_data       (in_header[511:0]),
    .hdr_in_enable     (header_enable[0]),
    .hdr_in_write      (header_write[0]),
    .key_sel           (key_sel),
    .key_write         (key_write),
    .key_cand          (key_cand[191:0]),
    .probe_valid       (probe_valid[0]),
    .probe_write       (probe_write[0]),
    .probe_way         (slot_way),
    .probe_row         (probe_row[0]),
    .probe_key         (probe_key[0]),
    .probe_tenant      (probe_tenant[0]),
    .probe_table       (probe_table[0]),
    .probe_entry_valid (slot_entry_valid),
    .probe_entry_index (slot_entry_index),
    .hit_match         (hit_match[0]),
    .hit_index         (hit_index[0]),
    .act_valid         (act_valid),
    .act_hit           (act_hit),
    .act_word0         (act_word0),
    .act_word1         (act_word1),
    .act_slice         (2'd0),
    .hdr_out_data      (slice_data[511:0]),
    .out_free          (slice_free[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  mau_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .hdr_in_data       (in_header[1023:512]),
    .hdr_in_enable     (header_enable[1]),
    .hdr_in_write      (header_write[1]),
    .key_sel           (key_sel),
    .key_write         (key_write),
    .key_cand          (key_cand[383:192]),
    .probe_valid       (probe_valid[1]),
    .probe_write       (probe_write[1]),
    .probe_way         (slot_way),
    .probe_row         (probe_row[1]),
    .probe_key         (probe_key[1]),
    .probe_tenant      (probe_tenant[1]),
    .probe_table       (probe_table[1]),
    .probe_entry_valid (slot_entry_valid),
    .probe_entry_index (slot_entry_index),
    .hit_match         (hit_match[1]),
    .hit_index         (hit_index[1]),
    .act_valid         (act_valid),
    .act_hit           (act_hit),
    .act_word0         (act_word0),
    .act_word1         (act_word1),
    .act_slice         (2'd1),
    .hdr_out_data      (slice_data[1023:512]),
    .out_free          (slice_free[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  mau_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .hdr_in_data       (in_header[1535:1024]),
    .hdr_in_enable     (header_enable[2]),
    .hdr_in_write      (header_write[2]),
    .key_sel           (key_sel),
    .key_write         (key_write),
    .key_cand          (key_cand[575:384]),
    .probe_valid       (probe_valid[2]),
    .probe_write       (probe_write[2]),
    .probe_way         (slot_way),
    .probe_row         (probe_row[2]),
    .probe_key         (probe_key[2]),
    .probe_tenant      (probe_tenant[2]),
    .probe_table       (probe_table[2]),
    .probe_entry_valid (slot_entry_valid),
    .probe_entry_index (slot_entry_index),
    .hit_match         (hit_match[2]),
    .hit_index         (hit_index[2]),
    .act_valid         (act_valid),
    .act_hit           (act_hit),
    .act_word0         (act_word0),
    .act_word1         (act_word1),
    .act_slice         (2'd2),
    .hdr_out_data      (slice_data[1535:1024]),
    .out_free          (slice_free[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  mau_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .hdr_in_data       (in_header[2047:1536]),
    .hdr_in_enable     (header_enable[3]),
    .hdr_in_write      (header_write[3]),
    .key_sel           (key_sel),
    .key_write         (key_write),
    .key_cand          (key_cand[767:576]),
    .probe_valid       (probe_valid[3]),
    .probe_write       (probe_write[3]),
    .probe_way         (slot_way),
    .probe_row         (probe_row[3]),
    .probe_key         (probe_key[3]),
    .probe_tenant      (probe_tenant[3]),
    .probe_table       (probe_table[3]),
    .probe_entry_valid (slot_entry_valid),
    .probe_entry_index (slot_entry_index),
    .hit_match         (hit_match[3]),
    .hit_index         (hit_index[3]),
    .act_valid         (act_valid),
    .act_hit           (act_hit),
    .act_word0         (act_word0),
    .act_word1         (act_word1),
    .act_slice         (2'd3),
    .hdr_out_data      (slice_data[2047:1536]),
    .out_free          (slice_free[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // OUTPUT STAGE
  // The top's tenant FIFO sees act_valid with the same two register delay
  // as the slices' result FIFOs, so all five hold the same state.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      act_valid_delay <= 2'b00;
    else
      act_valid_delay <= {act_valid_delay[0], act_valid};
  end

  always_ff @(posedge clk) begin
    act_tenant_delay[0] <= act_tenant;
    act_tenant_delay[1] <= act_tenant_delay[0];
  end

  mau_out_stage u_out_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .result_valid  (act_valid_delay[1]),
    .result_tenant (act_tenant_delay[1]),
    .slice_data    (slice_data),
    .slice_free    (slice_free),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_header    (out_header),
    .out_tenant    (out_tenant)
  );

  // COUNTERS
  mau_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .header_event    (header0),
    .probe_collision (probe_collision),
    .bank_collision  (bank_collision),
    .row_miss        (row_miss),
    .action_miss     (action_miss),
    .counters        (counters)
  );

endmodule
