// One 32-bit action ALU of a writable container.
module mau_slice_alu (
  input  logic        select_a,
  input  logic        select_b,
  input  logic        select_sum,
  input  logic        select_and,
  input  logic        select_or,
  input  logic        select_xor,
  input  logic        select_min,
  input  logic        select_max,
  input  logic        select_shl,
  input  logic        select_shr,
  input  logic        select_old,
  input  logic        subtract,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] old_value,
  output logic [31:0] result
);

  logic [32:0] sum;
  logic        less;
  logic [31:0] shift_in;
  logic [31:0] shifted;
  logic        take_a;
  logic        take_b;

  // ADDER
  // Subtract, min and max share the adder, and its carry out gives A < B.
  assign sum = {1'b0, operand_a} + {1'b0, operand_b ^ {32{subtract}}} + {32'd0, subtract};
  assign less = ~sum[32];

  // SHIFTER
  // A right shift runs through the left shifter with its bits reversed.
  assign shift_in = select_shr ? {<<{operand_a}} : operand_a;
  assign shifted = shift_in << operand_b[4:0];

  // RESULT SELECT
  // The selects are one-hot, so min and max fold into the A and B terms
  // instead of a mux behind the carry out.
  assign take_a = select_a | (select_min & less) | (select_max & ~less);
  assign take_b = select_b | (select_min & ~less) | (select_max & less);

  assign result = ({32{take_a}} & operand_a)
                | ({32{take_b}} & operand_b)
                | ({32{select_sum}} & sum[31:0])
                | ({32{select_and}} & (operand_a & operand_b))
                | ({32{select_or}} & (operand_a | operand_b))
                | ({32{select_xor}} & (operand_a ^ operand_b))
                | ({32{select_shl}} & shifted)
                | ({32{select_shr}} & {<<{shifted}})
                | ({32{select_old}} & old_value);

endmodule
