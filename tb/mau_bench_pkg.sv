// Stimulus of the testbench: random numbers, AXI requests and table plans.
package mau_bench_pkg;

  import mau_pkg::*;
  import mau_model_pkg::*;

  // RANDOM SOURCE
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function key_t key();
      return {next32(), next32(), next32()};
    endfunction

    function header_t header();
      header_t value;
      for (int c = 0; c < CONTAINERS; c++)
        value[32*c +: 32] = next32();
      return value;
    endfunction
  endclass

  // AXI REQUESTS
  class axi_request;
    int number;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] mask;               // read bits that are compared
    mau_command command;
    longint taken;
    bit done;
    bit lost;                        // a config reset cut it off
    logic [1:0] response;
    logic [31:0] read_data;
  endclass

  // TABLE PLANS
  class table_plan;
    int tenant;
    int table_number;
    bit enable;
    logic [10:0] row_base;
    logic [10:0] row_mask;
    logic [10:0] row_limit;
    logic [10:0] action_base;
    logic [10:0] action_limit;
    key_t hit_keys [$];
    int hit_rows [$];
    int hit_ways [$];
    int hit_indexes [$];
    key_t miss_keys [$];
    key_t forced_keys [$];

    function context_row_t context_row();
      context_row_t value;
      value = '0;
      value[CONTEXT_ROW_BASE_LSB +: 11] = row_base;
      value[CONTEXT_ROW_MASK_LSB +: 11] = row_mask;
      value[CONTEXT_ROW_LIMIT_LSB +: 11] = row_limit;
      value[CONTEXT_ACTION_BASE_LSB +: 11] = action_base;
      value[CONTEXT_ACTION_LIMIT_LSB +: 11] = action_limit;
      value[CONTEXT_ENABLE_BIT] = enable;
      return value;
    endfunction

    // Row of a key, or -1 for a row forced miss
    function int row_of(key_t key, logic [31:0] seed);
      logic [31:0] crc;
      logic [11:0] offset;
      logic [11:0] row;
      crc = crc32(seed, key);
      offset = {1'b0, crc[10:0] & row_mask};
      row = {1'b0, row_base} + offset;
      if (offset > {1'b0, row_limit} || row[11])
        return -1;
      return int'(row);
    endfunction
  endclass

endpackage
