// Sizes, formats and opcodes shared by the stage's units.
package mau_pkg;

  // SIZES
  localparam int CONTAINERS = 64;
  localparam int SLICES = 4;
  localparam int SLICE_CONTAINERS = 16;
  localparam int HEADER_BITS = 2048;
  localparam int SLICE_BITS = 512;
  localparam int TENANT_BITS = 6;
  localparam int KEY_BITS = 96;
  localparam int ROW_BITS = 11;
  localparam int LOCAL_ROW_BITS = 9;
  localparam int INDEX_BITS = 11;
  localparam int WAYS = 4;
  localparam int ACTION_BITS = 256;
  localparam int ENTRY_BITS = 128;
  localparam int CONTEXT_BITS = 64;

  // Writable containers per slice, local containers 0 to WRITABLE-1
  localparam int WRITABLE = 14;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] BLOCK_ID = 32'h4D41_5531;

  // ENTRY FIELDS
  localparam int ENTRY_TENANT_LSB = 96;
  localparam int ENTRY_TABLE_BIT = 102;
  localparam int ENTRY_VALID_BIT = 103;
  localparam int ENTRY_INDEX_LSB = 104;

  // CONTEXT FIELDS
  localparam int CONTEXT_ROW_BASE_LSB = 0;
  localparam int CONTEXT_ROW_MASK_LSB = 11;
  localparam int CONTEXT_ROW_LIMIT_LSB = 22;
  localparam int CONTEXT_ACTION_BASE_LSB = 33;
  localparam int CONTEXT_ACTION_LIMIT_LSB = 44;
  localparam int CONTEXT_ENABLE_BIT = 55;

  // INSTRUCTION FIELDS
  localparam int INSTRUCTION_BITS = 64;
  localparam int INSTRUCTION_VALID_BIT = 63;
  localparam int INSTRUCTION_DEST_LSB = 57;
  localparam int INSTRUCTION_OPCODE_LSB = 53;
  localparam int INSTRUCTION_SOURCE_A_LSB = 49;
  localparam int INSTRUCTION_B_IMMEDIATE_BIT = 48;
  localparam int INSTRUCTION_SOURCE_B_LSB = 44;

  // OPCODES
  localparam logic [3:0] OP_SET = 4'd0;
  localparam logic [3:0] OP_COPY = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_AND = 4'd4;
  localparam logic [3:0] OP_OR = 4'd5;
  localparam logic [3:0] OP_XOR = 4'd6;
  localparam logic [3:0] OP_MIN = 4'd7;
  localparam logic [3:0] OP_MAX = 4'd8;
  localparam logic [3:0] OP_SHL = 4'd9;
  localparam logic [3:0] OP_SHR = 4'd10;

  // COMMAND TARGETS
  localparam logic [2:0] TARGET_KEY_SELECT = 3'd0;
  localparam logic [2:0] TARGET_SEEDS = 3'd1;
  localparam logic [2:0] TARGET_CONTEXT0 = 3'd2;
  localparam logic [2:0] TARGET_CONTEXT1 = 3'd3;
  localparam logic [2:0] TARGET_ENTRY = 3'd4;
  localparam logic [2:0] TARGET_ACTION = 3'd5;

endpackage
