// Reference model of the match-action stage: memories, lookup, rewrite and pipeline timing.
package mau_model_pkg;

  import mau_pkg::*;

  typedef logic [HEADER_BITS-1:0] header_t;
  typedef logic [KEY_BITS-1:0] key_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;
  typedef logic [ACTION_BITS-1:0] action_t;
  typedef logic [CONTEXT_BITS-1:0] context_row_t;
  typedef logic [31:0] staging_t [8];

  localparam int ROWS = 2048;
  localparam int ACTION_WORDS = 2048;
  localparam int TENANTS = 64;
  localparam int OUTPUT_CREDITS = 8;
  localparam int FETCH_CREDITS = 8;

  // HASH
  function automatic logic [31:0] crc32(logic [31:0] seed, key_t key);
    logic [31:0] crc;
    logic feedback;
    crc = seed;
    for (int b = KEY_BITS - 1; b >= 0; b--) begin
      feedback = crc[31] ^ key[b];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] container_of(header_t header, int number);
    return header[32*number +: 32];
  endfunction

  // INSTRUCTIONS
  function automatic logic [31:0] operate(logic [3:0] opcode, logic [31:0] a, logic [31:0] b, logic [31:0] old_value);
    case (opcode)
      OP_SET: return b;
      OP_COPY: return a;
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_MIN: return (a < b) ? a : b;
      OP_MAX: return (a > b) ? a : b;
      OP_SHL: return a << b[4:0];
      OP_SHR: return a >> b[4:0];
      default: return old_value;
    endcase
  endfunction

  function automatic header_t execute(header_t header, action_t word0, action_t word1, bit [1:0] hit);
    header_t result;
    action_t words [2];
    logic [63:0] instruction;
    logic [5:0] destination;
    logic [5:0] source_a;
    logic [5:0] source_b;
    logic [31:0] operand_b;
    bit written;
    result = header;
    words[0] = word0;
    words[1] = word1;
    for (int c = 0; c < CONTAINERS; c++) begin
      written = 1'b0;
      if (c % SLICE_CONTAINERS >= WRITABLE)
        continue;
      for (int t = 1; t >= 0 && !written; t--) begin
        if (!hit[t])
          continue;
        for (int s = 3; s >= 0 && !written; s--) begin
          instruction = words[t][64*s +: 64];
          destination = instruction[INSTRUCTION_DEST_LSB +: 6];
          if (!instruction[INSTRUCTION_VALID_BIT] || destination != 6'(c))
            continue;
          source_a = {destination[5:4], instruction[INSTRUCTION_SOURCE_A_LSB +: 4]};
          source_b = {destination[5:4], instruction[INSTRUCTION_SOURCE_B_LSB +: 4]};
          operand_b = instruction[INSTRUCTION_B_IMMEDIATE_BIT] ? instruction[31:0] : container_of(header, int'(source_b));
          result[32*c +: 32] = operate(instruction[INSTRUCTION_OPCODE_LSB +: 4], container_of(header, int'(source_a)),
                                       operand_b, container_of(header, c));
          written = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // LOOKUP RESULT
  class mau_lookup;
    header_t header;
    logic [5:0] tenant;
    bit [1:0] probe;
    bit [1:0] hit;
    bit [1:0] fetch;
    bit [1:0] row_miss;
    bit [1:0] action_miss;
    logic [11:0] row [2];
    logic [11:0] address [2];
    bit probe_collision;
    bit bank_collision;
    bit unknown;                     // touched memory that the bench never wrote
    string unknown_reason;
  endclass

  // COMMANDS
  typedef enum {
    COMMAND_WAITING,                 // taken on the AXI side, slot not seen yet
    COMMAND_PLACED,                  // slot holds its place in the pipeline
    COMMAND_DONE,                    // memory written
    COMMAND_DROPPED,                 // never written
    COMMAND_REJECTED                 // answered SLVERR at once
  } command_state_t;

  class mau_command;
    int number;
    logic [31:0] value;
    staging_t staging;
    longint taken;
    longint placed;
    longint written;                 // edge of the memory write once known
    command_state_t state;
    bit answered;
    bit lost;                        // a config reset took its response
    bit met_core_reset;
    action_t saved;                  // the other contents, to undo a dropped slot
    bit saved_known;

    function logic [2:0] target();
      return value[18:16];
    endfunction
  endclass

  // MEMORIES AND LOOKUP
  class mau_reference;
    logic [5:0] key_select [2][3];
    logic [31:0] seed [2];
    context_row_t tenant_context [2][TENANTS];
    entry_t entry [WAYS][ROWS];
    action_t action [ACTION_WORDS];

    bit key_select_known;
    bit seed_known;
    bit context_known [2][TENANTS];
    bit entry_known [WAYS][ROWS];
    bit action_known [ACTION_WORDS];

    function new();
      key_select_known = 1'b0;
      seed_known = 1'b0;
      foreach (context_known[t, n])
        context_known[t][n] = 1'b0;
      foreach (entry_known[w, r])
        entry_known[w][r] = 1'b0;
      foreach (action_known[a])
        action_known[a] = 1'b0;
    endfunction

    function key_t key_of(header_t header, int table_number);
      return {container_of(header, int'(key_select[table_number][0])),
              container_of(header, int'(key_select[table_number][1])),
              container_of(header, int'(key_select[table_number][2]))};
    endfunction

    function mau_lookup lookup(header_t header, logic [5:0] tenant);
      mau_lookup result = new();
      action_t words [2];
      key_t key;
      logic [31:0] crc;
      context_row_t row_context;
      logic [11:0] offset;
      logic [11:0] row;
      logic [10:0] index;
      entry_t candidate;
      bit found;

      result.tenant = tenant;
      result.unknown = 1'b0;
      words[0] = '0;
      words[1] = '0;
      if (!key_select_known || !seed_known) begin
        result.unknown = 1'b1;
        result.unknown_reason = "key select or seeds";
      end

      for (int t = 0; t < 2; t++) begin
        result.row[t] = '0;
        result.address[t] = '0;
        if (!context_known[t][tenant]) begin
          result.unknown = 1'b1;
          result.unknown_reason = $sformatf("context of table %0d tenant %0d", t, tenant);
          continue;
        end
        row_context = tenant_context[t][tenant];
        if (!row_context[CONTEXT_ENABLE_BIT])
          continue;

        key = key_of(header, t);
        crc = crc32(seed[t], key);
        offset = {1'b0, crc[10:0] & row_context[CONTEXT_ROW_MASK_LSB +: 11]};
        row = {1'b0, row_context[CONTEXT_ROW_BASE_LSB +: 11]} + offset;
        result.row[t] = row;
        if (offset > {1'b0, row_context[CONTEXT_ROW_LIMIT_LSB +: 11]} || row[11]) begin
          result.row_miss[t] = 1'b1;
          continue;
        end

        result.probe[t] = 1'b1;
        found = 1'b0;
        index = '0;
        for (int w = 0; w < WAYS; w++) begin
          if (!entry_known[w][row]) begin
            result.unknown = 1'b1;
            result.unknown_reason = $sformatf("row %0d way %0d", row, w);
          end
          candidate = entry[w][row];
          if (!found && candidate[ENTRY_VALID_BIT] && candidate[KEY_BITS-1:0] == key
              && candidate[ENTRY_TENANT_LSB +: 6] == tenant && candidate[ENTRY_TABLE_BIT] == 1'(t)) begin
            found = 1'b1;
            index = candidate[ENTRY_INDEX_LSB +: 11];
          end
        end
        if (!found)
          continue;

        result.hit[t] = 1'b1;
        result.address[t] = {1'b0, row_context[CONTEXT_ACTION_BASE_LSB +: 11]} + {1'b0, index};
        if (index > row_context[CONTEXT_ACTION_LIMIT_LSB +: 11] || result.address[t][11]) begin
          result.action_miss[t] = 1'b1;
          continue;
        end
        result.fetch[t] = 1'b1;
        if (!action_known[result.address[t][10:0]]) begin
          result.unknown = 1'b1;
          result.unknown_reason = $sformatf("action word %0d", result.address[t]);
        end
        words[t] = action[result.address[t][10:0]];
      end

      result.probe_collision = result.probe[0] && result.probe[1] && result.row[0][10:9] == result.row[1][10:9];
      result.bank_collision = result.fetch[0] && result.fetch[1] && result.address[0][2:0] == result.address[1][2:0];
      result.header = execute(header, words[0], words[1], result.fetch);
      return result;
    endfunction

    // Command writes
    function void apply(logic [31:0] command, staging_t staging);
      logic [10:0] index = command[10:0];
      logic [1:0] way = command[13:12];
      case (command[18:16])
        TARGET_KEY_SELECT: begin
          for (int t = 0; t < 2; t++) begin
            key_select[t][0] = staging[t][5:0];
            key_select[t][1] = staging[t][13:8];
            key_select[t][2] = staging[t][21:16];
          end
          key_select_known = 1'b1;
        end
        TARGET_SEEDS: begin
          seed[0] = staging[0];
          seed[1] = staging[1];
          seed_known = 1'b1;
        end
        TARGET_CONTEXT0, TARGET_CONTEXT1: begin
          tenant_context[command[16]][index[5:0]] = {staging[1], staging[0]};
          context_known[command[16]][index[5:0]] = 1'b1;
        end
        TARGET_ENTRY: begin
          entry[way][index] = {staging[3], staging[2], staging[1], staging[0]};
          entry_known[way][index] = 1'b1;
        end
        TARGET_ACTION: begin
          action[index] = {staging[7], staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
          action_known[index] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    function void location(mau_command command, output action_t value, output bit known);
      logic [10:0] index = command.value[10:0];
      logic [1:0] way = command.value[13:12];
      value = '0;
      case (command.target())
        TARGET_KEY_SELECT: begin
          value[35:0] = {key_select[1][2], key_select[1][1], key_select[1][0],
                         key_select[0][2], key_select[0][1], key_select[0][0]};
          known = key_select_known;
        end
        TARGET_SEEDS: begin
          value[63:0] = {seed[1], seed[0]};
          known = seed_known;
        end
        TARGET_CONTEXT0, TARGET_CONTEXT1: begin
          value[63:0] = tenant_context[command.value[16]][index[5:0]];
          known = context_known[command.value[16]][index[5:0]];
        end
        TARGET_ENTRY: begin
          value[127:0] = entry[way][index];
          known = entry_known[way][index];
        end
        TARGET_ACTION: begin
          value = action[index];
          known = action_known[index];
        end
        default: known = 1'b0;
      endcase
    endfunction

    function void place(mau_command command, action_t value, bit known);
      logic [10:0] index = command.value[10:0];
      logic [1:0] way = command.value[13:12];
      case (command.target())
        TARGET_KEY_SELECT: begin
          {key_select[1][2], key_select[1][1], key_select[1][0],
           key_select[0][2], key_select[0][1], key_select[0][0]} = value[35:0];
          key_select_known = known;
        end
        TARGET_SEEDS: begin
          {seed[1], seed[0]} = value[63:0];
          seed_known = known;
        end
        TARGET_CONTEXT0, TARGET_CONTEXT1: begin
          tenant_context[command.value[16]][index[5:0]] = value[63:0];
          context_known[command.value[16]][index[5:0]] = known;
        end
        TARGET_ENTRY: begin
          entry[way][index] = value[127:0];
          entry_known[way][index] = known;
        end
        TARGET_ACTION: begin
          action[index] = value;
          action_known[index] = known;
        end
        default: ;
      endcase
    endfunction

    // Write a command and keep what it replaced
    function void write(mau_command command);
      location(command, command.saved, command.saved_known);
      apply(command.value, command.staging);
    endfunction

    // Exchange the contents of a command's location with the saved ones
    function void swap(mau_command command);
      action_t value;
      bit known;
      location(command, value, known);
      place(command, command.saved, command.saved_known);
      command.saved = value;
      command.saved_known = known;
    endfunction
  endclass

  // COUNTERS
  // Register map order: headers, collisions, row and action forced misses of
  // tables 0 and 1. A counter takes an event at the edge after the one at
  // which the stage decides it, and a read returns the counters as they stood
  // before its own edge.
  typedef enum int {
    COUNT_HEADERS,
    COUNT_COLLISIONS,
    COUNT_ROW_MISS0,
    COUNT_ROW_MISS1,
    COUNT_ACTION_MISS0,
    COUNT_ACTION_MISS1
  } counter_t;

  localparam int COUNTERS = 6;

  class mau_counters;
    logic [31:0] value [COUNTERS];
    longint due [$];                 // edge at which each pending event is counted
    int which [$];
    bit clear_due;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (value[i])
        value[i] = '0;
      due.delete();
      which.delete();
      clear_due = 1'b0;
    endfunction

    function void count(int counter, longint decided);
      due.push_back(decided + 1);
      which.push_back(counter);
    endfunction

    // Takes in the events of the edges before now, ahead of now's reads.
    function void advance(longint now);
      if (clear_due)
        clear();
      for (int i = due.size() - 1; i >= 0; i--)
        if (due[i] < now) begin
          value[which[i]]++;
          due.delete(i);
          which.delete(i);
        end
    endfunction

    function logic [31:0] read(int counter, longint now);
      logic [31:0] result = value[counter];
      foreach (due[i])
        if (due[i] < now && which[i] == counter)
          result++;
      return result;
    endfunction

    // A core reset clears the counters at its first edge, after that edge's reads.
    function void reset();
      due.delete();
      which.delete();
      clear_due = 1'b1;
    endfunction
  endclass

  // PIPELINE ITEMS
  class mau_item;
    int number;
    bit is_slot;
    mau_command command;
    header_t header;
    logic [5:0] tenant;
    bit probe_collision;
    bit bank_collision;
    bit [1:0] row_miss;
    bit [1:0] action_miss;
    longint accepted;
    longint dispatched;
    longint ready;
    longint fetched;
    longint result_edge;
    longint act_edge;
    bit quiet;                       // met no collision and no queueing
  endclass

  // PIPELINE TIMING
  // Dispatch and fetch are in-order servers: a header that collides holds its
  // server for two cycles. A slot holds each server up to its own write for one
  // cycle, so a key select, seed or context slot holds neither. The fetch
  // stage also waits for an output FIFO credit, which comes back at the edge
  // at which the header leaves the FIFO for a head register. Dispatch waits
  // for one of the fetch queue's eight credits, usable again two edges after
  // the item's last fetch cycle. Without it, the model passes on during a long
  // output stall the headers that the stage still holds in its dispatch queue,
  // and then misses the stall that they cause after the output frees.
  class mau_flow;
    mau_item dispatch_queue [$];
    mau_item fetch_queue [$];
    mau_item in_flight [$];
    mau_item fifo [$];
    mau_item head [2];
    bit head_valid [2];
    bit select;
    longint dispatch_free;
    longint fetch_free;
    int credits;
    int fetch_credits;
    longint fetch_returns [$];      // edges from which each returned fetch credit can be used
    longint last_delay;
    mau_counters counters;

    function new();
      counters = new();
      flush(0);
    endfunction

    function void flush(longint now);
      dispatch_queue.delete();
      fetch_queue.delete();
      in_flight.delete();
      fifo.delete();
      head[0] = null;
      head[1] = null;
      head_valid[0] = 1'b0;
      head_valid[1] = 1'b0;
      select = 1'b0;
      dispatch_free = 0;
      fetch_free = 0;
      credits = OUTPUT_CREDITS;
      fetch_credits = FETCH_CREDITS;
      fetch_returns.delete();
      last_delay = now;
    endfunction

    function bit out_valid();
      return head_valid[select];
    endfunction

    function mau_item out_item();
      return head[select];
    endfunction

    function bit empty();
      return dispatch_queue.size() == 0 && fetch_queue.size() == 0 && in_flight.size() == 0
             && fifo.size() == 0 && !head_valid[0] && !head_valid[1];
    endfunction

    function void accept(mau_item item, longint now);
      item.accepted = now;
      dispatch_queue.push_back(item);
      if (item.is_slot)
        return;
      counters.count(COUNT_HEADERS, now);
      for (int t = 0; t < 2; t++)
        if (item.row_miss[t])
          counters.count(COUNT_ROW_MISS0 + t, now + 3);
    endfunction

    function int dispatch_headers();
      int count = 0;
      foreach (dispatch_queue[i])
        if (!dispatch_queue[i].is_slot)
          count++;
      return count;
    endfunction

    function int buffered_headers(longint now);
      int count = dispatch_headers();
      foreach (fetch_queue[i])
        if (!fetch_queue[i].is_slot)
          count++;
      foreach (in_flight[i])
        if (in_flight[i].act_edge > now)
          count++;
      return count;
    endfunction

    // Advance one now; returns the header handed to the next stage, if any.
    function mau_item step(longint now, bit out_ready);
      mau_item item;
      mau_item arriving;
      mau_item transferred;
      bit target;
      bit load;

      // fetch
      if (fetch_queue.size() != 0) begin
        item = fetch_queue[0];
        if (item.ready <= now && fetch_free <= now && (item.is_slot || credits > 0)) begin
          void'(fetch_queue.pop_front());
          item.fetched = now;
          if (now > item.ready)
            last_delay = now;
          item.quiet = !item.probe_collision && !item.bank_collision && item.dispatched == item.accepted + 3
                       && item.fetched == item.ready;
          fetch_free = now + 1 + longint'(item.bank_collision);
          fetch_returns.push_back(now + 2 + longint'(item.bank_collision));
          if (item.is_slot) begin
            if (item.command.target() == TARGET_ACTION)
              item.command.written = now;
          end else begin
            if (item.bank_collision)
              counters.count(COUNT_COLLISIONS, now);
            credits--;
            item.act_edge = now + 2 + longint'(item.bank_collision);
            item.result_edge = now + 4 + longint'(item.bank_collision);
            in_flight.push_back(item);
          end
        end else if (item.ready < now) begin
          last_delay = now;
        end
      end

      // output FIFO and output stage
      // The load decision is taken from the state before the edge, and the
      // result of this edge enters the FIFO after it, so a head is loaded at
      // edge 13 at the earliest.
      arriving = null;
      if (in_flight.size() != 0 && in_flight[0].result_edge == now)
        arriving = in_flight.pop_front();
      transferred = null;
      target = head_valid[select] ? !select : select;
      load = !head_valid[target] && fifo.size() != 0;
      if (out_ready && head_valid[select]) begin
        transferred = head[select];
        head_valid[select] = 1'b0;
        select = !select;
      end
      if (load) begin
        head[target] = fifo.pop_front();
        head_valid[target] = 1'b1;
        credits++;
      end
      if (arriving != null)
        fifo.push_back(arriving);

      // dispatch
      while (fetch_returns.size() != 0 && fetch_returns[0] <= now) begin
        void'(fetch_returns.pop_front());
        fetch_credits++;
      end
      if (dispatch_queue.size() != 0) begin
        bit entry_slot;
        item = dispatch_queue[0];
        entry_slot = item.is_slot && item.command.target() == TARGET_ENTRY;
        if (item.accepted + 3 <= now && dispatch_free <= now && (entry_slot || fetch_credits > 0)) begin
          void'(dispatch_queue.pop_front());
          item.dispatched = now;
          if (!entry_slot)
            fetch_credits--;
          if (now > item.accepted + 3)
            last_delay = now;
          dispatch_free = now + 1 + longint'(item.probe_collision);
          item.ready = now + 5 + longint'(item.probe_collision);
          if (!item.is_slot) begin
            if (item.probe_collision)
              counters.count(COUNT_COLLISIONS, now);
            for (int t = 0; t < 2; t++)
              if (item.action_miss[t])
                counters.count(COUNT_ACTION_MISS0 + t, item.ready);
          end
          // The slice registers an entry at edge 4 and writes its macro at edge 5.
          if (entry_slot)
            item.command.written = now + 2;
          else
            fetch_queue.push_back(item);
        end else if (item.accepted + 3 < now) begin
          last_delay = now;
        end
      end
      return transferred;
    endfunction
  endclass

endpackage
