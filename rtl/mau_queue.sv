// Eight-entry FIFO of a pipeline queue, one clock gate per entry.
module mau_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [3:0]       count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end
    else begin
      if (pop)
        read_pointer <= read_pointer + 3'd1;

      if (push)
        write_pointer <= write_pointer + 3'd1;

      if (push & ~pop)
        count <= count + 4'd1;
      else if (pop & ~push)
        count <= count - 4'd1;
    end
  end

  assign empty = count == 4'd0;

  // Credits upstream bound the occupancy, so a push never meets a full queue.
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push & ~pop & (count == 4'd8)));
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    mau_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[index] = entry_data;
  end

  assign head_data = entry[read_pointer];

endmodule
