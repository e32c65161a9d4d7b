// Row remap, probe dispatch to the slices and hit collection, edges 3 to 7.
module mau_dispatch (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Edge 2 registers
  input  logic                  lookup_header,
  input  logic                  lookup_slot,
  input  logic [5:0]            lookup_tenant,
  input  logic [95:0]           lookup_key0,
  input  logic [95:0]           lookup_key1,
  input  logic [10:0]           lookup_hash0,
  input  logic [10:0]           lookup_hash1,
  input  logic [55:0]           lookup_context0,
  input  logic [55:0]           lookup_context1,

  // Slot data
  input  logic                  slot_entry,
  input  logic                  slot_action,
  input  logic                  slot_table,

  // Fetch credits
  input  logic                  fetch_credit_return,

  // Slices
  output logic [3:0]            probe_valid,
  output logic [3:0]            probe_write,
  output logic [3:0][8:0]       probe_row,
  output logic [3:0][95:0]      probe_key,
  output logic [3:0][5:0]       probe_tenant,
  output logic [3:0]            probe_table,
  input  logic [3:0][3:0]       hit_match,
  input  logic [3:0][43:0]      hit_index,

  // Edge 7 registers
  output logic                  result_valid,
  output logic                  result_header,
  output logic                  result_action,
  output logic [5:0]            result_tenant,
  output logic [1:0]            result_hit,
  output logic [1:0][10:0]      result_index,
  output logic [1:0][10:0]      result_action_base,
  output logic [1:0][10:0]      result_action_limit,

  // Events
  output logic                  dispatch_return,
  output logic                  entry_done,
  output logic                  probe_collision,
  output logic [1:0]            row_miss
);

  localparam int ITEM_BITS = 269;

  typedef struct packed {
    logic             header;
    logic             entry;
    logic             action;
    logic [5:0]       tenant;
    logic [1:0]       probe;
    logic [1:0][10:0] row;
    logic [1:0][95:0] key;
    logic [1:0][10:0] action_base;
    logic [1:0][10:0] action_limit;
  } item_t;

  typedef struct packed {
    logic             start;
    logic             done;
    logic             header;
    logic             entry;
    logic             action;
    logic [5:0]       tenant;
    logic [1:0]       send;
    logic [1:0][1:0]  slice;
    logic [1:0][10:0] action_base;
    logic [1:0][10:0] action_limit;
  } launch_t;

  item_t            arrive_item;
  logic             arrive_valid;
  logic [1:0][55:0] context_row;
  logic [1:0][10:0] hash;
  logic [1:0][10:0] offset;
  logic [1:0][11:0] row_sum;
  logic [1:0]       over_limit;
  logic [1:0]       row_enable;

  logic [ITEM_BITS-1:0] queue_head;
  logic             queue_empty;
  logic             push;
  logic             pop;
  item_t            head;
  logic             head_valid;
  logic             head_collide;
  logic             needs_fetch;
  logic             second_pending;
  logic             fetch_credit_ok;
  logic [3:0]       fetch_credits;
  logic [3:0]       fetch_credits_next;
  logic             issue;
  logic             issue_first;
  logic             split;
  logic             item_done;
  logic [1:0]       send;
  logic             send_entry;

  logic [3:0]       launch_valid;
  launch_t          launch [4];
  launch_t          launch_next;

  // REMAP
  assign context_row[0] = lookup_context0;
  assign context_row[1] = lookup_context1;
  assign hash[0] = lookup_hash0;
  assign hash[1] = lookup_hash1;

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_remap
    logic [10:0] row_base;
    logic [10:0] row_mask;
    logic [10:0] row_limit;

    assign row_base = context_row[table_index][mau_pkg::CONTEXT_ROW_BASE_LSB +: 11];
    assign row_mask = context_row[table_index][mau_pkg::CONTEXT_ROW_MASK_LSB +: 11];
    assign row_limit = context_row[table_index][mau_pkg::CONTEXT_ROW_LIMIT_LSB +: 11];
    assign row_enable[table_index] = context_row[table_index][mau_pkg::CONTEXT_ENABLE_BIT];

    // The limit check runs beside the addition, not after it.
    assign offset[table_index] = hash[table_index] & row_mask;
    assign row_sum[table_index] = {1'b0, row_base} + {1'b0, offset[table_index]};
    assign over_limit[table_index] = offset[table_index] > row_limit;

    assign arrive_item.probe[table_index] = lookup_header & row_enable[table_index] & ~over_limit[table_index] & ~row_sum[table_index][11];
    assign arrive_item.row[table_index] = row_sum[table_index][10:0];
    assign arrive_item.action_base[table_index] = context_row[table_index][mau_pkg::CONTEXT_ACTION_BASE_LSB +: 11];
    assign arrive_item.action_limit[table_index] = context_row[table_index][mau_pkg::CONTEXT_ACTION_LIMIT_LSB +: 11];
  end

  assign arrive_valid = lookup_header | lookup_slot;
  assign arrive_item.header = lookup_header;
  assign arrive_item.entry = lookup_slot & slot_entry;
  assign arrive_item.action = lookup_slot & slot_action;
  assign arrive_item.tenant = lookup_tenant;
  assign arrive_item.key[0] = lookup_key0;
  assign arrive_item.key[1] = lookup_key1;

  // DISPATCH QUEUE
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
  assign head_valid = ~queue_empty | arrive_valid;

  // ISSUE
  // An item issues whole in one cycle, except that two probes to one slice
  // go out in two, table 0 first. Only a header or an action slot goes on to
  // the fetch stage, so only they need its credit.
  assign head_collide = head.probe[0] & head.probe[1] & (head.row[0][10:9] == head.row[1][10:9]);
  assign needs_fetch = head.header | head.action;
  assign issue = head_valid & (second_pending | ~needs_fetch | fetch_credit_ok);
  assign issue_first = issue & ~second_pending;
  assign split = issue_first & head_collide;
  assign item_done = issue & ~split;
  assign send[0] = issue_first & head.probe[0];
  assign send[1] = issue & head.probe[1] & (second_pending | ~head_collide);
  assign send_entry = issue & head.entry;

  // Every item passes through an entry, and one that issues at once is
  // popped in the cycle that it is pushed. This keeps the late issue
  // decision off the entry clock gates.
  assign push = arrive_valid;
  assign pop = item_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_pending <= 1'b0;
    else
      second_pending <= split;
  end

  // FETCH CREDITS
  always_comb begin
    fetch_credits_next = fetch_credits;
    if (issue_first & needs_fetch)
      fetch_credits_next = fetch_credits_next - 4'd1;
    if (fetch_credit_return)
      fetch_credits_next = fetch_credits_next + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_credits <= 4'd8;
      fetch_credit_ok <= 1'b1;
    end
    else begin
      fetch_credits <= fetch_credits_next;
      fetch_credit_ok <= fetch_credits_next != 4'd0;
    end
  end

  // PROBE REGISTERS
  for (genvar slice = 0; slice < 4; slice++) begin : g_probe
    logic take0;
    logic take1;
    logic take_entry;

    assign take0 = send[0] & (head.row[0][10:9] == slice);
    assign take1 = send[1] & (head.row[1][10:9] == slice);
    assign take_entry = send_entry & (head.row[0][10:9] == slice);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        probe_valid[slice] <= 1'b0;
        probe_write[slice] <= 1'b0;
      end
      else begin
        probe_valid[slice] <= take0 | take1 | take_entry;
        probe_write[slice] <= take_entry;
      end
    end

    always_ff @(posedge clk) begin
      probe_row[slice] <= take1 ? head.row[1][8:0] : head.row[0][8:0];
      probe_key[slice] <= take1 ? head.key[1] : head.key[0];
      probe_tenant[slice] <= head.tenant;
      probe_table[slice] <= take1 | (head.entry & slot_table);
    end
  end

  // LAUNCH RECORDS
  // The slices never stall, so each result is paired with its probe by a
  // fixed delay of four edges.
  assign launch_next.start = issue_first;
  assign launch_next.done = item_done;
  assign launch_next.header = head.header;
  assign launch_next.entry = head.entry;
  assign launch_next.action = head.action;
  assign launch_next.tenant = head.tenant;
  assign launch_next.send = send;
  assign launch_next.slice[0] = head.row[0][10:9];
  assign launch_next.slice[1] = head.row[1][10:9];
  assign launch_next.action_base = head.action_base;
  assign launch_next.action_limit = head.action_limit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      launch_valid <= 4'd0;
    else
      launch_valid <= {launch_valid[2:0], issue};
  end

  always_ff @(posedge clk) begin
    launch[0] <= launch_next;
    for (int stage = 1; stage < 4; stage++) begin
      launch[stage] <= launch[stage - 1];
    end
  end

  // HIT REGISTERS
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_hit
    logic [3:0]  match;
    logic [43:0] way_index;
    logic [10:0] chosen;
    logic        load;
    logic        hit_clk;

    assign match = hit_match[launch[3].slice[table_index]];
    assign way_index = hit_index[launch[3].slice[table_index]];

    // LOWEST WAY WINS
    assign chosen = ({11{match[0]}} & way_index[10:0])
                  | ({11{~match[0] & match[1]}} & way_index[21:11])
                  | ({11{~match[0] & ~match[1] & match[2]}} & way_index[32:22])
                  | ({11{~match[0] & ~match[1] & ~match[2] & match[3]}} & way_index[43:33]);

    assign load = launch_valid[3] & (launch[3].send[table_index] | launch[3].start);

    mau_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (hit_clk)
    );

    // An action slot rides as a hit of table 0 at index 0, so its word
    // address is the action base that the lookup stage set to its index.
    logic        hit;
    logic [10:0] hit_way_index;

    always_ff @(posedge hit_clk) begin
      hit <= (launch[3].send[table_index] & (|match)) | ((table_index == 0) & launch[3].action);
      hit_way_index <= chosen;
    end

    assign result_hit[table_index] = hit;
    assign result_index[table_index] = hit_way_index;
  end

  logic item_clk;

  mau_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (launch_valid[3] & launch[3].done),
    .test_enable (test_enable),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    result_header <= launch[3].header;
    result_action <= launch[3].action;
    result_tenant <= launch[3].tenant;
    result_action_base <= launch[3].action_base;
    result_action_limit <= launch[3].action_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= launch_valid[3] & launch[3].done & (launch[3].header | launch[3].action);
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_return <= 1'b0;
      probe_collision <= 1'b0;
      row_miss <= 2'b00;
    end
    else begin
      dispatch_return <= item_done;
      probe_collision <= split;
      row_miss <= {2{lookup_header}} & row_enable & (over_limit | {row_sum[1][11], row_sum[0][11]});
    end
  end

  // An entry is in its macro once the slice has taken it at edge 4 and
  // written it at edge 5.
  assign entry_done = launch_valid[2] & launch[2].entry;

endmodule
