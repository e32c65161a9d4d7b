// Header FIFO of the slice's containers between the west edge and the ALUs.
module mau_slice_header_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         write,
  input  logic [511:0] write_data,
  input  logic         read,
  output logic [511:0] head
);

  localparam int DEPTH = 16;

  logic [511:0] entry [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic         head_clk;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end
    else begin
      if (write)
        write_pointer <= write_pointer + 4'd1;

      if (read)
        read_pointer <= read_pointer + 4'd1;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data;

    mau_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == 4'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[index] = data;
  end

  // HEAD REGISTER
  mau_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry[read_pointer];
  end

endmodule
