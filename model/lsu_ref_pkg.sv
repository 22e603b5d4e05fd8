// Andijan-LSU reference model

package lsu_ref_pkg;

  localparam int ENTRIES = 128;
  localparam int GROUPS = ENTRIES / 8;
  localparam int SETS = 128;
  localparam int WAYS = 2;

  localparam bit [2:0] OP_LOAD = 3'd0;
  localparam bit [2:0] OP_STORE = 3'd1;
  localparam bit [2:0] OP_GATHER = 3'd2;
  localparam bit [2:0] OP_GATHER_STRIDE = 3'd3;
  localparam bit [2:0] OP_GB_WRITE = 3'd4;
  localparam bit [2:0] OP_GB_FILL = 3'd5;

  localparam int CNT_LOADS = 0;
  localparam int CNT_LOAD_MISSES = 1;
  localparam int CNT_CROSSING_LOADS = 2;
  localparam int CNT_STORES = 3;
  localparam int CNT_STORE_MISSES = 4;
  localparam int CNT_GATHERS = 5;
  localparam int CNT_WRITEBACKS = 6;
  localparam int CNT_STALL_CYCLES = 7;

  localparam bit [31:0] ID_VALUE = {16'h4C53, 8'h02, 8'(ENTRIES)};

  // Fill unwritten L2 memory with a hash of the block address
  function automatic bit [127:0] mem_default(bit [27:0] block);
    bit [31:0] state;
    bit [127:0] data;
    state = {block, 4'h5} ^ 32'h9E37_79B9;
    for (int word = 0; word < 4; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data[32*word +: 32] = state;
    end
    return data;
  endfunction

  function automatic bit is_crossing(bit [31:0] addr);
    return addr[5:0] > 6'd48;
  endfunction

  function automatic string op_name(bit [2:0] op);
    case (op)
      OP_LOAD: return "LOAD";
      OP_STORE: return "STORE";
      OP_GATHER: return "GATHER";
      OP_GATHER_STRIDE: return "GATHER_STRIDE";
      OP_GB_WRITE: return "GB_WRITE";
      OP_GB_FILL: return "GB_FILL";
      default: return "RESERVED";
    endcase
  endfunction

  // One request as the core issues it
  class lsu_request;
    bit [2:0] op;
    bit [31:0] addr;
    bit [15:0] wstrb;
    bit [127:0] wdata;
    bit [55:0] index;
    bit [5:0] tag;

    function string describe();
      return $sformatf("%s addr=%08h tag=%0d", op_name(op), addr, tag);
    endfunction
  endclass

  // Outcome of one accepted request
  class lsu_outcome;
    bit has_response;
    bit is_gather;
    bit [127:0] data;
    bit [127:0] mask;
    bit error;
    int latency;
    int refills;
    bit crossing;
  endclass

  // One L2 request, or a group that must appear together
  class lsu_l2_group;
    bit ordered;
    bit is_write[$];
    bit [27:0] addr[$];
    bit [127:0] data[$];

    function void add(bit write, bit [27:0] block, bit [127:0] value);
      is_write.push_back(write);
      addr.push_back(block);
      data.push_back(write ? value : '0);
    endfunction

    // Consume a matching request, return 0 when none matches
    function bit take(bit write, bit [27:0] block, bit [127:0] value);
      int limit;
      limit = ordered ? 1 : addr.size();
      for (int i = 0; i < limit; i++) begin
        if (is_write[i] == write && addr[i] == block && data[i] == value) begin
          is_write.delete(i);
          addr.delete(i);
          data.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function string head();
      if (addr.size() == 0)
        return "nothing";
      return $sformatf("%s addr=%07h data=%032h%s", is_write[0] ? "write" : "read", addr[0],
                       data[0], ordered ? "" : $sformatf(" (one of %0d unordered)", addr.size()));
    endfunction
  endclass

  class lsu_ref_model;

    // cache
    bit [18:0] tags[SETS][WAYS];
    bit valid[SETS][WAYS];
    bit dirty[SETS][WAYS];
    bit lru[SETS];
    bit [127:0] banks[SETS][WAYS][4];

    // L2 contents as this port will find them, and lines that answer with an error
    bit [127:0] mem[bit [27:0]];
    bit bad_line[bit [25:0]];

    // gather buffer
    bit [15:0] entry[ENTRIES];
    bit entry_known[ENTRIES];
    bit poison[GROUPS];

    // registers
    bit l2_err;
    bit rsvd_op;
    bit [31:0] error_addr;
    bit [31:0] counter[8];

    // expected L2 requests, oldest first
    lsu_l2_group l2_expect[$];
    int reads_predicted;
    bit trace;

    function new();
      for (int e = 0; e < ENTRIES; e++) begin
        entry[e] = '0;
        entry_known[e] = 0;
      end
      reads_predicted = 0;
      trace = 0;
      core_reset();
    endfunction

    function bit [127:0] mem_read(bit [27:0] block);
      if (mem.exists(block))
        return mem[block];
      return mem_default(block);
    endfunction

    function void mem_write(bit [27:0] block, bit [127:0] value);
      mem[block] = value;
    endfunction

    // Clear what a core reset clears
    // A fabric reset alone changes none of this state, so the model has no step for it.
    function void core_reset();
      for (int set = 0; set < SETS; set++) begin
        lru[set] = 0;
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way] = 0;
          dirty[set][way] = 0;
          tags[set][way] = '0;
        end
      end
      for (int g = 0; g < GROUPS; g++)
        poison[g] = 0;
      l2_err = 0;
      rsvd_op = 0;
      error_addr = '0;
      for (int c = 0; c < 8; c++)
        counter[c] = '0;
      l2_expect.delete();
    endfunction

    function int find_way(bit [25:0] line);
      bit [6:0] set;
      set = line[6:0];
      for (int way = 0; way < WAYS; way++)
        if (valid[set][way] && tags[set][way] == line[25:7])
          return way;
      return -1;
    endfunction

    function bit is_resident(bit [25:0] line);
      return find_way(line) >= 0;
    endfunction

    function bit is_dirty(bit [25:0] line);
      int way;
      way = find_way(line);
      return way >= 0 && dirty[line[6:0]][way];
    endfunction

    // Choose the victim way: an invalid way first, else the least recently used
    function int victim_way(bit [6:0] set);
      if (!valid[set][0])
        return 0;
      if (!valid[set][1])
        return 1;
      return lru[set];
    endfunction

    // Bring a line in, predicting the L2 requests, and return 1 on an L2 error
    function bit access_line(bit [25:0] line, bit [2:0] op, ref int refills);
      bit [6:0] set;
      int way;
      lsu_l2_group group;
      set = line[6:0];
      way = find_way(line);
      if (way >= 0) begin
        lru[set] = !way[0];
        return 0;
      end

      // write back a dirty victim
      way = victim_way(set);
      if (trace)
        $display("  miss line %07h set %0d way %0d, victim %s%s%s", line, set, way,
                 valid[set][way] ? $sformatf("line %07h", {tags[set][way], set}) : "invalid",
                 dirty[set][way] ? " dirty" : "", bad_line.exists(line) ? ", L2 error" : "");
      if (valid[set][way] && dirty[set][way]) begin
        group = new();
        group.ordered = 1;
        for (int bank = 0; bank < 4; bank++) begin
          group.add(1, {tags[set][way], set, 2'(bank)}, banks[set][way][bank]);
          mem_write({tags[set][way], set, 2'(bank)}, banks[set][way][bank]);
        end
        l2_expect.push_back(group);
        counter[CNT_WRITEBACKS]++;
      end

      // read the missing line
      group = new();
      group.ordered = 1;
      group.add(0, {line, 2'b00}, '0);
      l2_expect.push_back(group);
      reads_predicted++;
      refills++;
      if (op == OP_LOAD)
        counter[CNT_LOAD_MISSES]++;
      if (op == OP_STORE)
        counter[CNT_STORE_MISSES]++;

      // a failed refill leaves the tag, the data and the victim's state unchanged
      if (bad_line.exists(line))
        return 1;

      tags[set][way] = line[25:7];
      valid[set][way] = 1;
      dirty[set][way] = 0;
      for (int bank = 0; bank < 4; bank++)
        banks[set][way][bank] = mem_read({line, 2'(bank)});
      lru[set] = !way[0];
      return 0;
    endfunction

    function bit [7:0] read_byte(bit [31:0] addr);
      int way;
      way = find_way(addr[31:6]);
      return banks[addr[12:6]][way][addr[5:4]][8*addr[3:0] +: 8];
    endfunction

    function void write_byte(bit [31:0] addr, bit [7:0] value);
      int way;
      way = find_way(addr[31:6]);
      banks[addr[12:6]][way][addr[5:4]][8*addr[3:0] +: 8] = value;
    endfunction

    function void mark_dirty(bit [25:0] line);
      int way;
      way = find_way(line);
      dirty[line[6:0]][way] = 1;
    endfunction

    // Record an L2 error, keeping the address of the first one since L2_ERR last read 0
    function void fail(bit [31:0] addr);
      if (!l2_err)
        error_addr = addr;
      l2_err = 1;
    endfunction

    // An L2 error in the clk cycle of the STATUS write that clears L2_ERR. The set wins, and the error is the
    // first after the clear, so its address is loaded.
    function void clear_meets_error(bit [31:0] addr);
      l2_err = 1;
      error_addr = addr;
    endfunction

    // Run one accepted request through the model
    function lsu_outcome execute(lsu_request request);
      lsu_outcome result;
      bit [25:0] line_a;
      bit [25:0] line_b;
      bit failed;
      bit [3:0] group;
      bit [6:0] base;
      int element;

      result = new();
      result.has_response = 0;
      result.is_gather = 0;
      result.data = '0;
      result.mask = '1;
      result.error = 0;
      result.refills = 0;
      result.crossing = is_crossing(request.addr);
      line_a = request.addr[31:6];
      line_b = line_a + 26'd1;
      group = request.index[6:3];
      base = request.addr[7:1];

      case (request.op)
        OP_LOAD: begin
          counter[CNT_LOADS]++;
          if (result.crossing)
            counter[CNT_CROSSING_LOADS]++;
          result.has_response = 1;
          result.latency = result.crossing ? 7 : 6;
          failed = access_line(line_a, OP_LOAD, result.refills);
          if (!failed && result.crossing)
            failed = access_line(line_b, OP_LOAD, result.refills);
          if (failed) begin
            fail(request.addr);
            result.error = 1;
          end else begin
            for (int i = 0; i < 16; i++)
              result.data[8*i +: 8] = read_byte(request.addr + 32'(i));
          end
        end

        OP_STORE: begin
          counter[CNT_STORES]++;
          failed = access_line(line_a, OP_STORE, result.refills);
          if (!failed && result.crossing)
            failed = access_line(line_b, OP_STORE, result.refills);
          if (failed) begin
            fail(request.addr);
          end else begin
            for (int i = 0; i < 16; i++)
              if (request.wstrb[i])
                write_byte(request.addr + 32'(i), request.wdata[8*i +: 8]);
            mark_dirty(line_a);
            if (result.crossing)
              mark_dirty(line_b);
          end
        end

        OP_GATHER, OP_GATHER_STRIDE: begin
          counter[CNT_GATHERS]++;
          result.has_response = 1;
          result.is_gather = 1;
          result.latency = 4;
          result.crossing = 0;
          for (int k = 0; k < 8; k++) begin
            if (request.op == OP_GATHER)
              element = (int'(base) + int'(request.index[7*k +: 7])) % ENTRIES;
            else
              element = (int'(base) + k * int'(request.index[6:0])) % ENTRIES;
            result.data[16*k +: 16] = entry[element];
            result.mask[16*k +: 16] = entry_known[element] ? 16'hFFFF : 16'h0000;
            if (poison[element / 8])
              result.error = 1;
          end
        end

        OP_GB_WRITE: begin
          result.crossing = 0;
          for (int k = 0; k < 8; k++) begin
            entry[8*group + k] = request.wdata[16*k +: 16];
            entry_known[8*group + k] = 1;
          end
          poison[group] = 0;
        end

        OP_GB_FILL: begin
          result.crossing = 0;
          failed = access_line(line_a, OP_GB_FILL, result.refills);
          if (failed) begin
            fail(request.addr);
            poison[group] = 1;
          end else begin
            for (int k = 0; k < 8; k++) begin
              entry[8*group + k] = {read_byte({request.addr[31:4], 4'(2*k + 1)}),
                                    read_byte({request.addr[31:4], 4'(2*k)})};
              entry_known[8*group + k] = 1;
            end
            poison[group] = 0;
          end
        end

        default: begin
          result.crossing = 0;
          rsvd_op = 1;
        end
      endcase
      return result;
    endfunction

    // Write back every dirty line, in any order
    function void clean_all();
      lsu_l2_group group;
      group = new();
      group.ordered = 0;
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++)
          if (valid[set][way] && dirty[set][way]) begin
            for (int bank = 0; bank < 4; bank++) begin
              group.add(1, {tags[set][way], 7'(set), 2'(bank)}, banks[set][way][bank]);
              mem_write({tags[set][way], 7'(set), 2'(bank)}, banks[set][way][bank]);
            end
            dirty[set][way] = 0;
            counter[CNT_WRITEBACKS]++;
          end
      if (group.addr.size() != 0)
        l2_expect.push_back(group);
    endfunction

    function void invalidate_all();
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way] = 0;
          dirty[set][way] = 0;
        end
    endfunction

    // Check one L2 request against the expected stream, return an empty string when it matches
    function string check_l2(bit write, bit [27:0] block, bit [127:0] value);
      lsu_l2_group group;
      if (l2_expect.size() == 0)
        return $sformatf("unexpected L2 %s addr=%07h", write ? "write" : "read", block);
      group = l2_expect[0];
      if (!group.take(write, block, value))
        return $sformatf("L2 %s addr=%07h data=%032h, expected %s", write ? "write" : "read", block,
                         value, group.head());
      if (group.addr.size() == 0)
        void'(l2_expect.pop_front());
      return "";
    endfunction

    // Read a register as it stands when the core is idle
    function bit [31:0] register_value(bit [11:0] offset, bit busy);
      case (offset)
        12'h000: return ID_VALUE;
        12'h004: return '0;
        12'h008: return {29'd0, rsvd_op, l2_err, busy};
        12'h00C: return error_addr;
        12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C:
          return counter[(offset - 12'h010) >> 2];
        default: return '0;
      endcase
    endfunction

    function bit is_mapped(bit [11:0] offset);
      return offset <= 12'h02C && offset[1:0] == 2'b00;
    endfunction

    // Apply a register write of the core domain, return 1 when it starts a command
    function bit register_write(bit [11:0] offset, bit [31:0] value);
      case (offset)
        12'h004: begin
          if (value[1])
            clean_all();
          if (value[0])
            invalidate_all();
          return value[1] | value[0];
        end
        12'h008: begin
          if (value[1])
            l2_err = 0;
          if (value[2])
            rsvd_op = 0;
        end
        12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C:
          counter[(offset - 12'h010) >> 2] = value;
        default: ;
      endcase
      return 0;
    endfunction

    // Settle a register write that a fabric reset cut short. It takes effect whole or not at all, and a write
    // that was answered OKAY has taken effect. Return 0 when the value read afterwards fits neither outcome.
    // CTRL is left out, because a command changes the cache as well.
    function bit interrupted_write(bit [11:0] offset, bit [31:0] value, bit [31:0] observed, bit answered);
      bit [31:0] old_value;
      bit saved_l2_err;
      bit saved_rsvd_op;
      bit [31:0] saved_counter[8];
      if (offset == 12'h004)
        return 0;
      old_value = register_value(offset, 0);
      saved_l2_err = l2_err;
      saved_rsvd_op = rsvd_op;
      saved_counter = counter;
      void'(register_write(offset, value));
      if (observed == register_value(offset, 0))
        return 1;
      l2_err = saved_l2_err;
      rsvd_op = saved_rsvd_op;
      counter = saved_counter;
      return !answered && observed == old_value;
    endfunction

  endclass

endpackage
