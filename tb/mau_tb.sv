// Self-checking testbench of the match-action stage against its reference model.
module mau_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mau_pkg::*;
  import mau_model_pkg::*;
  import mau_bench_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 24;
  localparam int DELAY_SHADOW = 16;       // cycles a stall may keep in_ready low after it ends
  localparam int SLOT_SWEEP_SPAN = 6;     // edges swept on each side of a core reset's first edge

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h010;
  localparam logic [11:0] ADDRESS_STAGE = 12'h020;
  localparam logic [11:0] ADDRESS_HEADERS = 12'h040;
  localparam logic [11:0] ADDRESS_COLLISIONS = 12'h044;
  localparam logic [11:0] ADDRESS_ROW_MISS0 = 12'h048;
  localparam logic [11:0] ADDRESS_ROW_MISS1 = 12'h04C;
  localparam logic [11:0] ADDRESS_ACTION_MISS0 = 12'h050;
  localparam logic [11:0] ADDRESS_ACTION_MISS1 = 12'h054;

  // PORTS
  logic clk;
  logic rst_n;
  logic cfg_phase;
  logic cfg_rst_n;
  logic in_valid;
  logic in_ready;
  logic [HEADER_BITS-1:0] in_header;
  logic [5:0] in_tenant;
  logic out_valid;
  logic out_ready;
  logic [HEADER_BITS-1:0] out_header;
  logic [5:0] out_tenant;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mau dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_phase     (cfg_phase),
    .cfg_rst_n     (cfg_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_header     (in_header),
    .in_tenant     (in_tenant),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_header    (out_header),
    .out_tenant    (out_tenant),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  bit trace;
  int errors;
  random_source rng;
  random_source header_rng;        // header contents, apart from the threads that program the stage
  random_source read_rng;          // counter reads in traffic, so that they leave the other draws alone
  mau_reference reference;
  mau_flow flow;

  // FABRIC CONFIG CLOCK
  // The fabric's config clock is clk divided by two; cfg_phase is high in the
  // clk cycle before each of its rising edges.
  logic fabric_clk;
  assign cfg_phase = ~fabric_clk;

  always @(posedge clk)
    fabric_clk <= ~fabric_clk;

  // HEADER STIMULUS
  header_t offer_header [$];
  logic [5:0] offer_tenant [$];
  int offer_percent;
  int out_ready_percent;
  bit offer_taken;

  // AXI MASTER
  axi_request write_queue [$];
  axi_request read_queue [$];
  axi_request write_current;
  axi_request read_current;
  axi_request write_answers [$];
  axi_request read_answers [$];
  bit address_sent;
  bit data_sent;
  int bready_percent;
  int rready_percent;
  int counter_read_percent;
  int traffic_reads;               // counter reads taken with headers in the stage
  int request_number;

  // MODEL STATE
  logic [31:0] staging_mirror [8];
  logic [31:0] staging_posted [8];
  logic [31:0] command_mirror;
  bit last_error;
  bit last_error_known;
  mau_command waiting_commands [$];
  mau_command tracked_commands [$];
  int command_number;
  int item_number;

  // PHASES
  int core_low;
  int core_high;
  bit core_resetting;
  bit core_started;
  int core_reset_edges;            // edges from rst_n to the core registers
  longint core_entered;            // first edge of the last core reset
  int config_low;
  int config_high;
  bit config_resetting;
  bit config_started;
  bit config_flushed;

  // MEASUREMENTS
  longint accept_log [$];
  longint transfer_log [$];
  int quiet_latency_max;
  int quiet_headers;
  int latency_max;
  logic ready_at_negedge;
  logic valid_at_negedge;
  logic [5:0] tenant_at_negedge;

  // TABLE PLANS
  table_plan plans [2][TENANTS];
  int tenants [$];
  logic [5:0] plan_key_select [2][3];
  logic [31:0] plan_seed [2];
  int ways_used [int];
  bit action_planned [ACTION_WORDS];
  int next_region [4];

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR test %s seed %0d cycle %0d: %s", test_name, seed, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic string describe_difference(header_t seen, header_t expected);
    string text = "";
    int shown = 0;
    for (int c = 0; c < CONTAINERS && shown < 4; c++) begin
      if (seen[32*c +: 32] !== expected[32*c +: 32]) begin
        text = {text, $sformatf(" container %0d seen %h expected %h;", c, seen[32*c +: 32], expected[32*c +: 32])};
        shown++;
      end
    end
    return text;
  endfunction

  // BETWEEN EDGES
  // Every output of the header side comes from a register, so it may change
  // only at a clk edge and never follows in_valid or out_ready.
  always @(negedge clk) begin
    ready_at_negedge = in_ready;
    valid_at_negedge = out_valid;
    tenant_at_negedge = out_tenant;
  end

  // INPUT DRIVERS
  // Inputs change 1 ps after the falling clk edge, header side first. Every
  // test thread has then made its changes for the cycle, and the random draws
  // come in one order. As separate processes at the edge, the drivers ran in an
  // order that the simulator chose, and it changed when the slices were netlists.
  always @(negedge clk) begin
    #1ps;

    // header and output
    if (in_valid !== 1'b1 || offer_taken) begin
      offer_taken = 1'b0;
      if (offer_header.size() != 0 && rng.chance(offer_percent)) begin
        in_valid = 1'b1;
        in_header = offer_header[0];
        in_tenant = offer_tenant[0];
      end else begin
        in_valid = 1'b0;
        in_header = rng.header();
        in_tenant = 6'(rng.next32());
      end
    end
    out_ready = rng.chance(out_ready_percent);

    // AXI requests, only after a rising edge of the fabric's config clock
    if (fabric_clk === 1'b1) begin
      if (cfg_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end else begin
        if (write_current == null && write_queue.size() != 0) begin
          write_current = write_queue.pop_front();
          address_sent = 1'b0;
          data_sent = 1'b0;
        end
        // counter reads in traffic
        if (read_current == null && read_queue.size() == 0 && test_mode === 1'b0
            && (!flow.empty() || offer_header.size() != 0) && read_rng.chance(counter_read_percent)) begin
          axi_request request;
          post_read(ADDRESS_HEADERS + 12'(4 * read_rng.below(COUNTERS)), '1, request);
        end
        if (read_current == null && read_queue.size() != 0)
          read_current = read_queue.pop_front();
        s_axi_awvalid = write_current != null && !address_sent;
        s_axi_wvalid = write_current != null && !data_sent;
        s_axi_arvalid = read_current != null;
        s_axi_awaddr = s_axi_awvalid ? write_current.address : 12'(rng.next32());
        s_axi_wdata = s_axi_wvalid ? write_current.data : rng.next32();
        s_axi_wstrb = s_axi_wvalid ? write_current.strobe : 4'(rng.next32());
        s_axi_araddr = s_axi_arvalid ? read_current.address : 12'(rng.next32());
        s_axi_bready = rng.chance(bready_percent);
        s_axi_rready = rng.chance(rready_percent);
      end
    end
  end

  // REGISTER MODEL
  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  function automatic bit core_in_reset();
    return rst_n !== 1'b1 || core_resetting;
  endfunction

  function automatic bit commands_busy();
    foreach (tracked_commands[i]) begin
      mau_command command = tracked_commands[i];
      if (command.state == COMMAND_PLACED)
        return 1'b1;
      if (command.state == COMMAND_WAITING && !command.lost && !command.answered)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address, output logic [31:0] mask);
    int word = int'(address[11:2]);
    mask = '1;
    case (word)
      0: return BLOCK_ID;
      1: begin
        mask = 32'h3 | (last_error_known ? 32'h4 : 32'h0);
        return {29'b0, last_error, core_in_reset(), commands_busy()};
      end
      4: return command_mirror;
      8, 9, 10, 11, 12, 13, 14, 15: return staging_mirror[word - 8];
      16, 17, 18, 19, 20, 21: return flow.counters.read(word - 16, cycle);
      default: return '0;
    endcase
  endfunction

  function automatic void prune_commands();
    for (int i = tracked_commands.size() - 1; i >= 0; i--) begin
      mau_command command = tracked_commands[i];
      if ((command.answered || command.lost)
          && (command.state == COMMAND_DONE || command.state == COMMAND_DROPPED || command.state == COMMAND_REJECTED))
        tracked_commands.delete(i);
    end
  endfunction

  function automatic void take_command(axi_request request);
    mau_command command = new();
    command.number = command_number++;
    command.value = command_mirror;
    command.staging = staging_mirror;
    command.taken = cycle;
    command.placed = -1;
    command.written = -1;
    request.command = command;
    if (commands_busy())
      fail($sformatf("COMMAND %h taken while an earlier command is busy", command.value));
    if (command.target() >= 3'd6) begin
      command.state = COMMAND_REJECTED;
    end else if (rst_n !== 1'b1 && core_low >= 10) begin
      command.state = COMMAND_REJECTED;
    end else begin
      command.state = COMMAND_WAITING;
      command.met_core_reset = rst_n !== 1'b1 || core_resetting || core_high < 12;
      waiting_commands.push_back(command);
    end
    tracked_commands.push_back(command);
  endfunction

  function automatic void write_taken(axi_request request);
    int word = int'(request.address[11:2]);
    request.taken = cycle;
    if (word != 4)
      foreach (waiting_commands[i])
        if (!waiting_commands[i].met_core_reset)
          fail($sformatf("write to %h taken while COMMAND %h waits for issue", request.address,
                         waiting_commands[i].value));
    if (word == 4) begin
      command_mirror = merge(command_mirror, request.data, request.strobe);
      take_command(request);
    end else if (word >= 8 && word <= 15) begin
      staging_mirror[word - 8] = merge(staging_mirror[word - 8], request.data, request.strobe);
    end
    write_answers.push_back(request);
  endfunction

  function automatic void read_taken(axi_request request);
    logic [31:0] model_mask;
    request.taken = cycle;
    if (request.address[11:2] inside {[16:21]} && !flow.empty())
      traffic_reads++;
    request.read_data = register_value(request.address, model_mask);
    request.mask &= model_mask;
    read_answers.push_back(request);
  endfunction

  function automatic void write_answered(logic [1:0] response);
    axi_request request;
    mau_command command;
    logic [1:0] expected;
    if (write_answers.size() == 0) begin
      fail("write response with no write outstanding");
      return;
    end
    request = write_answers.pop_front();
    command = request.command;
    expected = OKAY;
    if (command != null) begin
      case (command.state)
        COMMAND_REJECTED, COMMAND_DROPPED: expected = SLVERR;
        COMMAND_DONE: expected = OKAY;
        COMMAND_WAITING: begin
          expected = SLVERR;
          if (!command.met_core_reset)
            fail($sformatf("COMMAND %h answered before its slot entered the pipeline", command.value));
          else if (response === SLVERR) begin
            command.state = COMMAND_DROPPED;
            foreach (waiting_commands[i])
              if (waiting_commands[i] == command) begin
                waiting_commands.delete(i);
                break;
              end
          end
        end
        COMMAND_PLACED: begin
          fail($sformatf("COMMAND %h answered before its memory write at edge %0d", command.value, command.written));
        end
        default: ;
      endcase
      command.answered = 1'b1;
      if (trace)
        $display("TRACE %0d COMMAND %h answered %b, written at %0d, now %s", cycle, command.value, response,
                 command.written, command.state.name());
      last_error = response === SLVERR;
      last_error_known = 1'b1;
    end
    if (response !== expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", request.data, request.address, response, expected));
    request.response = response;
    request.done = 1'b1;
    prune_commands();
  endfunction

  function automatic void read_answered(logic [31:0] data, logic [1:0] response);
    axi_request request;
    if (read_answers.size() == 0) begin
      fail("read data with no read outstanding");
      return;
    end
    request = read_answers.pop_front();
    if (((data ^ request.read_data) & request.mask) !== 32'h0)
      fail($sformatf("read of %h gave %h, expected %h under mask %h", request.address, data, request.read_data, request.mask));
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", request.address, response));
    request.read_data = data;
    request.response = response;
    request.done = 1'b1;
  endfunction

  function automatic void lose_requests();
    foreach (write_answers[i]) begin
      write_answers[i].lost = 1'b1;
      write_answers[i].done = 1'b1;
      if (write_answers[i].command != null)
        write_answers[i].command.lost = 1'b1;
    end
    foreach (read_answers[i]) begin
      read_answers[i].lost = 1'b1;
      read_answers[i].done = 1'b1;
    end
    if (write_current != null) begin
      write_current.lost = 1'b1;
      write_current.done = 1'b1;
    end
    if (read_current != null) begin
      read_current.lost = 1'b1;
      read_current.done = 1'b1;
    end
    write_answers.delete();
    read_answers.delete();
    write_current = null;
    read_current = null;
    foreach (staging_mirror[n])
      staging_mirror[n] = '0;
    command_mirror = '0;
    last_error_known = 1'b0;

    // A command whose slot never showed is cleared with the AXI side.
    foreach (waiting_commands[i]) begin
      waiting_commands[i].lost = 1'b1;
      waiting_commands[i].state = COMMAND_DROPPED;
    end
    waiting_commands.delete();
    foreach (tracked_commands[i])
      tracked_commands[i].lost = 1'b1;
    prune_commands();
  endfunction

  // AXI MONITOR
  logic hold_bvalid;
  logic [1:0] hold_bresp;
  logic hold_rvalid;
  logic [31:0] hold_rdata;
  logic [1:0] hold_rresp;
  logic awvalid_before;
  logic wvalid_before;
  logic arvalid_before;
  logic bvalid_before;
  logic rvalid_before;

  function automatic void config_edge();
    bit window;
    if (cfg_rst_n !== 1'b1) begin
      config_low++;
      config_high = 0;
      if (config_low >= 4)
        config_resetting = 1'b1;
    end else begin
      if (config_low != 0)
        config_high = 1;
      else
        config_high++;
      config_low = 0;
    end
    window = config_low >= 5 || (config_resetting && config_high >= 1 && config_high <= 2);
    if (config_resetting && config_high >= 3) begin
      config_resetting = 1'b0;
      config_started = 1'b1;
      config_flushed = 1'b0;
    end
    if (!config_started && !window)
      return;

    if (window) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI side not quiet in config reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (!config_flushed) begin
        config_flushed = 1'b1;
        if (config_started)
          lose_requests();
      end
      hold_bvalid = 1'b0;
      hold_rvalid = 1'b0;
      return;
    end

    // handshake rules of the slave
    if (config_low != 0) begin
      hold_bvalid = 1'b0;
      hold_rvalid = 1'b0;
    end
    if (hold_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== hold_bresp))
      fail("bvalid fell or bresp changed before bready");
    if (hold_rvalid && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== hold_rdata || s_axi_rresp !== hold_rresp))
      fail("rvalid fell or rdata changed before rready");
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI handshake output unknown");
    // Every ready is a register raised after its valid was seen, so it never
    // leads the valid, and a response never comes without a request taken.
    if (s_axi_arready === 1'b1 && arvalid_before !== 1'b1)
      fail("arready high with no read address at the config edge before");
    if (s_axi_awready === 1'b1 && awvalid_before !== 1'b1)
      fail("awready high with no write address at the config edge before");
    if (s_axi_wready === 1'b1 && wvalid_before !== 1'b1)
      fail("wready high with no write data at the config edge before");
    if (s_axi_rvalid === 1'b1 && rvalid_before !== 1'b1 && read_answers.size() == 0)
      fail("rvalid rose with no read taken");
    if (s_axi_bvalid === 1'b1 && bvalid_before !== 1'b1 && write_answers.size() == 0)
      fail("bvalid rose with no write taken");

    hold_bvalid = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    hold_bresp = s_axi_bresp;
    hold_rvalid = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    hold_rdata = s_axi_rdata;
    hold_rresp = s_axi_rresp;

    // responses, then requests: a read taken with a write returns the old value
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
      write_answered(s_axi_bresp);
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
      read_answered(s_axi_rdata, s_axi_rresp);
    if (read_current != null && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      read_taken(read_current);
      read_current = null;
    end
    if (write_current != null) begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
        address_sent = 1'b1;
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
        data_sent = 1'b1;
      if (address_sent && data_sent) begin
        write_taken(write_current);
        write_current = null;
      end
    end
  endfunction

  // HEADER SIDE MONITOR
  typedef enum {PHASE_NORMAL, PHASE_ENTERING, PHASE_IN_RESET, PHASE_LEAVING} core_phase_t;

  function automatic core_phase_t core_phase();
    if (rst_n !== 1'b1) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low != 0)
        core_high = 1;
      else
        core_high++;
      core_low = 0;
    end
    if (core_low == core_reset_edges) begin
      core_resetting = 1'b1;
      return PHASE_ENTERING;
    end
    if (core_resetting && core_high == core_reset_edges) begin
      core_resetting = 1'b0;
      return PHASE_LEAVING;
    end
    if (core_resetting)
      return PHASE_IN_RESET;
    return PHASE_NORMAL;
  endfunction

  // A header may come out later than the model says only if a collision or
  // stall came shortly before it or during its passage, because the queues'
  // credit timing is free there; it may never come out earlier.
  function automatic void check_output(core_phase_t phase);
    mau_item item = flow.out_item();
    bit expected_valid = flow.out_valid();
    if (phase == PHASE_ENTERING && out_valid === 1'b0)
      return;
    if (out_valid === 1'b1 && !expected_valid) begin
      fail("out_valid high before the model has a result");
      return;
    end
    if (out_valid !== 1'b1 && expected_valid && (out_valid !== 1'b0 || flow.last_delay < item.accepted - DELAY_SHADOW)) begin
      fail($sformatf("out_valid %b, expected 1 for header %0d accepted at %0d", out_valid, item.number, item.accepted));
      return;
    end
    if (out_valid !== 1'b1)
      return;
    if (out_tenant !== item.tenant)
      fail($sformatf("header %0d: out_tenant %h, expected %h", item.number, out_tenant, item.tenant));
    if (out_header !== item.header)
      fail($sformatf("header %0d accepted at %0d:%s", item.number, item.accepted,
                     describe_difference(out_header, item.header)));
  endfunction

  function automatic void accept_header();
    mau_item item = new();
    mau_lookup lookup = reference.lookup(in_header, in_tenant);
    item.number = item_number++;
    item.tenant = in_tenant;
    item.header = lookup.header;
    item.probe_collision = lookup.probe_collision;
    item.bank_collision = lookup.bank_collision;
    item.row_miss = lookup.row_miss;
    item.action_miss = lookup.action_miss;
    if (lookup.unknown)
      fail({"bench fault: header touches memory never written: ", lookup.unknown_reason});
    flow.accept(item, cycle);
    accept_log.push_back(cycle);
    if (offer_header.size() != 0) begin
      void'(offer_header.pop_front());
      void'(offer_tenant.pop_front());
    end
    offer_taken = 1'b1;
    if (flow.dispatch_headers() > 8)
      fail($sformatf("%0d headers wait for dispatch, the queue holds 8", flow.dispatch_headers()));
    if (flow.buffered_headers(cycle) > 16)
      fail($sformatf("%0d headers in the header buffers, which hold 16", flow.buffered_headers(cycle)));
  endfunction

  function automatic void place_slot();
    mau_command command = waiting_commands.pop_front();
    mau_item item = new();
    command.state = COMMAND_PLACED;
    command.placed = cycle;
    reference.write(command);
    if (command.target() != TARGET_ENTRY && command.target() != TARGET_ACTION)
      command.written = cycle + 1;
    item.number = item_number++;
    item.is_slot = 1'b1;
    item.command = command;
    if (command.target() == TARGET_ENTRY || command.target() == TARGET_ACTION)
      flow.accept(item, cycle);
    if (trace)
      $display("TRACE %0d slot %0d placed for COMMAND %h taken at %0d", cycle, item.number, command.value, command.taken);
  endfunction

  // A slot whose memory write falls on the first edge of the core reset or
  // later writes nothing and is answered SLVERR, whatever its kind, and a
  // command still waiting for issue is dropped.
  function automatic void core_reset_hits();
    core_entered = cycle;
    foreach (tracked_commands[i]) begin
      mau_command command = tracked_commands[i];
      if (command.state == COMMAND_PLACED || (command.state == COMMAND_DONE && !command.answered)) begin
        if (command.written >= 0 && command.written < cycle) begin
          command.state = COMMAND_DONE;
        end else begin
          reference.swap(command);
          command.state = COMMAND_DROPPED;
        end
      end
      if (command.state == COMMAND_WAITING)
        command.state = COMMAND_DROPPED;
    end
    waiting_commands.delete();
    prune_commands();
    flow.flush(-1000);
    flow.counters.reset();
  endfunction

  function automatic void header_edge();
    core_phase_t phase = core_phase();
    mau_item transferred;
    bit accepted;
    flow.counters.advance(cycle);
    if (!core_started) begin
      if (phase == PHASE_ENTERING) begin
        core_started = 1'b1;
        core_reset_hits();
      end
      return;
    end

    if (in_ready !== ready_at_negedge || out_valid !== valid_at_negedge || out_tenant !== tenant_at_negedge)
      fail("in_ready, out_valid or out_tenant changed between clk edges");

    // output
    check_output(phase);
    transferred = flow.step(cycle, out_ready === 1'b1 && out_valid === 1'b1);
    if (transferred != null) begin
      int latency = int'(cycle - transferred.accepted);
      if (trace)
        $display("TRACE %0d header %0d accepted %0d dispatched %0d fetched %0d result %0d collisions %b%b",
                 cycle, transferred.number, transferred.accepted, transferred.dispatched, transferred.fetched,
                 transferred.result_edge, transferred.probe_collision, transferred.bank_collision);
      transfer_log.push_back(cycle);
      if (latency > latency_max)
        latency_max = latency;
      if (transferred.quiet) begin
        quiet_headers++;
        if (latency > quiet_latency_max)
          quiet_latency_max = latency;
      end
    end

    // input
    accepted = in_valid === 1'b1 && in_ready === 1'b1;
    case (phase)
      PHASE_IN_RESET: begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b and out_valid %b in core reset", in_ready, out_valid));
      end
      PHASE_NORMAL: begin
        if (in_ready === 1'b0) begin
          if (waiting_commands.size() != 0)
            place_slot();
          else if (cycle - flow.last_delay > DELAY_SHADOW)
            fail("in_ready low with no command, collision or stall to explain it");
        end else if (in_ready !== 1'b1) begin
          fail("in_ready unknown");
        end
        if (accepted)
          accept_header();
      end
      default: begin
        if (accepted)
          accept_header();
      end
    endcase

    // commands
    foreach (tracked_commands[i]) begin
      mau_command command = tracked_commands[i];
      if (command.state == COMMAND_PLACED && command.written >= 0 && command.written <= cycle)
        command.state = COMMAND_DONE;
    end
    if (phase == PHASE_ENTERING)
      core_reset_hits();
  endfunction

  always @(posedge clk) begin
    bit cfg_edge_now;
    cfg_edge_now = fabric_clk === 1'b0;
    cycle++;
    if (trace)
      $display("TRACE %0d rst_n %b cfg_rst_n %b cfg_phase %b in %b%b out %b%b aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %h",
               cycle, rst_n, cfg_rst_n, cfg_phase, in_valid, in_ready, out_valid, out_ready,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp,
               s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rdata);
    header_edge();
    if (cfg_edge_now) begin
      config_edge();
      awvalid_before = s_axi_awvalid;
      wvalid_before = s_axi_wvalid;
      arvalid_before = s_axi_arvalid;
      bvalid_before = s_axi_bvalid;
      rvalid_before = s_axi_rvalid;
    end
    if (cycle > watchdog_cycles) begin
      $display("BENCH ERROR test %s: watchdog at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // HANDSHAKE ASSERTIONS
  property output_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !core_started || core_resetting)
      out_valid && !out_ready |=> out_valid && $stable(out_header) && $stable(out_tenant);
  endproperty

  property input_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !core_started || core_resetting)
      in_valid && !in_ready |=> in_valid && $stable(in_header) && $stable(in_tenant);
  endproperty

  assert property (output_held) else fail("out_valid fell or the output changed before out_ready");
  assert property (input_held) else fail("bench fault: offer withdrawn before in_ready");

  // AXI REQUESTS
  task automatic post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output axi_request request);
    request = new();
    request.number = request_number++;
    request.write = 1'b1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    write_queue.push_back(request);
  endtask

  task automatic post_read(logic [11:0] address, logic [31:0] mask, output axi_request request);
    request = new();
    request.number = request_number++;
    request.address = address;
    request.mask = mask;
    read_queue.push_back(request);
  endtask

  task automatic wait_done(axi_request request);
    while (!request.done)
      @(negedge clk);
  endtask

  task automatic wait_taken(axi_request request);
    while (request.taken == 0 && !request.done)
      @(negedge clk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_request request;
    post_write(address, data, strobe, request);
    wait_done(request);
  endtask

  task automatic read_register(logic [11:0] address, logic [31:0] mask = '1);
    axi_request request;
    post_read(address, mask, request);
    wait_done(request);
  endtask

  task automatic stage(int number, logic [31:0] value);
    axi_request request;
    if (staging_posted[number] === value)
      return;
    staging_posted[number] = value;
    post_write(ADDRESS_STAGE + 12'(4 * number), value, 4'hF, request);
  endtask

  task automatic send_command(logic [2:0] target, int index, int way, bit wait_answer, output axi_request request);
    logic [31:0] value = {13'b0, target, 2'b0, 2'(way), 1'b0, 11'(index)};
    post_write(ADDRESS_COMMAND, value, 4'hF, request);
    if (wait_answer)
      wait_done(request);
  endtask

  // PROGRAMMING
  task automatic program_key_select(bit wait_answer = 1'b1);
    axi_request request;
    for (int t = 0; t < 2; t++)
      stage(t, {10'b0, plan_key_select[t][2], 2'b0, plan_key_select[t][1], 2'b0, plan_key_select[t][0]});
    send_command(TARGET_KEY_SELECT, 0, 0, wait_answer, request);
  endtask

  task automatic program_seeds(bit wait_answer = 1'b1);
    axi_request request;
    stage(0, plan_seed[0]);
    stage(1, plan_seed[1]);
    send_command(TARGET_SEEDS, 0, 0, wait_answer, request);
  endtask

  task automatic program_context(table_plan plan, bit wait_answer = 1'b1);
    axi_request request;
    context_row_t row = plan.context_row();
    stage(0, row[31:0]);
    stage(1, row[63:32]);
    send_command(plan.table_number == 0 ? TARGET_CONTEXT0 : TARGET_CONTEXT1, plan.tenant, 0, wait_answer, request);
  endtask

  function automatic entry_t make_entry(key_t key, int tenant, int table_number, bit valid, int index);
    entry_t value = '0;
    value[KEY_BITS-1:0] = key;
    value[ENTRY_TENANT_LSB +: 6] = 6'(tenant);
    value[ENTRY_TABLE_BIT] = 1'(table_number);
    value[ENTRY_VALID_BIT] = valid;
    value[ENTRY_INDEX_LSB +: 11] = 11'(index);
    return value;
  endfunction

  task automatic program_entry(int row, int way, entry_t value, bit wait_answer, output axi_request request);
    for (int n = 0; n < 4; n++)
      stage(n, value[32*n +: 32]);
    send_command(TARGET_ENTRY, row, way, wait_answer, request);
  endtask

  task automatic program_action(int address, action_t value, bit wait_answer, output axi_request request);
    for (int n = 0; n < 8; n++)
      stage(n, value[32*n +: 32]);
    send_command(TARGET_ACTION, address, 0, wait_answer, request);
  endtask

  function automatic action_t random_action();
    action_t value = '0;
    logic [63:0] instruction;
    for (int s = 0; s < 4; s++) begin
      instruction = '0;
      instruction[INSTRUCTION_VALID_BIT] = rng.chance(85);
      instruction[INSTRUCTION_DEST_LSB +: 6] = rng.chance(80) ? 6'({2'(rng.below(4)), 4'(rng.below(WRITABLE))})
                                                               : 6'(rng.below(64));
      instruction[INSTRUCTION_OPCODE_LSB +: 4] = rng.chance(85) ? 4'(rng.below(11)) : 4'(rng.range(11, 15));
      instruction[INSTRUCTION_SOURCE_A_LSB +: 4] = 4'(rng.below(16));
      instruction[INSTRUCTION_B_IMMEDIATE_BIT] = rng.chance(50);
      instruction[INSTRUCTION_SOURCE_B_LSB +: 4] = 4'(rng.below(16));
      instruction[31:0] = rng.chance(30) ? 32'(rng.below(40)) : rng.next32();
      value[64*s +: 64] = instruction;
    end
    return value;
  endfunction

  // TABLE PLANS
  function automatic table_plan new_plan(int tenant, int table_number, int row_base, int row_mask, int row_limit,
                                         int action_base, int action_limit, bit enable = 1'b1);
    table_plan plan = new();
    plan.tenant = tenant;
    plan.table_number = table_number;
    plan.row_base = 11'(row_base);
    plan.row_mask = 11'(row_mask);
    plan.row_limit = 11'(row_limit);
    plan.action_base = 11'(action_base);
    plan.action_limit = 11'(action_limit);
    plan.enable = enable;
    plans[table_number][tenant] = plan;
    return plan;
  endfunction

  // Adds a key that hits, optionally at a chosen row; returns 0 if none was found.
  function automatic bit add_hit(table_plan plan, int index, int wanted_row = -1);
    key_t key;
    int row;
    for (int attempt = 0; attempt < 6000; attempt++) begin
      key = rng.key();
      row = plan.row_of(key, plan_seed[plan.table_number]);
      if (row < 0) begin
        if (plan.forced_keys.size() < 8)
          plan.forced_keys.push_back(key);
        continue;
      end
      if (wanted_row >= 0 && row != wanted_row)
        continue;
      if (!ways_used.exists(row))
        ways_used[row] = 0;
      if (ways_used[row] >= WAYS)
        continue;
      plan.hit_keys.push_back(key);
      plan.hit_rows.push_back(row);
      plan.hit_ways.push_back(ways_used[row]);
      plan.hit_indexes.push_back(index);
      ways_used[row]++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Writes the context, the entries of every reachable row and the action words in reach.
  task automatic program_plan(table_plan plan);
    axi_request request;
    int row;
    int used [int];
    if (plans[plan.table_number][plan.tenant] == null)
      plans[plan.table_number][plan.tenant] = plan;
    program_context(plan);
    if (!plan.enable)
      return;
    foreach (plan.hit_keys[i])
      program_entry(plan.hit_rows[i], plan.hit_ways[i],
                    make_entry(plan.hit_keys[i], plan.tenant, plan.table_number, 1'b1, plan.hit_indexes[i]), 1'b1, request);
    for (int i = 0; i < 4; i++)
      plan.miss_keys.push_back(rng.key());
    for (int offset = 0; offset < ROWS; offset++) begin
      if ((offset & ~int'(plan.row_mask)) != 0 || offset > int'(plan.row_limit))
        continue;
      row = int'(plan.row_base) + offset;
      if (row >= ROWS)
        continue;
      if (!ways_used.exists(row))
        ways_used[row] = 0;
      while (ways_used[row] < WAYS) begin
        entry_t filler;
        if (plan.hit_keys.size() != 0 && rng.chance(60)) begin
          // same key under another tenant or table never hits
          int pick = rng.below(plan.hit_keys.size());
          if (rng.chance(50))
            filler = make_entry(plan.hit_keys[pick], plan.tenant ^ 1, plan.table_number, 1'b1, rng.below(16));
          else
            filler = make_entry(plan.hit_keys[pick], plan.tenant, 1 - plan.table_number, 1'b1, rng.below(16));
        end else if (plan.hit_keys.size() != 0 && rng.chance(30)) begin
          // a lower way of the same key always wins
          int pick = rng.below(plan.hit_keys.size());
          filler = make_entry(plan.hit_keys[pick], plan.tenant, plan.table_number, 1'b1,
                              (plan.hit_indexes[pick] + 1) % (int'(plan.action_limit) + 1));
        end else begin
          filler = make_entry(rng.key(), plan.tenant, plan.table_number, 1'b0, rng.below(16));
        end
        program_entry(row, ways_used[row], filler, 1'b1, request);
        ways_used[row]++;
      end
    end
    for (int index = 0; index <= int'(plan.action_limit) && index < 64; index++) begin
      int address = int'(plan.action_base) + index;
      if (address >= ACTION_WORDS || action_planned[address])
        continue;
      action_planned[address] = 1'b1;
      program_action(address, random_action(), 1'b1, request);
    end
  endtask

  // Writes the action word of every hit index inside the limit that program_plan left out.
  task automatic program_hit_actions(table_plan plan);
    axi_request request;
    foreach (plan.hit_indexes[i]) begin
      int address = int'(plan.action_base) + plan.hit_indexes[i];
      if (plan.hit_indexes[i] > int'(plan.action_limit) || address >= ACTION_WORDS || action_planned[address])
        continue;
      action_planned[address] = 1'b1;
      program_action(address, random_action(), 1'b1, request);
    end
  endtask

  task automatic choose_key_select();
    int picked [$];
    int container;
    while (picked.size() < 6) begin
      container = rng.below(CONTAINERS);
      if (!(container inside {picked}))
        picked.push_back(container);
    end
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < 3; k++)
        plan_key_select[t][k] = 6'(picked[3*t + k]);
  endtask

  task automatic reset_plans();
    foreach (plans[t, n])
      plans[t][n] = null;
    tenants.delete();
    ways_used.delete();
    foreach (action_planned[a])
      action_planned[a] = 1'b0;
    foreach (next_region[s])
      next_region[s] = 8 * rng.below(8);
  endtask

  // Slice modes: 0 tables in different slices, 1 in one slice, 2 either.
  // Bank modes: 0 random action words, 1 every action word in bank 0.
  task automatic build_scenario(int tenant_count, int slice_mode, int bank_mode, int keys_per_table);
    int tenant;
    int slice [2];
    reset_plans();
    choose_key_select();
    plan_seed[0] = rng.next32();
    plan_seed[1] = rng.next32();
    program_key_select();
    program_seeds();
    while (tenants.size() < tenant_count) begin
      tenant = rng.below(TENANTS);
      if (tenant inside {tenants})
        continue;
      tenants.push_back(tenant);
    end
    foreach (tenants[i]) begin
      int mode = slice_mode == 2 ? rng.below(2) : slice_mode;
      slice[0] = rng.below(4);
      slice[1] = mode == 1 ? slice[0] : (slice[0] + 1 + rng.below(3)) % 4;
      for (int t = 0; t < 2; t++) begin
        table_plan plan;
        int base = 512 * slice[t] + next_region[slice[t]];
        int action_base = bank_mode == 1 ? 8 * rng.below(6) : rng.below(40);
        next_region[slice[t]] += 8;
        plan = new_plan(tenants[i], t, base, 3, 3, action_base, 15);
        for (int k = 0; k < keys_per_table; k++) begin
          int index;
          case (bank_mode)
            1: index = 8 * rng.below(2);
            // Key k of each table fetches from bank k mod 8, so a header's two banks are independent and uniform.
            2: index = ((k - action_base) & 7) + 8 * rng.below(2);
            default: index = rng.below(16);
          endcase
          void'(add_hit(plan, index));
        end
        program_plan(plan);
      end
    end
  endtask

  // HEADERS
  // Headers draw from their own source, because a traffic thread runs beside
  // a programming thread and the two resume at one edge in either order.
  function automatic header_t build_header(key_t key0, key_t key1);
    header_t header = header_rng.header();
    key_t keys [2];
    keys[0] = key0;
    keys[1] = key1;
    for (int t = 0; t < 2; t++) begin
      header[32*int'(plan_key_select[t][0]) +: 32] = keys[t][95:64];
      header[32*int'(plan_key_select[t][1]) +: 32] = keys[t][63:32];
      header[32*int'(plan_key_select[t][2]) +: 32] = keys[t][31:0];
    end
    return header;
  endfunction

  function automatic key_t pick_key(table_plan plan, int hit_percent);
    if (plan.hit_keys.size() != 0 && header_rng.chance(hit_percent))
      return plan.hit_keys[header_rng.below(plan.hit_keys.size())];
    if (plan.forced_keys.size() != 0 && header_rng.chance(20))
      return plan.forced_keys[header_rng.below(plan.forced_keys.size())];
    if (plan.miss_keys.size() != 0 && header_rng.chance(50))
      return plan.miss_keys[header_rng.below(plan.miss_keys.size())];
    return header_rng.key();
  endfunction

  function automatic void offer(header_t header, int tenant);
    offer_header.push_back(header);
    offer_tenant.push_back(6'(tenant));
  endfunction

  function automatic void offer_random(int hit_percent);
    int tenant = tenants[header_rng.below(tenants.size())];
    offer(build_header(pick_key(plans[0][tenant], hit_percent), pick_key(plans[1][tenant], hit_percent)), tenant);
  endfunction

  // Keeps a header offered every cycle until the count is reached.
  task automatic run_traffic(int count, int hit_percent);
    for (int i = 0; i < count; i++) begin
      while (offer_header.size() >= 4)
        @(negedge clk);
      offer_random(hit_percent);
    end
  endtask

  task automatic drain_offers();
    while (offer_header.size() != 0 || in_valid === 1'b1)
      @(negedge clk);
  endtask

  task automatic wait_quiet();
    int calm = 0;
    drain_offers();
    while (calm < QUIET_CYCLES) begin
      @(negedge clk);
      if (flow.empty() && offer_header.size() == 0 && write_queue.size() == 0 && write_current == null
          && write_answers.size() == 0 && read_queue.size() == 0 && read_current == null
          && read_answers.size() == 0 && waiting_commands.size() == 0 && !commands_busy())
        calm++;
      else
        calm = 0;
    end
  endtask

  // Looks up every key that should hit, one table at a time.
  task automatic check_all_flows();
    foreach (tenants[i]) begin
      int tenant = tenants[i];
      for (int t = 0; t < 2; t++) begin
        table_plan plan = plans[t][tenant];
        table_plan other = plans[1 - t][tenant];
        foreach (plan.hit_keys[k]) begin
          while (offer_header.size() >= 4)
            @(negedge clk);
          if (t == 0)
            offer(build_header(plan.hit_keys[k], pick_key(other, 0)), tenant);
          else
            offer(build_header(pick_key(other, 0), plan.hit_keys[k]), tenant);
        end
      end
    end
    wait_quiet();
  endtask

  task automatic check_counters();
    read_register(ADDRESS_HEADERS);
    read_register(ADDRESS_COLLISIONS);
    read_register(ADDRESS_ROW_MISS0);
    read_register(ADDRESS_ROW_MISS1);
    read_register(ADDRESS_ACTION_MISS0);
    read_register(ADDRESS_ACTION_MISS1);
    read_register(ADDRESS_STATUS);
  endtask

  // RESETS
  task automatic pulse_resets(bit core, bit config_side, int cycles = RESET_CYCLES);
    if (core)
      rst_n = 1'b0;
    if (config_side) begin
      cfg_rst_n = 1'b0;
      write_queue.delete();
      read_queue.delete();
      foreach (staging_posted[n])
        staging_posted[n] = '0;
    end
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_low != 0 || core_resetting || core_high < 6)
      @(negedge clk);
  endtask

  task automatic wait_config_ready();
    while (!config_started || config_resetting || cfg_rst_n !== 1'b1)
      @(negedge clk);
  endtask

  // Resets at the start; the order gives each reset alone from a random state.
  task automatic start_resets(int order);
    repeat (2)
      @(negedge clk);
    case (order)
      1: begin
        pulse_resets(1'b0, 1'b1);
        repeat (6)
          @(negedge clk);
        pulse_resets(1'b1, 1'b0);
      end
      2: begin
        pulse_resets(1'b1, 1'b0);
        repeat (6)
          @(negedge clk);
        pulse_resets(1'b0, 1'b1);
      end
      default: pulse_resets(1'b1, 1'b1);
    endcase
    wait_core_ready();
    wait_config_ready();
  endtask

  // HASH KNOWN ANSWERS
  // The expected values come from a byte-table CRC-32/MPEG-2 in Python,
  // written apart from the model, which gives the standard check value
  // 0376E6E7 for "123456789". Each key goes in as 12 bytes from bits 95:88
  // down, with the seed as start value and no final inversion. The first seed
  // is FFFFFFFF run back through three zero bytes, so that vector is the
  // standard check itself.
  function automatic void check_hash();
    logic [31:0] seeds [5] = '{32'h816474C5, 32'hFFFFFFFF, 32'h00000000, 32'hDEADBEEF, 32'h12345678};
    key_t keys [5] = '{96'h000000_313233343536373839, 96'h313233343536373839616263, 96'h1, 96'h0,
                       96'h0123456789ABCDEFFEDCBA98};
    logic [31:0] answers [5] = '{32'h0376E6E7, 32'h8233D911, 32'h04C11DB7, 32'h02EA2451, 32'h45E1F981};
    foreach (keys[i])
      if (crc32(seeds[i], keys[i]) !== answers[i])
        fail($sformatf("model hash of key %h from seed %h is %h, expected %h", keys[i], seeds[i],
                       crc32(seeds[i], keys[i]), answers[i]));
  endfunction

  // TESTS
  task automatic test_workload();
    int headers = 6000;
    longint first;
    longint last;
    int window_headers;
    int per_kcycle;
    build_scenario(8, 0, 2, 8);
    wait_quiet();
    accept_log.delete();
    quiet_latency_max = 0;
    quiet_headers = 0;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_traffic(headers, 100);
    wait_quiet();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    first = accept_log[500];
    last = accept_log[headers - 501];
    window_headers = headers - 1001;
    per_kcycle = int'((longint'(window_headers) * 1000) / (last - first));

    // At full rate a collision leaves the queues busy for the rest of the
    // run, so the latency is also taken from a phase at half rate, where
    // they drain between collisions.
    for (int i = 0; i < 1000; i++) begin
      offer_random(100);
      repeat (2)
        @(negedge clk);
    end
    wait_quiet();

    $display("FIGURE headers_per_kcycle %0d", per_kcycle);
    $display("FIGURE latency_cycles %0d", quiet_latency_max);
    if (quiet_headers == 0)
      fail("no header of the workload met no collision");
    if (per_kcycle < 850)
      fail($sformatf("sustained rate %0d headers per kcycle, below 850", per_kcycle));
    if (quiet_latency_max > 14)
      fail($sformatf("latency %0d cycles, above 14", quiet_latency_max));
    check_counters();
  endtask

  task automatic test_back_to_back();
    int headers = 2000;
    mau_lookup lookup;
    header_t header;
    int tenant;
    longint first;
    longint last;
    build_scenario(6, 0, 0, 8);
    foreach (tenants[i]) begin
      if (i % 3 == 1) begin
        // one tenant with a disabled table and one with row forced misses
        plans[1][tenants[i]].enable = 1'b0;
        program_context(plans[1][tenants[i]]);
      end else if (i % 3 == 2) begin
        plans[0][tenants[i]].row_limit = 11'd1;
        program_context(plans[0][tenants[i]]);
      end
    end
    wait_quiet();
    for (int i = 0; i < headers; i++) begin
      do begin
        tenant = tenants[rng.below(tenants.size())];
        header = build_header(pick_key(plans[0][tenant], 70), pick_key(plans[1][tenant], 70));
        lookup = reference.lookup(header, 6'(tenant));
      end while (lookup.probe_collision || lookup.bank_collision);
      offer(header, tenant);
    end
    accept_log.delete();
    wait_quiet();
    first = accept_log[0];
    last = accept_log[headers - 1];
    $display("FIGURE back_to_back_headers_per_kcycle %0d", int'((longint'(headers) * 1000) / (last - first + 1)));
    if (last - first + 1 != headers)
      fail($sformatf("%0d headers without collision took %0d cycles", headers, last - first + 1));
    if (latency_max != 14)
      fail($sformatf("largest latency %0d cycles with out_ready high, expected 14", latency_max));
    check_counters();
  endtask

  task automatic test_collisions();
    build_scenario(6, 1, 1, 8);
    run_traffic(1500, 85);
    check_counters();
    out_ready_percent = 60;
    run_traffic(1500, 85);
    out_ready_percent = 100;
    check_counters();
  endtask

  task automatic test_backpressure();
    build_scenario(8, 2, 0, 8);
    for (int round = 0; round < 6; round++) begin
      offer_percent = rng.range(40, 100);
      out_ready_percent = round == 0 ? 50 : rng.range(10, 95);
      run_traffic(600, 80);
      out_ready_percent = 0;
      offer_percent = 100;
      for (int i = 0; i < 40; i++)
        offer_random(80);
      repeat (rng.range(20, 120))
        @(negedge clk);
      out_ready_percent = rng.range(30, 100);
    end
    out_ready_percent = 100;
    check_counters();
  endtask

  // A slot taken right after a header whose two probes or fetches collide on the slot's slice or bank.
  task automatic slot_after_collision(bit action_kind, output int hits);
    int tenant = tenants[0];
    table_plan plan0 = plans[0][tenant];
    table_plan plan1 = plans[1][tenant];
    axi_request request;
    int first_accept;
    int pick0;
    int pick1;
    longint accepted;
    hits = 0;
    for (int offset = 0; offset < 12; offset++) begin
      pick0 = rng.below(plan0.hit_keys.size());
      pick1 = rng.below(plan1.hit_keys.size());
      if (action_kind) begin
        for (int n = 0; n < 8; n++) begin
          action_t word = random_action();
          stage(n, word[32*n +: 32]);
        end
      end else begin
        entry_t value;
        plan1.hit_indexes[pick1] = 8 - plan1.hit_indexes[pick1];
        value = make_entry(plan1.hit_keys[pick1], tenant, 1, 1'b1, plan1.hit_indexes[pick1]);
        for (int n = 0; n < 4; n++)
          stage(n, value[32*n +: 32]);
      end
      wait_quiet();
      if (action_kind)
        send_command(TARGET_ACTION, int'(plan1.action_base) + plan1.hit_indexes[pick1], 0, 1'b0, request);
      else
        send_command(TARGET_ENTRY, plan1.hit_rows[pick1], plan1.hit_ways[pick1], 1'b0, request);
      wait_taken(request);
      while (cycle < request.taken + offset)
        @(negedge clk);
      first_accept = accept_log.size();
      offer(build_header(plan0.hit_keys[pick0], plan1.hit_keys[pick1]), tenant);
      offer(build_header(plan0.hit_keys[pick0], plan1.hit_keys[pick1]), tenant);
      wait_done(request);
      wait_quiet();
      accepted = accept_log[first_accept];
      if (request.command.placed == accepted + 1)
        hits++;
    end
  endtask

  // With the output stalled and the stage full, an action slot cannot issue.
  // A staging write posted right behind its COMMAND must wait for the
  // COMMAND's response, which follows the slot's memory write, and the word
  // written is the one staged before the COMMAND.
  task automatic staging_behind_command();
    int tenant = tenants[1];
    table_plan plan = plans[1][tenant];
    int pick = rng.below(plan.hit_keys.size());
    logic [31:0] value = rng.next32();
    action_t word = random_action();
    axi_request command_request;
    axi_request late;
    word[255:192] = make_instruction(16 * rng.below(SLICES) + rng.below(WRITABLE), int'(OP_SET), 0, 1'b1, 0, value);
    wait_quiet();
    out_ready_percent = 0;
    for (int i = 0; i < 40; i++)
      offer_random(80);
    repeat (60)
      @(negedge clk);
    program_action(int'(plan.action_base) + plan.hit_indexes[pick], word, 1'b0, command_request);
    wait_taken(command_request);
    if (flow.dispatch_headers() < 8)
      fail($sformatf("bench fault: %0d headers wait for dispatch behind the stalled output, so the slot can issue",
                     flow.dispatch_headers()));
    post_write(ADDRESS_STAGE + 12'(4 * 6), ~value, 4'hF, late);
    staging_posted[6] = ~value;
    repeat (100)
      @(negedge clk);
    out_ready_percent = 100;
    wait_done(command_request);
    wait_done(late);
    if (late.taken <= command_request.command.written)
      fail($sformatf("staging write taken at edge %0d, before the slot's memory write at edge %0d", late.taken,
                     command_request.command.written));
    wait_quiet();
    offer(build_header(pick_key(plans[0][tenant], 0), plan.hit_keys[pick]), tenant);
    wait_quiet();
  endtask

  task automatic plan_collider(int tenant, int region);
    table_plan plan;
    for (int t = 0; t < 2; t++) begin
      plan = new_plan(tenant, t, 512 * 2 + region + 8 * t, 3, 3, 8 * (4 + t), 15);
      for (int k = 0; k < 4; k++)
        void'(add_hit(plan, 8 * rng.below(2)));
      program_plan(plan);
    end
  endtask

  task automatic test_slots();
    axi_request request;
    int hits_entry;
    int hits_action;
    build_scenario(6, 0, 0, 6);

    // the first tenant collides on one slice and one bank
    plan_collider(tenants[0], 400);
    for (int address = 0; address < 64; address++)
      if (!action_planned[address]) begin
        action_planned[address] = 1'b1;
        program_action(address, random_action(), 1'b1, request);
      end
    wait_quiet();

    // slots in mid-traffic
    offer_percent = 70;
    fork
      run_traffic(1500, 80);
      for (int n = 0; n < 40; n++) begin
        int tenant = tenants[rng.below(tenants.size())];
        int t = rng.below(2);
        table_plan plan = plans[t][tenant];
        repeat (rng.range(5, 40))
          @(negedge clk);
        case (rng.below(4))
          0: begin
            int pick = rng.below(plan.hit_keys.size());
            plan.hit_indexes[pick] = rng.below(16);
            program_entry(plan.hit_rows[pick], plan.hit_ways[pick],
                          make_entry(plan.hit_keys[pick], tenant, t, 1'b1, plan.hit_indexes[pick]), 1'b1, request);
          end
          1: program_action(int'(plan.action_base) + rng.below(16), random_action(), 1'b1, request);
          2: begin
            plan.action_base = 11'(rng.below(40));
            program_context(plan);
          end
          default: begin
            plan.enable = !plan.enable;
            program_context(plan);
            plan.enable = 1'b1;
            program_context(plan);
          end
        endcase
      end
    join
    offer_percent = 100;
    wait_quiet();

    // commands back to back with no wait, under traffic
    fork
      run_traffic(600, 80);
      for (int n = 0; n < 12; n++) begin
        int tenant = tenants[1 + rng.below(tenants.size() - 1)];
        int t = rng.below(2);
        table_plan plan = plans[t][tenant];
        if (n % 2 == 0) begin
          int pick = rng.below(plan.hit_keys.size());
          plan.hit_indexes[pick] = rng.below(16);
          program_entry(plan.hit_rows[pick], plan.hit_ways[pick],
                        make_entry(plan.hit_keys[pick], tenant, t, 1'b1, plan.hit_indexes[pick]), 1'b0, request);
        end else begin
          program_action(int'(plan.action_base) + rng.below(16), random_action(), 1'b0, request);
        end
      end
    join
    wait_quiet();
    check_all_flows();

    // key select and seeds under traffic
    choose_key_select();
    fork
      run_traffic(300, 80);
      begin
        repeat (100)
          @(negedge clk);
        program_key_select();
        plan_seed[1] = rng.next32();
        repeat (50)
          @(negedge clk);
        program_seeds();
      end
    join
    wait_quiet();

    // slots right behind collisions
    plan_collider(tenants[0], 448);
    wait_quiet();
    slot_after_collision(1'b0, hits_entry);
    slot_after_collision(1'b1, hits_action);
    $display("slots right after a colliding header: %0d entry, %0d action", hits_entry, hits_action);
    if (hits_entry == 0 || hits_action == 0)
      fail("no slot fell right after a colliding header to its slice or bank");

    // a staging write right behind a COMMAND that waits for issue
    staging_behind_command();
    check_counters();
  endtask

  task automatic test_limits();
    int tenant [4];
    table_plan plan;
    reset_plans();
    choose_key_select();
    plan_seed[0] = rng.next32();
    plan_seed[1] = rng.next32();
    program_key_select();
    program_seeds();
    while (tenants.size() < 4) begin
      int candidate = rng.below(TENANTS);
      if (!(candidate inside {tenants}))
        tenants.push_back(candidate);
    end
    foreach (tenant[i])
      tenant[i] = tenants[i];

    // top of the row space and carries out of the action space
    plan = new_plan(tenant[0], 0, 2046, 3, 3, 2040, 15);
    void'(add_hit(plan, 7, 2047));
    void'(add_hit(plan, 8, 2047));
    void'(add_hit(plan, 3, 2046));
    void'(add_hit(plan, 15, 2046));
    program_plan(plan);
    plan = new_plan(tenant[0], 1, 100, 7, 4, 1984, 2047);
    void'(add_hit(plan, 100));
    void'(add_hit(plan, 63));
    void'(add_hit(plan, 5));
    void'(add_hit(plan, 2047));
    program_plan(plan);

    // whole mask with a small limit, and a single row at 2047
    plan = new_plan(tenant[1], 0, 0, 2047, 3, 300, 20);
    void'(add_hit(plan, 4));
    void'(add_hit(plan, 21));
    void'(add_hit(plan, 20));
    program_plan(plan);
    plan = new_plan(tenant[1], 1, 2047, 0, 0, 2047, 0);
    void'(add_hit(plan, 0));
    void'(add_hit(plan, 1));
    program_plan(plan);

    // a disabled table and a limit inside the mask
    plan = new_plan(tenant[2], 0, 900, 3, 3, 0, 15, 1'b0);
    program_plan(plan);
    plan = new_plan(tenant[2], 1, 600, 1, 0, 10, 0);
    void'(add_hit(plan, 0));
    void'(add_hit(plan, 1));
    program_plan(plan);

    // limits without carries
    plan = new_plan(tenant[3], 0, 1100, 3, 3, 10, 0);
    void'(add_hit(plan, 0));
    void'(add_hit(plan, 1));
    program_plan(plan);
    plan = new_plan(tenant[3], 1, 1600, 3, 3, 2047, 2047);
    void'(add_hit(plan, 0));
    void'(add_hit(plan, 1));
    program_plan(plan);

    // action indexes of 1024 and above against limits just below and at them
    while (tenants.size() < 6) begin
      int candidate = rng.below(TENANTS);
      if (!(candidate inside {tenants}))
        tenants.push_back(candidate);
    end
    plan = new_plan(tenants[4], 0, 1300, 3, 3, 0, 1023);
    void'(add_hit(plan, 1024));
    void'(add_hit(plan, 1100));
    void'(add_hit(plan, 1023));
    void'(add_hit(plan, 5));
    program_plan(plan);
    program_hit_actions(plan);
    plan = new_plan(tenants[4], 1, 1700, 3, 3, 0, 1024);
    void'(add_hit(plan, 1024));
    void'(add_hit(plan, 1025));
    void'(add_hit(plan, 2047));
    void'(add_hit(plan, 1000));
    program_plan(plan);
    program_hit_actions(plan);
    plan = new_plan(tenants[5], 0, 200, 3, 3, 900, 1100);
    void'(add_hit(plan, 1100));
    void'(add_hit(plan, 1101));
    void'(add_hit(plan, 1030));
    void'(add_hit(plan, 2));
    program_plan(plan);
    program_hit_actions(plan);
    plan = new_plan(tenants[5], 1, 700, 3, 3, 50, 600);
    void'(add_hit(plan, 1500));
    void'(add_hit(plan, 1624));
    void'(add_hit(plan, 600));
    void'(add_hit(plan, 7));
    program_plan(plan);
    program_hit_actions(plan);
    wait_quiet();

    check_all_flows();
    check_counters();
    for (int i = 0; i < 4; i++)
      foreach (plans[0][tenant[i]].forced_keys[k])
        offer(build_header(plans[0][tenant[i]].forced_keys[k], pick_key(plans[1][tenant[i]], 50)), tenant[i]);
    for (int i = 0; i < 4; i++)
      foreach (plans[1][tenant[i]].forced_keys[k])
        offer(build_header(pick_key(plans[0][tenant[i]], 50), plans[1][tenant[i]].forced_keys[k]), tenant[i]);
    check_counters();
    out_ready_percent = 70;
    run_traffic(1200, 70);
    out_ready_percent = 100;
    check_counters();
  endtask

  task automatic test_registers();
    axi_request request;
    axi_request other;
    logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h014, 12'h018, 12'h01C, 12'h058, 12'h05C, 12'h0FC,
                                  12'h100, 12'h420, 12'h820, 12'h810, 12'hFFC};
    bready_percent = 50;
    rready_percent = 50;

    // identity and address bits 1:0
    for (int b = 0; b < 4; b++)
      read_register(ADDRESS_ID + 12'(b));
    read_register(ADDRESS_STATUS, 32'h3);
    read_register(ADDRESS_COMMAND);
    for (int n = 0; n < 8; n++)
      read_register(ADDRESS_STAGE + 12'(4 * n));

    // staging words and strobes
    for (int n = 0; n < 8; n++) begin
      write_register(ADDRESS_STAGE + 12'(4 * n), rng.next32());
      for (int strobe = 0; strobe < 16; strobe++) begin
        write_register(ADDRESS_STAGE + 12'(4 * n) + 12'(rng.below(4)), rng.next32(), 4'(strobe));
        read_register(ADDRESS_STAGE + 12'(4 * n));
      end
    end
    write_register(ADDRESS_COMMAND, rng.next32() & 32'h0007_37FF | 32'h0006_0000, 4'hF);

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      read_register(unmapped[i]);
      write_register(unmapped[i], rng.next32());
    end
    for (int i = 0; i < 20; i++) begin
      logic [11:0] address = 12'(rng.range(22, 1023) * 4);
      read_register(address);
      write_register(address, rng.next32());
    end
    for (int n = 0; n < 8; n++)
      read_register(ADDRESS_STAGE + 12'(4 * n));
    write_register(ADDRESS_ID, rng.next32());
    write_register(ADDRESS_HEADERS, rng.next32());
    write_register(ADDRESS_ACTION_MISS1, rng.next32());
    read_register(ADDRESS_ID);
    read_register(ADDRESS_HEADERS);
    read_register(ADDRESS_ACTION_MISS1);

    // a read beside a write of the same register
    for (int i = 0; i < 16; i++) begin
      int n = rng.below(8);
      post_write(ADDRESS_STAGE + 12'(4 * n), rng.next32(), 4'hF, request);
      post_read(ADDRESS_STAGE + 12'(4 * n), '1, other);
      wait_done(request);
      wait_done(other);
    end

    // commands that end in SLVERR
    foreach (staging_posted[n])
      staging_posted[n] = staging_mirror[n];
    send_command(3'd6, rng.below(2048), 0, 1'b1, request);
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_COMMAND);
    send_command(3'd7, rng.below(2048), 3, 1'b1, request);
    read_register(ADDRESS_STATUS);

    // traffic, then the counters through both resets
    build_scenario(3, 2, 0, 6);
    read_register(ADDRESS_STATUS);
    out_ready_percent = 80;
    run_traffic(400, 80);
    out_ready_percent = 100;
    check_counters();
    pulse_resets(1'b0, 1'b1);
    wait_config_ready();
    read_register(ADDRESS_COMMAND);
    read_register(ADDRESS_STAGE);
    check_counters();
    pulse_resets(1'b1, 1'b0);
    wait_core_ready();
    check_counters();

    // a long core reset: status and a refused command
    foreach (staging_posted[n])
      staging_posted[n] = staging_mirror[n];
    rst_n = 1'b0;
    repeat (20)
      @(negedge clk);
    read_register(ADDRESS_STATUS, 32'h3);
    send_command(TARGET_ACTION, 5, 0, 1'b1, request);
    read_register(ADDRESS_COMMAND);
    repeat (10)
      @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    repeat (20)
      @(negedge clk);
    read_register(ADDRESS_STATUS);
    run_traffic(200, 80);
    check_counters();
    check_all_flows();
  endtask

  // Traffic keeps running through each reset.
  task automatic reset_in_traffic(bit core, bit config_side);
    axi_request request;
    longint rise;
    int earlier;
    fork
      run_traffic(500, 80);
      begin
        repeat (rng.range(150, 250))
          @(negedge clk);
        pulse_resets(core, config_side);
        rise = cycle;
        earlier = accept_log.size();
        if (config_side) begin
          post_read(ADDRESS_ID, '1, request);
          wait_done(request);
          if (request.taken > rise + 12)
            fail($sformatf("first AXI access after config reset taken %0d cycles after the reset ended",
                           request.taken - rise));
          read_register(ADDRESS_STAGE);
          read_register(ADDRESS_COMMAND);
        end
        if (core) begin
          while (accept_log.size() == earlier)
            @(negedge clk);
          if (accept_log[earlier] > rise + core_reset_edges + 1)
            fail($sformatf("first header after core reset taken %0d cycles after the reset ended",
                           accept_log[earlier] - rise));
        end
      end
    join
    wait_quiet();
  endtask

  task automatic test_reset_traffic();
    axi_request request;
    axi_request second;
    int tenant;
    table_plan plan;
    build_scenario(6, 2, 0, 6);
    wait_quiet();
    out_ready_percent = 100;
    reset_in_traffic(1'b1, 1'b0);
    check_counters();
    reset_in_traffic(1'b0, 1'b1);
    check_counters();
    out_ready_percent = 70;
    reset_in_traffic(1'b1, 1'b1);
    out_ready_percent = 100;
    check_counters();

    // core reset with a slot in flight
    for (int k = 0; k < 6; k++) begin
      tenant = tenants[rng.below(tenants.size())];
      plan = plans[1][tenant];
      fork
        run_traffic(120, 80);
        begin
          repeat (30)
            @(negedge clk);
          program_action(int'(plan.action_base) + rng.below(16), random_action(), 1'b0, request);
          wait_taken(request);
          repeat (k + 2)
            @(negedge clk);
          pulse_resets(1'b1, 1'b0);
          wait_done(request);
        end
      join
      wait_quiet();
    end
    check_all_flows();

    // config reset with a slot held up behind a stalled output
    tenant = tenants[0];
    plan = plans[0][tenant];
    out_ready_percent = 0;
    for (int i = 0; i < 12; i++)
      offer_random(80);
    drain_offers();
    repeat (30)
      @(negedge clk);
    program_action(int'(plan.action_base) + plan.hit_indexes[0], random_action(), 1'b0, request);
    wait_taken(request);
    repeat (40)
      @(negedge clk);
    read_register(ADDRESS_STATUS, 32'h1);
    pulse_resets(1'b0, 1'b1);
    wait_config_ready();
    read_register(ADDRESS_STATUS, 32'h1);
    program_entry(plan.hit_rows[0], plan.hit_ways[0],
                  make_entry(plan.hit_keys[0], tenant, 0, 1'b1, (plan.hit_indexes[0] + 3) % 16), 1'b0, second);
    repeat (150)
      @(negedge clk);
    if (second.taken != 0)
      fail("a command was taken while the slot from before the config reset was still in flight");
    out_ready_percent = 100;
    wait_done(second);
    plan.hit_indexes[0] = (plan.hit_indexes[0] + 3) % 16;
    wait_quiet();
    check_all_flows();
    check_counters();
  endtask

  task automatic test_reset_sweep();
    axi_request request;
    int tenant;
    int t;
    int pick;
    table_plan plan;
    build_scenario(3, 0, 0, 5);
    wait_quiet();
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 14; k++) begin
        tenant = tenants[rng.below(tenants.size())];
        t = rng.below(2);
        plan = plans[t][tenant];
        pick = rng.below(plan.hit_keys.size());
        if (k % 2 == 0) begin
          entry_t value = make_entry(plan.hit_keys[pick], tenant, t, 1'b1, rng.below(16));
          for (int n = 0; n < 4; n++)
            stage(n, value[32*n +: 32]);
        end else begin
          action_t word = random_action();
          for (int n = 0; n < 8; n++)
            stage(n, word[32*n +: 32]);
        end
        wait_quiet();
        if (k % 2 == 0)
          send_command(TARGET_ENTRY, plan.hit_rows[pick], plan.hit_ways[pick], 1'b0, request);
        else
          send_command(TARGET_ACTION, int'(plan.action_base) + plan.hit_indexes[pick], 0, 1'b0, request);
        wait_taken(request);
        repeat (k)
          @(negedge clk);
        pulse_resets(kind != 1, kind != 0);
        wait_core_ready();
        wait_config_ready();
        if (!request.lost)
          wait_done(request);
        repeat (20)
          @(negedge clk);
        if (t == 0)
          offer(build_header(plan.hit_keys[pick], pick_key(plans[1][tenant], 0)), tenant);
        else
          offer(build_header(pick_key(plans[0][tenant], 0), plan.hit_keys[pick]), tenant);
        wait_quiet();
        if (k % 2 == 0)
          plan.hit_indexes[pick] = int'(reference.entry[plan.hit_ways[pick]][plan.hit_rows[pick]][ENTRY_INDEX_LSB +: 11]);
      end
      check_all_flows();
    end
    sweep_reset_edge();
    check_counters();
  endtask

  // RESET EDGE SWEEP
  // Picks a location that one header reads, and new contents that change the
  // header's result, so the header shows whether the slot wrote them.
  task automatic choose_slot_write(logic [2:0] kind, output mau_command change, output header_t header,
                                   output int tenant);
    mau_lookup old_result;
    mau_lookup new_result;
    for (int attempt = 0; attempt < 200; attempt++) begin
      int t = rng.below(2);
      table_plan plan;
      int pick;
      tenant = tenants[rng.below(tenants.size())];
      plan = plans[t][tenant];
      pick = rng.below(plan.hit_keys.size());
      change = new();
      change.staging = staging_mirror;
      case (kind)
        TARGET_KEY_SELECT: begin
          int picked [$];
          while (picked.size() < 6) begin
            int container = rng.below(CONTAINERS);
            if (!(container inside {picked}))
              picked.push_back(container);
          end
          change.value = {13'b0, TARGET_KEY_SELECT, 16'b0};
          for (int n = 0; n < 2; n++)
            change.staging[n] = {10'b0, 6'(picked[3*n + 2]), 2'b0, 6'(picked[3*n + 1]), 2'b0, 6'(picked[3*n])};
        end
        TARGET_SEEDS: begin
          change.value = {13'b0, TARGET_SEEDS, 16'b0};
          change.staging[0] = reference.seed[0];
          change.staging[1] = reference.seed[1];
          change.staging[t] = rng.next32();
        end
        TARGET_ENTRY: begin
          entry_t value = make_entry(plan.hit_keys[pick], tenant, t, 1'b1, rng.below(16));
          change.value = {13'b0, TARGET_ENTRY, 2'b0, 2'(plan.hit_ways[pick]), 1'b0, 11'(plan.hit_rows[pick])};
          for (int n = 0; n < 4; n++)
            change.staging[n] = value[32*n +: 32];
        end
        TARGET_ACTION: begin
          action_t value = random_action();
          change.value = {13'b0, TARGET_ACTION, 5'b0, 11'(int'(plan.action_base) + plan.hit_indexes[pick])};
          for (int n = 0; n < 8; n++)
            change.staging[n] = value[32*n +: 32];
        end
        default: begin
          context_row_t value = reference.tenant_context[t][tenant];
          value[CONTEXT_ENABLE_BIT] = !value[CONTEXT_ENABLE_BIT];
          change.value = {13'b0, 3'(TARGET_CONTEXT0 + t), 10'b0, 6'(tenant)};
          change.staging[0] = value[31:0];
          change.staging[1] = value[63:32];
        end
      endcase
      if (t == 0)
        header = build_header(plan.hit_keys[pick], pick_key(plans[1][tenant], 0));
      else
        header = build_header(pick_key(plans[0][tenant], 0), plan.hit_keys[pick]);
      old_result = reference.lookup(header, 6'(tenant));
      reference.write(change);
      new_result = reference.lookup(header, 6'(tenant));
      reference.swap(change);
      if (!new_result.unknown && new_result.header !== old_result.header)
        return;
    end
    fail("bench fault: no slot write found that changes a header");
  endtask

  function automatic bit key_select_as_planned();
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < 3; k++)
        if (reference.key_select[t][k] !== plan_key_select[t][k])
          return 1'b0;
    return 1'b1;
  endfunction

  // Sends one slot write and, with a reset, lets rst_n fall lead cycles after
  // its COMMAND is posted, or before it for a negative lead. The lookup after
  // the response shows whether the slot wrote.
  task automatic reset_slot_trial(logic [2:0] kind, bit with_reset, int lead, output longint posted,
                                  output axi_request request);
    mau_command change;
    header_t header;
    int tenant;
    longint post_cycle;
    axi_request sent;
    int lookup_errors;
    choose_slot_write(kind, change, header, tenant);
    for (int n = 0; n < 8; n++)
      stage(n, change.staging[n]);
    wait_quiet();

    // post on a rising edge of the config clock, so the slot's timing is fixed
    if (with_reset && lead < 0) begin
      // The fabric clock toggles at every edge, so its phase -lead cycles ahead is known.
      while ((fabric_clk ^ 1'(-lead)) !== 1'b1)
        @(negedge clk);
      fork
        pulse_resets(1'b1, 1'b0);
        begin
          repeat (-lead)
            @(negedge clk);
          post_cycle = cycle;
          post_write(ADDRESS_COMMAND, change.value, 4'hF, sent);
        end
      join
    end else begin
      while (fabric_clk !== 1'b1)
        @(negedge clk);
      post_cycle = cycle;
      post_write(ADDRESS_COMMAND, change.value, 4'hF, sent);
      if (with_reset) begin
        repeat (lead)
          @(negedge clk);
        pulse_resets(1'b1, 1'b0);
      end
    end
    if (with_reset)
      wait_core_ready();
    wait_done(sent);
    posted = post_cycle;
    request = sent;

    repeat (4)
      @(negedge clk);
    lookup_errors = errors;
    offer(header, tenant);
    wait_quiet();
    if (errors != lookup_errors)
      fail($sformatf("COMMAND %h answered %b, and the lookup after it finds the memory otherwise", change.value,
                     request.response));
    case (kind)
      TARGET_ENTRY:
        foreach (tenants[i])
          for (int t = 0; t < 2; t++) begin
            table_plan plan = plans[t][tenants[i]];
            foreach (plan.hit_keys[k])
              plan.hit_indexes[k] = int'(reference.entry[plan.hit_ways[k]][plan.hit_rows[k]][ENTRY_INDEX_LSB +: 11]);
          end
      TARGET_ACTION: ;
      TARGET_KEY_SELECT:
        if (!key_select_as_planned())
          program_key_select();
      TARGET_SEEDS:
        if (reference.seed[0] !== plan_seed[0] || reference.seed[1] !== plan_seed[1])
          program_seeds();
      default: begin
        table_plan plan = plans[change.value[16]][change.value[5:0]];
        if (reference.tenant_context[plan.table_number][plan.tenant] !== plan.context_row())
          program_context(plan);
      end
    endcase
  endtask

  // The slot's memory write falls at each edge from SLOT_SWEEP_SPAN before to
  // SLOT_SWEEP_SPAN after the first edge of a core reset. A write before that
  // edge must be done and answered OKAY. A write at that edge or after it must
  // leave the memory as it was and be answered SLVERR. Where the write would
  // come after the reset has begun, rst_n falls before the COMMAND is posted.
  task automatic sweep_reset_edge();
    logic [2:0] kinds [5] = '{TARGET_ENTRY, TARGET_ACTION, TARGET_CONTEXT0, TARGET_KEY_SELECT, TARGET_SEEDS};
    string names [5] = '{"entry", "action", "context", "key select", "seed"};
    axi_request request;
    longint posted;
    int latency;
    string outcome;
    foreach (kinds[k]) begin
      logic [2:0] kind = kinds[k];

      // write edge without a reset
      reset_slot_trial(kind, 1'b0, 0, posted, request);
      latency = int'(request.command.written - posted);
      if (request.response !== OKAY || request.command.written < 0)
        fail($sformatf("bench fault: %s slot without a reset answered %b", names[k], request.response));
      outcome = "";
      for (int offset = -SLOT_SWEEP_SPAN; offset <= SLOT_SWEEP_SPAN; offset++) begin
        int lead = latency - core_reset_edges - offset;
        reset_slot_trial(kind, 1'b1, lead, posted, request);
        if (posted + latency - core_entered != offset)
          fail($sformatf("bench fault: %s slot due at edge %0d, core reset at %0d, wanted offset %0d",
                         names[k], posted + latency, core_entered, offset));
        if (request.command != null && request.command.written >= 0 && request.command.written != posted + latency)
          fail($sformatf("bench fault: %s slot written at edge %0d, due at %0d", names[k], request.command.written,
                         posted + latency));
        if (request.response !== (offset < 0 ? OKAY : SLVERR))
          fail($sformatf("%s slot due %0d edges after the first edge of a core reset answered %b", names[k], offset,
                         request.response));
        if (request.response === OKAY)
          outcome = {outcome, $sformatf(" %0d OKAY", offset)};
        else
          outcome = {outcome, $sformatf(" %0d SLVERR", offset)};
      end
      $display("%s slot written %0d edges after its COMMAND is posted; offset from the first edge of a core reset, and response:%s",
               names[k], latency, outcome);
      check_all_flows();
    end
  endtask

  // ALU, ACTION MEMORY AND ENTRY SWEEP
  function automatic logic [63:0] make_instruction(int destination, int opcode, int source_a, bit immediate,
                                                   int source_b, logic [31:0] value);
    logic [63:0] instruction = '0;
    instruction[INSTRUCTION_VALID_BIT] = 1'b1;
    instruction[INSTRUCTION_DEST_LSB +: 6] = 6'(destination);
    instruction[INSTRUCTION_OPCODE_LSB +: 4] = 4'(opcode);
    instruction[INSTRUCTION_SOURCE_A_LSB +: 4] = 4'(source_a);
    instruction[INSTRUCTION_B_IMMEDIATE_BIT] = immediate;
    instruction[INSTRUCTION_SOURCE_B_LSB +: 4] = 4'(source_b);
    instruction[31:0] = value;
    return instruction;
  endfunction

  function automatic logic [31:0] edge_immediate();
    case (rng.below(6))
      0: return 32'h0;
      1: return 32'd31;
      2: return 32'hFFFF_FFFF;
      3: return 32'hFFFF_FFE0 | 32'(rng.below(32));
      4: return 32'h8000_0000;
      default: return rng.next32();
    endcase
  endfunction

  // Operands of one pattern, A for the even local container and B for the odd one
  function automatic void operand_pair(int pattern, output logic [31:0] a, output logic [31:0] b);
    logic [31:0] x = rng.next32();
    logic [31:0] y = rng.next32();
    if (x == y)
      y = ~x;
    case (pattern)
      0: begin a = x > y ? x : y; b = x > y ? y : x; end
      1: begin a = x > y ? y : x; b = x > y ? x : y; end
      2: begin a = x; b = x; end
      3: begin a = 32'h0; b = 32'hFFFF_FFFF; end
      4: begin a = 32'hFFFF_FFFF; b = 32'h0; end
      5: begin a = x; b = 32'h0; end
      6: begin a = x; b = 32'd31; end
      7: begin a = x; b = y | 32'hFFFF_FFE0; end
      8: begin a = x; b = y & 32'hFFFF_FFE0; end
      9: begin a = y + 32'd1; b = y; end
      10: begin a = y; b = y + 32'd1; end
      default: begin a = x; b = y; end
    endcase
  endfunction

  localparam int SWEEP_PATTERNS = 12;

  task automatic test_sweep();
    logic [63:0] instructions [$];
    action_t words [$];
    int addresses [$];
    bit address_used [ACTION_WORDS];
    int offsets [$];
    int groups;
    axi_request request;

    // key containers on the read-only locals, so every writable container carries operands
    reset_plans();
    plan_key_select[0] = '{6'd14, 6'd15, 6'd30};
    plan_key_select[1] = '{6'd31, 6'd46, 6'd47};
    plan_seed[0] = rng.next32();
    plan_seed[1] = rng.next32();
    program_key_select();
    program_seeds();

    // every opcode on every writable container, A in container l and B in l ^ 1
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode <= int'(OP_SHR)) begin
        for (int s = 0; s < SLICES; s++)
          for (int l = 0; l < WRITABLE; l++) begin
            bit immediate = (l + opcode) % 4 == 3;
            instructions.push_back(make_instruction(16 * s + l, opcode, l, immediate, l ^ 1,
                                                    immediate ? edge_immediate() : rng.next32()));
          end
      end else begin
        for (int i = 0; i < 8; i++)
          instructions.push_back(make_instruction(16 * (i % 4) + (opcode + 3 * i) % WRITABLE, opcode, i, 1'b0,
                                                  i + 1, rng.next32()));
      end
    end
    groups = instructions.size() / 8;
    for (int g = 0; g < groups; g++)
      for (int t = 0; t < 2; t++) begin
        action_t word;
        for (int slot = 0; slot < 4; slot++)
          word[64*slot +: 64] = instructions[8*g + 4*t + slot];
        words.push_back(word);
      end

    // in every bank, one row and the eight rows that differ from it in one address bit
    foreach (address_used[a])
      address_used[a] = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      int row = rng.below(256);
      addresses.push_back(8 * row + bank);
      for (int b = 0; b < 8; b++)
        addresses.push_back(8 * (row ^ (1 << b)) + bank);
    end
    foreach (addresses[i])
      address_used[addresses[i]] = 1'b1;
    while (addresses.size() < words.size()) begin
      int address = rng.below(ACTION_WORDS);
      if (!address_used[address]) begin
        address_used[address] = 1'b1;
        addresses.push_back(address);
      end
    end
    foreach (words[i]) begin
      action_planned[addresses[i]] = 1'b1;
      program_action(addresses[i], words[i], 1'b1, request);
    end

    // two tenants over all four slices, eight rows in each half, all four ways of each row
    for (int offset = 0; offset < 8; offset++)
      offsets.push_back(offset);
    for (int offset = 256; offset < 264; offset++)
      offsets.push_back(offset);
    while (tenants.size() < 2) begin
      int candidate = rng.below(TENANTS);
      if (!(candidate inside {tenants}))
        tenants.push_back(candidate);
    end
    for (int x = 0; x < 2; x++)
      for (int t = 0; t < 2; t++) begin
        table_plan plan = new_plan(tenants[x], t, 512 * (2 * x + t) + rng.below(249), 11'h107, 511, 0, 2047);
        program_context(plan);
        foreach (offsets[i])
          for (int w = 0; w < WAYS; w++) begin
            int group = 2 * plan.hit_keys.size() + x;
            int index = group < groups ? addresses[2 * group + t] : addresses[rng.below(addresses.size())];
            if (!add_hit(plan, index, int'(plan.row_base) + offsets[i]))
              fail("bench fault: no key found for a sweep row");
          end
        foreach (plan.hit_keys[k])
          program_entry(plan.hit_rows[k], plan.hit_ways[k],
                        make_entry(plan.hit_keys[k], plan.tenant, t, 1'b1, plan.hit_indexes[k]), 1'b1, request);
        plan.forced_keys.delete();
      end
    wait_quiet();

    // each group under every operand pattern
    for (int g = 0; g < groups; g++) begin
      int x = g % 2;
      int tenant = tenants[x];
      for (int pattern = 0; pattern < SWEEP_PATTERNS; pattern++) begin
        header_t header = build_header(plans[0][tenant].hit_keys[g / 2], plans[1][tenant].hit_keys[g / 2]);
        for (int s = 0; s < SLICES; s++)
          for (int pair = 0; pair < WRITABLE / 2; pair++) begin
            logic [31:0] a;
            logic [31:0] b;
            operand_pair(pattern, a, b);
            header[32 * (16 * s + 2 * pair) +: 32] = a;
            header[32 * (16 * s + 2 * pair + 1) +: 32] = b;
          end
        while (offer_header.size() >= 4)
          @(negedge clk);
        offer(header, tenant);
      end
    end
    wait_quiet();
    check_all_flows();
    check_counters();

    // entries rewritten while the same rows are looked up
    fork
      run_traffic(2000, 100);
      for (int n = 0; n < 64; n++) begin
        int x = rng.below(2);
        int t = rng.below(2);
        table_plan plan = plans[t][tenants[x]];
        int pick = rng.below(plan.hit_keys.size());
        plan.hit_indexes[pick] = addresses[rng.below(addresses.size())];
        program_entry(plan.hit_rows[pick], plan.hit_ways[pick],
                      make_entry(plan.hit_keys[pick], plan.tenant, t, 1'b1, plan.hit_indexes[pick]), n % 4 != 0,
                      request);
        repeat (rng.below(6))
          @(negedge clk);
      end
    join
    wait_quiet();
    check_all_flows();
    check_counters();
  endtask

  // TEST MODE
  // test_mode changes only while both resets are held, as at a power-up in the
  // other mode. No AXI request is made in test mode, where cfg_clk is clk.
  task automatic switch_test_mode(bit value);
    fork
      pulse_resets(1'b1, 1'b1, 2 * RESET_CYCLES);
      begin
        repeat (RESET_CYCLES)
          @(negedge clk);
        test_mode = value;
        core_reset_edges = value ? 1 : 4;
      end
    join
    wait_core_ready();
    wait_config_ready();
  endtask

  task automatic test_test_mode();
    build_scenario(6, 2, 0, 6);
    wait_quiet();
    switch_test_mode(1'b1);
    run_traffic(300, 80);
    wait_quiet();
    reset_in_traffic(1'b1, 1'b0);
    out_ready_percent = 70;
    reset_in_traffic(1'b1, 1'b0);
    out_ready_percent = 100;

    // a core reset at each of several cycles under full traffic
    for (int k = 0; k < 8; k++) begin
      fork
        run_traffic(80, 80);
        begin
          repeat (k + 14)
            @(negedge clk);
          pulse_resets(1'b1, 1'b0);
        end
      join
      wait_quiet();
    end
    switch_test_mode(1'b0);
    check_all_flows();
    check_counters();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    header_rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()) + 64'h5EED_0000_0000);
    read_rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()) + 64'h0C07_0000_0000);
    reference = new();
    flow = new();
    cycle = 0;
    errors = 0;
    watchdog_cycles = 400000;
    clk = 1'b0;
    fabric_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_header = '0;
    in_tenant = '0;
    out_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    offer_percent = 100;
    out_ready_percent = 100;
    offer_taken = 1'b0;
    bready_percent = 100;
    rready_percent = 100;
    counter_read_percent = 25;
    traffic_reads = 0;
    write_current = null;
    read_current = null;
    address_sent = 1'b0;
    data_sent = 1'b0;
    request_number = 0;
    command_number = 0;
    item_number = 0;
    foreach (staging_mirror[n]) begin
      staging_mirror[n] = '0;
      staging_posted[n] = '0;
    end
    command_mirror = '0;
    last_error = 1'b0;
    last_error_known = 1'b0;
    core_low = 0;
    core_high = 0;
    core_resetting = 1'b0;
    core_started = 1'b0;
    config_low = 0;
    config_high = 0;
    config_resetting = 1'b0;
    config_started = 1'b0;
    config_flushed = 1'b0;
    hold_bvalid = 1'b0;
    hold_rvalid = 1'b0;
    awvalid_before = 1'b0;
    wvalid_before = 1'b0;
    arvalid_before = 1'b0;
    bvalid_before = 1'b0;
    rvalid_before = 1'b0;
    core_reset_edges = 4;
    core_entered = -1;
    quiet_latency_max = 0;
    quiet_headers = 0;
    latency_max = 0;
    ready_at_negedge = 1'b0;
    valid_at_negedge = 1'b0;
    tenant_at_negedge = '0;

    fork
      begin
        realtime high_time;
        realtime low_time;
        high_time = real'(int'(period_ns * 500.0)) / 1000.0;
        low_time = period_ns - high_time;
        forever begin
          #(low_time) clk = 1'b1;
          #(high_time) clk = 1'b0;
        end
      end
    join_none

    check_hash();
    case (test_name)
      "registers": start_resets(1);
      "reset_traffic": start_resets(2);
      default: start_resets(0);
    endcase

    case (test_name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "collisions": test_collisions();
      "backpressure": test_backpressure();
      "slots": test_slots();
      "limits": test_limits();
      "registers": test_registers();
      "reset_traffic": test_reset_traffic();
      "reset_sweep": test_reset_sweep();
      "sweep": test_sweep();
      "test_mode": test_test_mode();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet();
    $display("counter reads taken with headers in the stage: %0d", traffic_reads);
    if (traffic_reads == 0)
      fail("no counter read was taken with headers in the stage");

    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
