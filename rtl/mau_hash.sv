// Row hash of a 96-bit key, the low bits of a seeded CRC-32.
module mau_hash (
  input  logic [95:0] key,
  input  logic [31:0] seed,
  output logic [10:0] row_hash
);

  // Key bit 95 enters first, with no reflection and no final inversion.
  function automatic logic [31:0] crc(input logic [95:0] data, input logic [31:0] start);
    logic [31:0] remainder;
    logic        feedback;

    remainder = start;
    for (int index = 95; index >= 0; index--) begin
      feedback = remainder[31] ^ data[index];
      remainder = {remainder[30:0], 1'b0} ^ (feedback ? mau_pkg::CRC_POLYNOMIAL : 32'h0);
    end
    return remainder;
  endfunction

  function automatic logic [95:0] key_mask(input logic [4:0] hash_bit);
    logic [31:0] column;

    for (int index = 0; index < 96; index++) begin
      column = crc(96'd1 << index, 32'd0);
      key_mask[index] = column[hash_bit];
    end
  endfunction

  function automatic logic [31:0] seed_mask(input logic [4:0] hash_bit);
    logic [31:0] column;

    for (int index = 0; index < 32; index++) begin
      column = crc(96'd0, 32'd1 << index);
      seed_mask[index] = column[hash_bit];
    end
  endfunction

  // The CRC is linear, so each hash bit is the parity of the key and seed
  // bits that reach it. Writing it so gives a balanced tree rather than a
  // chain of 96 steps.
  for (genvar hash_bit = 0; hash_bit < 11; hash_bit++) begin : g_bit
    localparam logic [95:0] KEY_MASK = key_mask(hash_bit);
    localparam logic [31:0] SEED_MASK = seed_mask(hash_bit);

    assign row_hash[hash_bit] = (^(key & KEY_MASK)) ^ (^(seed & SEED_MASK));
  end

endmodule
