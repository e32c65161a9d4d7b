// Instruction choice and ALUs that rewrite the slice's writable containers.
module mau_slice_action
  import mau_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    act_valid,
  input  logic [1:0]              act_hit,
  input  logic [ACTION_BITS-1:0]  act_word0,
  input  logic [ACTION_BITS-1:0]  act_word1,
  input  logic [1:0]              act_slice,
  input  logic [SLICE_BITS-1:0]   head,
  output logic                    result_valid,
  output logic [SLICE_BITS-1:0]   result_data
);

  localparam int SLOTS = ACTION_BITS / INSTRUCTION_BITS;
  localparam int INSTRUCTIONS = 2 * SLOTS;

  // One-hot operation selects, decoded ahead of the ALU stage
  localparam int OPERATIONS = 12;
  localparam int SELECT_A = 0;
  localparam int SELECT_B = 1;
  localparam int SELECT_SUM = 2;
  localparam int SELECT_AND = 3;
  localparam int SELECT_OR = 4;
  localparam int SELECT_XOR = 5;
  localparam int SELECT_MIN = 6;
  localparam int SELECT_MAX = 7;
  localparam int SELECT_SHL = 8;
  localparam int SELECT_SHR = 9;
  localparam int SELECT_OLD = 10;
  localparam int SUBTRACT = 11;

  // Action registers
  logic                           action_valid;
  logic [1:0]                     action_hit;
  logic [2*ACTION_BITS-1:0]       action_words;
  logic                           action_clk;

  // Decoded instructions, index 4t+s for table t slot s
  logic [INSTRUCTION_BITS-1:0]    instruction [INSTRUCTIONS];
  logic [INSTRUCTIONS-1:0]        counts;
  logic [3:0]                     destination [INSTRUCTIONS];
  logic [OPERATIONS-1:0]          operation [INSTRUCTIONS];
  logic [31:0]                    operand_a [INSTRUCTIONS];
  logic [31:0]                    operand_b [INSTRUCTIONS];

  // Operand registers
  logic [SLICE_BITS-1:0]          header;
  logic [1:0]                     slice_number;
  logic [OPERATIONS-1:0]          chosen_operation [WRITABLE];
  logic [31:0]                    chosen_a [WRITABLE];
  logic [31:0]                    chosen_b [WRITABLE];
  logic                           operand_clk;

  // ACTION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      action_valid <= 1'b0;
    else
      action_valid <= act_valid;
  end

  mau_clock_gate u_action_gate (
    .clk         (clk),
    .enable      (act_valid),
    .test_enable (test_enable),
    .gated_clk   (action_clk)
  );

  always_ff @(posedge action_clk) begin
    action_hit <= act_hit;
    action_words <= {act_word1, act_word0};
  end

  // SLICE NUMBER
  // act_slice is tied by the top. It is registered here so that no port path
  // runs through the instruction choice.
  always_ff @(posedge clk) begin
    slice_number <= act_slice;
  end

  // INSTRUCTION DECODE
  // Operands are selected once per instruction and shared by every container
  // that the instruction may win, which keeps the 16:1 muxes off the
  // priority path.
  for (genvar slot = 0; slot < INSTRUCTIONS; slot++) begin : g_instruction
    localparam int TABLE = slot / SLOTS;

    logic [3:0] opcode;
    logic [3:0] source_a;
    logic [3:0] source_b;
    logic       b_immediate;

    assign instruction[slot] = action_words[slot*INSTRUCTION_BITS +: INSTRUCTION_BITS];
    assign destination[slot] = instruction[slot][INSTRUCTION_DEST_LSB +: 4];
    assign opcode = instruction[slot][INSTRUCTION_OPCODE_LSB +: 4];
    assign source_a = instruction[slot][INSTRUCTION_SOURCE_A_LSB +: 4];
    assign source_b = instruction[slot][INSTRUCTION_SOURCE_B_LSB +: 4];
    assign b_immediate = instruction[slot][INSTRUCTION_B_IMMEDIATE_BIT];

    assign counts[slot] = instruction[slot][INSTRUCTION_VALID_BIT]
                        & action_hit[TABLE]
                        & (instruction[slot][INSTRUCTION_DEST_LSB+4 +: 2] == slice_number);

    assign operation[slot][SELECT_A] = opcode == OP_COPY;
    assign operation[slot][SELECT_B] = opcode == OP_SET;
    assign operation[slot][SELECT_SUM] = (opcode == OP_ADD) | (opcode == OP_SUB);
    assign operation[slot][SELECT_AND] = opcode == OP_AND;
    assign operation[slot][SELECT_OR] = opcode == OP_OR;
    assign operation[slot][SELECT_XOR] = opcode == OP_XOR;
    assign operation[slot][SELECT_MIN] = opcode == OP_MIN;
    assign operation[slot][SELECT_MAX] = opcode == OP_MAX;
    assign operation[slot][SELECT_SHL] = opcode == OP_SHL;
    assign operation[slot][SELECT_SHR] = opcode == OP_SHR;
    assign operation[slot][SELECT_OLD] = opcode > OP_SHR;
    assign operation[slot][SUBTRACT] = (opcode == OP_SUB) | (opcode == OP_MIN) | (opcode == OP_MAX);

    assign operand_a[slot] = head[32*source_a +: 32];
    assign operand_b[slot] = b_immediate ? instruction[slot][31:0] : head[32*source_b +: 32];
  end

  // INSTRUCTION CHOICE
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= action_valid;
  end

  mau_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (action_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    header <= head;
  end

  for (genvar container = 0; container < WRITABLE; container++) begin : g_choice
    logic [INSTRUCTIONS-1:0] writes;
    logic [INSTRUCTIONS-1:0] winner;
    logic [OPERATIONS-1:0]   winner_operation;
    logic [31:0]             winner_a;
    logic [31:0]             winner_b;

    for (genvar slot = 0; slot < INSTRUCTIONS; slot++) begin : g_writes
      assign writes[slot] = counts[slot] & (destination[slot] == 4'(container));
    end

    // Table 1 before table 0 and slot 3 before slot 0, so the highest index wins
    always_comb begin
      winner = '0;
      for (int slot = INSTRUCTIONS - 1; slot >= 0; slot--) begin
        if (writes[slot] && winner == '0)
          winner[slot] = 1'b1;
      end
    end

    always_comb begin
      winner_operation = '0;
      winner_operation[SELECT_OLD] = ~|writes;
      winner_a = '0;
      winner_b = '0;
      for (int slot = 0; slot < INSTRUCTIONS; slot++) begin
        winner_operation = winner_operation | ({OPERATIONS{winner[slot]}} & operation[slot]);
        winner_a = winner_a | ({32{winner[slot]}} & operand_a[slot]);
        winner_b = winner_b | ({32{winner[slot]}} & operand_b[slot]);
      end
    end

    always_ff @(posedge operand_clk) begin
      chosen_operation[container] <= winner_operation;
      chosen_a[container] <= winner_a;
      chosen_b[container] <= winner_b;
    end
  end

  // OPERATION AND RESULT SELECT
  for (genvar container = 0; container < SLICE_CONTAINERS; container++) begin : g_result
    if (container < WRITABLE) begin : g_writable
      mau_slice_alu u_alu (
        .select_a   (chosen_operation[container][SELECT_A]),
        .select_b   (chosen_operation[container][SELECT_B]),
        .select_sum (chosen_operation[container][SELECT_SUM]),
        .select_and (chosen_operation[container][SELECT_AND]),
        .select_or  (chosen_operation[container][SELECT_OR]),
        .select_xor (chosen_operation[container][SELECT_XOR]),
        .select_min (chosen_operation[container][SELECT_MIN]),
        .select_max (chosen_operation[container][SELECT_MAX]),
        .select_shl (chosen_operation[container][SELECT_SHL]),
        .select_shr (chosen_operation[container][SELECT_SHR]),
        .select_old (chosen_operation[container][SELECT_OLD]),
        .subtract   (chosen_operation[container][SUBTRACT]),
        .operand_a  (chosen_a[container]),
        .operand_b  (chosen_b[container]),
        .old_value  (header[32*container +: 32]),
        .result     (result_data[32*container +: 32])
      );
    end
    else begin : g_fixed
      assign result_data[32*container +: 32] = header[32*container +: 32];
    end
  end

endmodule
