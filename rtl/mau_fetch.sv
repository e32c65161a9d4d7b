// Action remap, action banks and the action registers of edges 8 and 9.
module mau_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Edge 7 registers
  input  logic             result_valid,
  input  logic             result_header,
  input  logic             result_action,
  input  logic [5:0]       result_tenant,
  input  logic [1:0]       result_hit,
  input  logic [1:0][10:0] result_index,
  input  logic [1:0][10:0] result_action_base,
  input  logic [1:0][10:0] result_action_limit,

  // Slot data
  input  logic [255:0]     slot_word,

  // Output buffer credits
  input  logic             credit_return,

  // Edge 9 registers
  output logic             act_valid,
  output logic [1:0]       act_hit,
  output logic [255:0]     act_word0,
  output logic [255:0]     act_word1,
  output logic [5:0]       act_tenant,

  // Events
  output logic             fetch_return,
  output logic             action_done,
  output logic             bank_collision,
  output logic [1:0]       action_miss
);

  localparam int ITEM_BITS = 32;

  typedef struct packed {
    logic             header;
    logic             action;
    logic [5:0]       tenant;
    logic [1:0]       fetch;
    logic [1:0][10:0] address;
  } item_t;

  item_t            arrive_item;
  logic [1:0][11:0] address_sum;
  logic [1:0]       over_limit;

  logic [ITEM_BITS-1:0] queue_head;
  logic             queue_empty;
  logic             push;
  logic             pop;
  item_t            head;
  logic             head_valid;
  logic             head_collide;
  logic             second_pending;
  logic             out_credit_ok;
  logic [3:0]       out_credits;
  logic [3:0]       out_credits_next;
  logic             issue;
  logic             issue_first;
  logic             split;
  logic             item_done;
  logic [1:0]       now;

  logic [255:0]     bank_data [8];

  logic             record_valid;
  logic             record_done;
  logic             record_header;
  logic             record_action;
  logic [5:0]       record_tenant;
  logic [1:0]       record_now;
  logic [1:0]       record_fetch;
  logic [1:0][2:0]  record_bank;

  // ACTION REMAP
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_remap
    assign address_sum[table_index] = {1'b0, result_action_base[table_index]} + {1'b0, result_index[table_index]};
    assign over_limit[table_index] = result_index[table_index] > result_action_limit[table_index];

    assign arrive_item.fetch[table_index] = result_hit[table_index] & ~over_limit[table_index] & ~address_sum[table_index][11];
    assign arrive_item.address[table_index] = address_sum[table_index][10:0];
  end

  assign arrive_item.header = result_header;
  assign arrive_item.action = result_action;
  assign arrive_item.tenant = result_tenant;

  // FETCH QUEUE
  mau_queue #(
    .WIDTH (ITEM_BITS)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_data   (arrive_item),
    .pop         (pop),
    .empty       (queue_empty),
    .head_data   (queue_head)
  );

  assign head = queue_empty ? arrive_item : item_t'(queue_head);
  assign head_valid = ~queue_empty | result_valid;

  // ISSUE
  // Two fetches to one bank go out in two cycles, table 0 first. A header
  // takes an output buffer credit when its first fetch cycle issues.
  assign head_collide = head.fetch[0] & head.fetch[1] & (head.address[0][2:0] == head.address[1][2:0]);
  assign issue = head_valid & (second_pending | ~head.header | out_credit_ok);
  assign issue_first = issue & ~second_pending;
  assign split = issue_first & head_collide;
  assign item_done = issue & ~split;
  assign now[0] = issue_first & head.fetch[0];
  assign now[1] = issue & head.fetch[1] & (second_pending | ~head_collide);

  // Every item passes through an entry, and one that issues at once is
  // popped in the cycle that it is pushed. This keeps the late issue
  // decision off the entry clock gates.
  assign push = result_valid;
  assign pop = item_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_pending <= 1'b0;
    else
      second_pending <= split;
  end

  // OUTPUT BUFFER CREDITS
  always_comb begin
    out_credits_next = out_credits;
    if (issue_first & head.header)
      out_credits_next = out_credits_next - 4'd1;
    if (credit_return)
      out_credits_next = out_credits_next + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credits <= 4'd8;
      out_credit_ok <= 1'b1;
    end
    else begin
      out_credits <= out_credits_next;
      out_credit_ok <= out_credits_next != 4'd0;
    end
  end

  // ACTION BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       select0;
    logic       select1;
    logic       row_select1;
    logic [7:0] bank_row;

    assign select0 = now[0] & (head.address[0][2:0] == bank);
    assign select1 = now[1] & (head.address[1][2:0] == bank);

    // The row choice leaves out the issue decision, which arrives last. A
    // bank that is not enabled ignores its row.
    assign row_select1 = second_pending | ((head.address[1][2:0] == bank) & ((head.address[0][2:0] != bank) | ~head.fetch[0]));
    assign bank_row = row_select1 ? head.address[1][10:3] : head.address[0][10:3];

    // A slot that issues on the first edge of a core reset gets no
    // completion, so it must not write either.
    mau_sram_256x256 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .chip_enable  (select0 | select1),
      .write_enable (head.action & rst_n),
      .address      (bank_row),
      .write_data   (slot_word),
      .read_data    (bank_data[bank])
    );
  end

  // FETCH RECORD
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else
      record_valid <= issue;
  end

  always_ff @(posedge clk) begin
    record_done <= item_done;
    record_header <= head.header;
    record_action <= head.action;
    record_tenant <= head.tenant;
    record_now <= now;
    record_fetch <= head.fetch;
    record_bank[0] <= head.address[0][2:0];
    record_bank[1] <= head.address[1][2:0];
  end

  // ACTION REGISTERS
  logic word0_clk;
  logic word1_clk;

  mau_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (record_valid & record_header & record_now[0]),
    .test_enable (test_enable),
    .gated_clk   (word0_clk)
  );

  mau_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (record_valid & record_header & record_now[1]),
    .test_enable (test_enable),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    act_word0 <= bank_data[record_bank[0]];
  end

  always_ff @(posedge word1_clk) begin
    act_word1 <= bank_data[record_bank[1]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      act_valid <= 1'b0;
    else
      act_valid <= record_valid & record_done & record_header;
  end

  always_ff @(posedge clk) begin
    act_hit <= record_fetch;
    act_tenant <= record_tenant;
  end

  // EVENTS
  assign fetch_return = record_valid & record_done;
  assign action_done = record_valid & record_action;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_collision <= 1'b0;
      action_miss <= 2'b00;
    end
    else begin
      bank_collision <= split;
      action_miss <= {2{result_valid & result_header}} & result_hit & (over_limit | {address_sum[1][11], address_sum[0][11]});
    end
  end

endmodule
