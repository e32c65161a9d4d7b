// AXI4-Lite slave on the config clock with staging words and the write command.
module mau_config (
  input  logic           cfg_clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // AXI4-Lite
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // Core side
  output logic           command_request,
  output logic [2:0]     command_target,
  output logic [1:0]     command_way,
  output logic [10:0]    command_index,
  output logic [255:0]   staging,
  input  logic           slot_acknowledge,
  input  logic           slot_busy,
  input  logic           slot_error,
  input  logic           core_in_reset,
  input  logic [191:0]   counters
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h004;
  localparam logic [9:0] WORD_STAGE = 10'h008;
  localparam logic [9:0] WORD_COUNTER = 10'h010;

  logic [31:0] command_word;
  logic [31:0] stage_word [8];
  logic        write_ready;
  logic        read_ready;
  logic        command_issued;
  logic        last_error;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_accept;
  logic        command_write;
  logic        command_refused;
  logic [31:0] command_merged;
  logic [31:0] read_value;
  logic        command_gate_enable;
  logic        command_clk;

  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];

  // WRITE HANDSHAKE
  // Ready is registered and raised only after both valids were seen, so the
  // address and data handshakes always fall on the same edge.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n)
      write_ready <= 1'b0;
    else
      write_ready <= ~write_ready & s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid
                     & ~command_request & ~command_issued
                     & ~((write_word == WORD_COMMAND) & (slot_busy | slot_acknowledge));
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign command_write = write_accept & (write_word == WORD_COMMAND);

  // BYTE MERGE
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merge_bytes[8*byte_index +: 8] = strobe[byte_index] ? new_value[8*byte_index +: 8] : old_value[8*byte_index +: 8];
    end
  endfunction

  // STAGING WORDS
  for (genvar index = 0; index < 8; index++) begin : g_stage
    logic stage_write;
    logic stage_clk;

    assign stage_write = write_accept & (write_word == WORD_STAGE + 10'(index));

    mau_clock_gate u_clock_gate (
      .clk         (cfg_clk),
      .enable      (stage_write | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    logic [31:0] stage_data;

    always_ff @(posedge stage_clk) begin
      if (!rst_n)
        stage_data <= 32'd0;
      else
        stage_data <= merge_bytes(stage_data, s_axi_wdata, s_axi_wstrb);
    end

    assign stage_word[index] = stage_data;

    assign staging[32*index +: 32] = stage_word[index];
  end

  // COMMAND
  assign command_merged = merge_bytes(command_word, s_axi_wdata, s_axi_wstrb);
  assign command_refused = core_in_reset | (command_merged[18:17] == 2'b11);
  assign command_gate_enable = command_write | ~rst_n;

  mau_clock_gate u_command_gate (
    .clk         (cfg_clk),
    .enable      (command_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n)
      command_word <= 32'd0;
    else
      command_word <= command_merged;
  end

  assign command_target = command_word[18:16];
  assign command_way = command_word[13:12];
  assign command_index = command_word[10:0];

  // COMMAND HANDSHAKE AND WRITE RESPONSE
  // The request is held until the core acknowledges it. A request that meets
  // a core reset is dropped and answered at once, because the core does not
  // take commands while in reset.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      command_request <= 1'b0;
      command_issued <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      last_error <= 1'b0;
    end
    else begin
      if (s_axi_bvalid & s_axi_bready)
        s_axi_bvalid <= 1'b0;

      if (write_accept) begin
        if (command_write & ~command_refused) begin
          command_request <= 1'b1;
        end
        else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= command_write ? RESPONSE_SLVERR : RESPONSE_OKAY;
          if (command_write)
            last_error <= 1'b1;
        end
      end

      if (command_request) begin
        if (slot_acknowledge) begin
          command_request <= 1'b0;
          command_issued <= 1'b1;
        end
        else if (core_in_reset) begin
          command_request <= 1'b0;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESPONSE_SLVERR;
          last_error <= 1'b1;
        end
      end

      if (command_issued & ~slot_busy) begin
        command_issued <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= slot_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        last_error <= slot_error;
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (read_word == WORD_ID)
      read_value = mau_pkg::BLOCK_ID;
    if (read_word == WORD_STATUS)
      read_value = {29'd0, last_error, core_in_reset, command_request | slot_busy};
    if (read_word == WORD_COMMAND)
      read_value = command_word;
    for (int index = 0; index < 8; index++) begin
      if (read_word == WORD_STAGE + 10'(index))
        read_value = stage_word[index];
    end
    for (int index = 0; index < 6; index++) begin
      if (read_word == WORD_COUNTER + 10'(index))
        read_value = counters[32*index +: 32];
    end
  end

  // READ HANDSHAKE
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
    end
    else begin
      read_ready <= ~read_ready & s_axi_arvalid & ~s_axi_rvalid;

      if (s_axi_rvalid & s_axi_rready)
        s_axi_rvalid <= 1'b0;

      if (read_ready & s_axi_arvalid) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
      end
    end
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rresp = RESPONSE_OKAY;

endmodule
