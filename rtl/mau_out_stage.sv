// Output stage with two head registers between the result FIFOs and the header out port.
module mau_out_stage (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // Result FIFOs
  input  logic          result_valid,
  input  logic [5:0]    result_tenant,
  input  logic [2047:0] slice_data,
  output logic [3:0]    slice_free,
  output logic          credit_return,

  // Header out
  output logic          out_valid,
  input  logic          out_ready,
  output logic [2047:0] out_header,
  output logic [5:0]    out_tenant
);

  localparam int SELECT_COPIES = 65;
  localparam int CONTROL_COPY = 64;
  localparam int FREE_COPIES = 5;
  localparam int TOP_FREE = 4;

  // Registers that see out_ready in its own cycle
  logic [SELECT_COPIES-1:0] ready_select;
  logic                     ready_valid0;
  logic                     ready_valid1;
  logic [FREE_COPIES-1:0]   ready_free;

  logic                     tenant_empty;
  logic [5:0]               tenant_head;
  logic [2053:0]            load_data;
  logic [2053:0]            head0;
  logic [2053:0]            head1;

  logic                     select;
  logic                     selected_valid;
  logic                     target;
  logic                     load;
  logic                     load0;
  logic                     load1;
  logic                     valid0_hold;
  logic                     valid1_hold;
  logic                     valid0_taken;
  logic                     valid1_taken;
  logic                     free_hold;
  logic                     free_taken;

  // TENANT FIFO
  // The top's copy of the slices' result FIFOs. It pops on the top's own
  // free flop, and each pop returns a fetch credit.
  mau_out_buffer #(
    .WIDTH       (6),
    .READ_COPIES (1)
  ) u_tenant_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .result_valid (result_valid),
    .result_data  (result_tenant),
    .out_free     (ready_free[TOP_FREE]),
    .empty        (tenant_empty),
    .pop          (credit_return),
    .head_data    (tenant_head)
  );

  // CONTROL
  // Everything here comes from registers. out_ready only picks between the
  // next state with a transfer and the one without, and the reset is folded
  // into both of them.
  assign select = ready_select[CONTROL_COPY];
  assign selected_valid = select ? ready_valid1 : ready_valid0;
  assign target = select ^ selected_valid;
  assign load = ready_free[TOP_FREE] & ~tenant_empty;
  assign load0 = load & ~target;
  assign load1 = load & target;

  assign valid0_hold = rst_n & (ready_valid0 | load0);
  assign valid1_hold = rst_n & (ready_valid1 | load1);
  assign valid0_taken = rst_n & ((ready_valid0 & select) | load0);
  assign valid1_taken = rst_n & ((ready_valid1 & ~select) | load1);
  assign free_hold = ~(valid0_hold & valid1_hold);
  assign free_taken = ~(valid0_taken & valid1_taken);

  // SAME-CYCLE FLOPS
  // No clock gate here: each flop holds its state through the out_ready mux.
  always_ff @(posedge clk) begin
    ready_valid0 <= out_ready ? valid0_taken : valid0_hold;
    ready_valid1 <= out_ready ? valid1_taken : valid1_hold;
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      ready_select[copy] <= rst_n & (out_ready ? ready_select[copy] ^ selected_valid : ready_select[copy]);
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < FREE_COPIES; copy++) begin
      ready_free[copy] <= out_ready ? free_taken : free_hold;
    end
  end

  assign slice_free = ready_free[3:0];

  // HEAD REGISTERS
  // One gate for each slice's 512 bits and one for the tenant, on each head.
  assign load_data = {tenant_head, slice_data};

  for (genvar part = 0; part < 5; part++) begin : g_head
    localparam int LSB = 512 * part;
    localparam int WIDTH = part < 4 ? 512 : 6;

    logic             head0_clk;
    logic             head1_clk;
    logic [WIDTH-1:0] data0;
    logic [WIDTH-1:0] data1;

    mau_clock_gate u_head0_gate (
      .clk         (clk),
      .enable      (load0),
      .test_enable (test_enable),
      .gated_clk   (head0_clk)
    );

    mau_clock_gate u_head1_gate (
      .clk         (clk),
      .enable      (load1),
      .test_enable (test_enable),
      .gated_clk   (head1_clk)
    );

    always_ff @(posedge head0_clk) begin
      data0 <= load_data[LSB +: WIDTH];
    end

    always_ff @(posedge head1_clk) begin
      data1 <= load_data[LSB +: WIDTH];
    end

    assign head0[LSB +: WIDTH] = data0;
    assign head1[LSB +: WIDTH] = data1;
  end

  // OUTPUT MUX
  for (genvar copy = 0; copy < 64; copy++) begin : g_output
    assign out_header[32*copy +: 32] = ready_select[copy] ? head1[32*copy +: 32] : head0[32*copy +: 32];
  end

  assign out_tenant = select ? head1[2053:2048] : head0[2053:2048];
  assign out_valid = selected_valid;

endmodule
