// Eight-entry result FIFO, read at its pointer by the top's output stage.
module mau_out_buffer #(
  parameter int WIDTH = 512,
  parameter int READ_COPIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             result_valid,
  input  logic [WIDTH-1:0] result_data,
  input  logic             out_free,
  output logic             empty,
  output logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 8;
  localparam int COPY_WIDTH = WIDTH / READ_COPIES;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] read_select [READ_COPIES];
  logic [2:0]       write_pointer;
  logic [3:0]       count;

  // POINTERS
  // The FIFO pops on a free flop of the output stage alone, so the pointers
  // see no port of the top in the cycle it arrives.
  assign empty = count == 4'd0;
  assign pop = out_free & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      count <= 4'd0;
    end
    else begin
      if (result_valid)
        write_pointer <= write_pointer + 3'd1;

      if (result_valid & ~pop)
        count <= count + 4'd1;
      else if (pop & ~result_valid)
        count <= count - 4'd1;
    end
  end

  // The read pointer is one-hot and copied for each group of output bits,
  // so the read mux is one and-or deep behind a register of small fan-out.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < READ_COPIES; copy++) begin
      if (!rst_n)
        read_select[copy] <= DEPTH'(1);
      else if (pop)
        read_select[copy] <= {read_select[copy][DEPTH-2:0], read_select[copy][DEPTH-1]};
    end
  end

  // The fetch stage's credits bound the occupancy, so a result never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(result_valid & ~pop & (count == 4'd8)));
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    mau_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (result_valid & (write_pointer == 3'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= result_data;
    end

    assign entry[index] = data;
  end

  // READ MUX
  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_read
    logic [COPY_WIDTH-1:0] read_data;

    always_comb begin
      read_data = '0;
      for (int index = 0; index < DEPTH; index++) begin
        read_data = read_data | ({COPY_WIDTH{read_select[copy][index]}} & entry[index][copy*COPY_WIDTH +: COPY_WIDTH]);
      end
    end

    assign head_data[copy*COPY_WIDTH +: COPY_WIDTH] = read_data;
  end

endmodule
