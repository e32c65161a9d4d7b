// Result FIFO with two head registers read through a select-driven mux.
module mau_out_buffer #(
  parameter int WIDTH = 512,
  parameter int SELECT_COPIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             result_valid,
  input  logic [WIDTH-1:0] result_data,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             credit_return
);

  localparam int DEPTH = 8;
  localparam int SLICE_WIDTH = WIDTH / SELECT_COPIES;

  logic [SELECT_COPIES-1:0] select;
  logic             head_valid0;
  logic             head_valid1;
  logic [WIDTH-1:0] head0;
  logic [WIDTH-1:0] head1;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [3:0]       count;

  logic             selected_valid;
  logic             target;
  logic             target_free;
  logic             fifo_empty;
  logic             load;
  logic             pop;
  logic             push;
  logic [WIDTH-1:0] load_data;
  logic             head0_clk;
  logic             head1_clk;

  // CONTROL
  assign selected_valid = select[0] ? head_valid1 : head_valid0;

  // The load target and the FIFO moves use registered state only, so
  // out_ready never reaches a head or FIFO clock gate.
  assign target = selected_valid ? ~select[0] : select[0];
  assign target_free = ~(head_valid0 & head_valid1);
  assign fifo_empty = count == 4'd0;
  assign load = target_free & (result_valid | ~fifo_empty);
  assign pop = target_free & ~fifo_empty;
  assign push = result_valid & ~(target_free & fifo_empty);
  assign credit_return = load;

  // SELECT COPIES
  // out_ready arrives late, so it only picks between next states formed
  // from registered state, and the reset is folded into both of them.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    logic select_flop;
    logic select_hold;
    logic select_toggle;

    assign select_hold = rst_n & select_flop;
    assign select_toggle = rst_n & (select_flop ^ selected_valid);

    always_ff @(posedge clk) begin
      select_flop <= out_ready ? select_toggle : select_hold;
    end

    assign select[copy] = select_flop;
  end

  // HEAD VALID BITS
  logic set_valid0;
  logic set_valid1;
  logic hold_valid0;
  logic hold_valid1;
  logic ready_valid0;
  logic ready_valid1;

  assign set_valid0 = load & ~target;
  assign set_valid1 = load & target;
  assign hold_valid0 = rst_n & (set_valid0 | head_valid0);
  assign hold_valid1 = rst_n & (set_valid1 | head_valid1);
  assign ready_valid0 = rst_n & (set_valid0 | (head_valid0 & select[0]));
  assign ready_valid1 = rst_n & (set_valid1 | (head_valid1 & ~select[0]));

  always_ff @(posedge clk) begin
    head_valid0 <= out_ready ? ready_valid0 : hold_valid0;
    head_valid1 <= out_ready ? ready_valid1 : hold_valid1;
  end

  // FIFO POINTERS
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

  // FIFO ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    mau_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= result_data;
    end

    assign entry[index] = data;
  end

  // HEAD REGISTERS
  assign load_data = fifo_empty ? result_data : entry[read_pointer];

  mau_clock_gate u_head0_gate (
    .clk         (clk),
    .enable      (load & ~target),
    .test_enable (test_enable),
    .gated_clk   (head0_clk)
  );

  mau_clock_gate u_head1_gate (
    .clk         (clk),
    .enable      (load & target),
    .test_enable (test_enable),
    .gated_clk   (head1_clk)
  );

  always_ff @(posedge head0_clk) begin
    head0 <= load_data;
  end

  always_ff @(posedge head1_clk) begin
    head1 <= load_data;
  end

  // OUTPUT MUX
  assign out_valid = selected_valid;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_output
    assign out_data[copy*SLICE_WIDTH +: SLICE_WIDTH] = select[copy]
      ? head1[copy*SLICE_WIDTH +: SLICE_WIDTH]
      : head0[copy*SLICE_WIDTH +: SLICE_WIDTH];
  end

endmodule
