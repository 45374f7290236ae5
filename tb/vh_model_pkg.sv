// Reference model of Violet-HOST as seen at its ports: packets, methods, semaphores and registers.
`ifndef VH_MODEL_PKG_SV
`define VH_MODEL_PKG_SV

package vh_model_pkg;

  // SIZES
  // A derivative's design file sets SLOTS by the define VH_SLOTS, as for the RTL
`ifdef VH_SLOTS
  localparam int SLOTS = `VH_SLOTS;
`else
  localparam int SLOTS = 6;
`endif
  localparam int CHANNELS = 512;
  localparam int WAYS = 4;
  localparam int SLOT_TAGS = 16;        // outstanding requests a slot may have

  // OPCODES
  localparam bit [2:0] OP_NOP = 3'd0;
  localparam bit [2:0] OP_INCR = 3'd1;
  localparam bit [2:0] OP_RESERVED2 = 3'd2;
  localparam bit [2:0] OP_NONINCR = 3'd3;
  localparam bit [2:0] OP_ACQ_EQ = 3'd4;
  localparam bit [2:0] OP_ACQ_GEQ = 3'd5;
  localparam bit [2:0] OP_RESERVED6 = 3'd6;
  localparam bit [2:0] OP_RESERVED7 = 3'd7;

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_CH_SEL = 16'h0010;
  localparam bit [15:0] REG_CH_GET = 16'h0014;
  localparam bit [15:0] REG_CH_PUT = 16'h0018;
  localparam bit [15:0] REG_CH_BASE_LO = 16'h001C;
  localparam bit [15:0] REG_CH_BASE_HI = 16'h0020;
  localparam bit [15:0] REG_CH_LIMIT = 16'h0024;
  localparam bit [15:0] REG_CH_SLICE = 16'h0028;
  localparam bit [15:0] REG_CH_CTRL = 16'h002C;
  localparam bit [15:0] REG_CH_STATUS = 16'h0030;
  localparam bit [15:0] REG_CH_KICK = 16'h0034;
  localparam bit [15:0] REG_WATCH_SEL = 16'h0040;
  localparam bit [15:0] REG_WATCH_DATA0 = 16'h0044;
  localparam bit [15:0] REG_WATCH_DATA1 = 16'h0048;
  localparam bit [15:0] REG_WATCH_DATA2 = 16'h004C;
  localparam bit [15:0] REG_WATCH_DATA3 = 16'h0050;
  localparam bit [15:0] REG_WATCH_STATUS = 16'h0054;

  localparam bit [31:0] ID_VALUE = 32'h5648_0100 + SLOTS;

  // CH_STATUS BITS
  localparam int ST_RUNNABLE = 0;
  localparam int ST_BLOCKED = 1;
  localparam int ST_PARKED = 2;
  localparam int ST_RESIDENT = 3;
  localparam int ST_SATISFIED = 4;
  localparam int ST_ENABLE = 5;

  // PACKETS
  function automatic bit [31:0] header(bit [2:0] opcode, int count, bit [15:0] method, bit reserved);
    return {opcode, reserved, count[11:0], method};
  endfunction

  function automatic bit acquire_passes(bit geq, bit [31:0] value, bit [31:0] target);
    bit [31:0] difference;
    difference = value - target;
    if (geq)
      return !difference[31];
    return value == target;
  endfunction

  function automatic bit [7:0] watch_set(bit [47:0] addr);
    return addr[9:2] ^ addr[17:10] ^ addr[25:18] ^ addr[33:26] ^ addr[41:34] ^ {2'b00, addr[47:42]};
  endfunction

  // Address with a chosen watch set; the index picks the bits above 9
  function automatic bit [47:0] address_in_set(bit [47:0] region, int index, bit [7:0] set);
    bit [47:0] high;
    high = (region & ~48'h3FF) + (48'(index) << 10);
    return high | (48'(watch_set(high) ^ set) << 2);
  endfunction

  function automatic bit [63:0] method_word(bit [8:0] chid, bit [15:0] method, bit [31:0] data);
    return {7'b0, chid, method, data};
  endfunction

  // Unwritten memory; used as a header it asks for 2989 data words
  function automatic bit [31:0] poison(bit [47:2] word_address);
    return {16'h2BAD, word_address[17:2]};
  endfunction

  // REGISTERS
  function automatic bit register_mapped(bit [15:0] addr);
    bit [15:0] word;
    word = {addr[15:2], 2'b00};
    return word inside {REG_ID, REG_STATUS, REG_CH_SEL, REG_CH_GET, REG_CH_PUT, REG_CH_BASE_LO,
                        REG_CH_BASE_HI, REG_CH_LIMIT, REG_CH_SLICE, REG_CH_CTRL, REG_CH_STATUS,
                        REG_CH_KICK, REG_WATCH_SEL, REG_WATCH_DATA0, REG_WATCH_DATA1,
                        REG_WATCH_DATA2, REG_WATCH_DATA3, REG_WATCH_STATUS};
  endfunction

  function automatic bit register_error(bit [15:0] addr, bit write);
    bit [15:0] word;
    word = {addr[15:2], 2'b00};
    if (!register_mapped(addr))
      return 1;
    if (write)
      return word inside {REG_ID, REG_STATUS, REG_CH_STATUS, REG_WATCH_DATA0, REG_WATCH_DATA1,
                          REG_WATCH_DATA2, REG_WATCH_DATA3, REG_WATCH_STATUS};
    return word == REG_CH_KICK;
  endfunction

  // Bits that a read returns as written
  function automatic bit [31:0] register_mask(bit [15:0] addr);
    case ({addr[15:2], 2'b00})
      REG_CH_SEL: return 32'h0000_01FF;
      REG_CH_GET, REG_CH_PUT, REG_CH_LIMIT: return 32'h00FF_FFFF;
      REG_CH_BASE_LO: return 32'hFFFF_FFFF;
      REG_CH_BASE_HI: return 32'h0000_00FF;
      REG_CH_SLICE: return 32'h0000_FFFF;
      REG_CH_CTRL: return 32'h0000_0007;
      REG_WATCH_SEL: return 32'h0000_03FF;
      default: return 32'h0;
    endcase
  endfunction

  // RANDOM NUMBERS
  // xorshift64, so stimulus does not depend on the simulator's generator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ACQUIRES
  class acquire_record;
    int chid;
    bit [47:2] addr;
    bit [31:0] target;
    bit geq;
    bit satisfied;
    int previous;                       // acquire before it with no method between, or -1
    bit read_again;                     // parked without a parked entry, its new read not yet requested
    bit read_again_done;                // satisfied counts from that new read on
  endclass

  typedef struct packed {
    bit [63:0] word;
    int gate;                           // latest acquire before the method, or -1
    int packet_end;                     // ring index after the method's packet
    bit packet_last;
    bit packet_first;
  } expected_method;

  // CHANNELS
  class channel_model;
    int chid;
    bit configured;
    bit [47:0] base;
    int limit;
    int slice;
    int priority_level;
    bit [31:0] words[int];              // ring words written by software
    int write_index;
    int put;
    int parse_index;                    // next packet header not yet parsed
    int consumed;                       // ring index after the last fully dispatched packet
    int gate;
    expected_method expected[$];
    int dispatched;

    function new(int id);
      chid = id;
      configured = 0;
      clear(0, 8);
    endfunction

    function void clear(bit [47:0] ring_base, int ring_limit);
      base = ring_base;
      limit = ring_limit;
      words.delete();
      write_index = 0;
      put = 0;
      parse_index = 0;
      consumed = 0;
      gate = -1;
      expected.delete();
      dispatched = 0;
    endfunction

    function bit [47:0] word_address(int index);
      return base + 48'(4 * index);
    endfunction

    function bit [31:0] word(int index);
      if (words.exists(index))
        return words[index];
      return poison(word_address(index) >> 2);
    endfunction

    function int distance(int from, int to);
      return (to - from + limit) % limit;
    endfunction

    // Words that software may still write without passing GET
    function int free_words();
      return limit - 1 - distance(consumed, write_index);
    endfunction

    function int pending_words();
      return distance(consumed, put);
    endfunction
  endclass

  // HOST MODEL
  class host_model;
    channel_model channels[CHANNELS];
    acquire_record acquires[$];
    bit [31:0] semaphores[bit [47:2]];
    int configured_list[$];
    string errors[$];

    function new();
      for (int c = 0; c < CHANNELS; c++)
        channels[c] = new(c);
    endfunction

    function void reset();
      for (int c = 0; c < CHANNELS; c++) begin
        channels[c].configured = 0;
        channels[c].clear(0, 8);
      end
      acquires.delete();
      configured_list.delete();
    endfunction

    function void configure(int chid, bit [47:0] base, int limit, int slice, int priority_level);
      channel_model channel;
      channel = channels[chid];
      if (!channel.configured)
        configured_list.push_back(chid);
      channel.configured = 1;
      channel.clear(base, limit);
      channel.slice = slice;
      channel.priority_level = priority_level;
    endfunction

    // Appends one word at the write index; returns its ring index
    function int append(int chid, bit [31:0] word);
      channel_model channel;
      int index;
      channel = channels[chid];
      index = channel.write_index;
      channel.words[index] = word;
      channel.write_index = (index + 1) % channel.limit;
      return index;
    endfunction

    function void set_put(int chid, int put);
      channels[chid].put = put;
      parse(chid);
    endfunction

    // Expected methods of every packet that lies wholly before PUT
    function void parse(int chid);
      channel_model channel;
      bit [31:0] head;
      bit [2:0] opcode;
      int count;
      int index;
      int first_method;
      channel = channels[chid];
      while (channel.distance(channel.parse_index, channel.put) > 0) begin
        index = channel.parse_index;
        head = channel.word(index);
        opcode = head[31:29];
        count = int'(head[27:16]);
        if (channel.distance(index, channel.put) <= count)
          break;
        first_method = channel.expected.size();
        if (opcode == OP_INCR || opcode == OP_NONINCR) begin
          for (int k = 0; k < count; k++) begin
            expected_method entry;
            bit [15:0] method;
            method = (opcode == OP_INCR) ? head[15:0] + 16'(k) : head[15:0];
            entry.word = method_word(9'(chid), method, channel.word((index + 1 + k) % channel.limit));
            entry.gate = channel.gate;
            entry.packet_end = (index + 1 + count) % channel.limit;
            entry.packet_last = (k == count - 1);
            entry.packet_first = (k == 0);
            channel.expected.push_back(entry);
            channel.gate = -1;
          end
        end
        else if ((opcode == OP_ACQ_EQ || opcode == OP_ACQ_GEQ) && count == 3) begin
          acquire_record record;
          bit [31:0] low;
          bit [31:0] high;
          record = new();
          low = channel.word((index + 1) % channel.limit);
          high = channel.word((index + 2) % channel.limit);
          record.chid = chid;
          record.addr = {high[15:0], low[31:2]};
          record.target = channel.word((index + 3) % channel.limit);
          record.geq = (opcode == OP_ACQ_GEQ);
          record.previous = channel.gate;
          record.read_again = 0;
          record.read_again_done = 0;
          record.satisfied = semaphores.exists(record.addr) &&
                             acquire_passes(record.geq, semaphores[record.addr], record.target);
          acquires.push_back(record);
          channel.gate = acquires.size() - 1;
        end
        channel.parse_index = (index + 1 + count) % channel.limit;
      end
    endfunction

    // A semaphore value, written to memory or released, satisfies waiting acquires
    function void semaphore_write(bit [47:0] addr, bit [31:0] value);
      semaphores[addr[47:2]] = value;
      foreach (acquires[i])
        if (!acquires[i].satisfied && acquires[i].addr == addr[47:2] &&
            acquire_passes(acquires[i].geq, value, acquires[i].target))
          acquires[i].satisfied = 1;
    endfunction

    // A channel parked without a parked entry executes its acquire again with a new read. Only
    // that read and the releases from its request on count, so the bench marks such an acquire:
    // it may not pass before the next semaphore read of its block, and at that read its
    // satisfied bit restarts from the word.
    function void read_again(int index);
      acquires[index].read_again = 1;
    endfunction

    // A semaphore read request of a 32-byte block
    function void semaphore_read(bit [47:5] block);
      foreach (acquires[i])
        if (acquires[i].read_again && acquires[i].addr[47:5] == block) begin
          acquires[i].read_again = 0;
          acquires[i].read_again_done = 1;
          acquires[i].satisfied = semaphores.exists(acquires[i].addr) &&
                                  acquire_passes(acquires[i].geq, semaphores[acquires[i].addr], acquires[i].target);
        end
    endfunction

    // Marks an acquire that software skipped by moving GET
    function void waive(int index);
      acquires[index].satisfied = 1;
    endfunction

    function int latest_acquire(int chid);
      for (int i = acquires.size() - 1; i >= 0; i--)
        if (acquires[i].chid == chid)
          return i;
      return -1;
    endfunction

    // Scoreboard step for one dispatched word; returns an empty string when it matches
    function string dispatch(bit [63:0] word);
      channel_model channel;
      expected_method head;
      int chid;
      int gate;
      chid = int'(word[56:48]);
      if (word[63:57] != 0)
        return $sformatf("disp_data %h has bits 63:57 set", word);
      channel = channels[chid];
      if (!channel.configured)
        return $sformatf("disp_data %h names channel %0d, which was never set up", word, chid);
      if (channel.expected.size() == 0)
        return $sformatf("channel %0d dispatched %h with no method expected (after %0d methods)",
                         chid, word, channel.dispatched);
      head = channel.expected.pop_front();
      channel.dispatched++;
      if (head.packet_last)
        channel.consumed = head.packet_end;
      if (head.word != word)
        return $sformatf("channel %0d method %0d: dispatched %h, expected %h",
                         chid, channel.dispatched, word, head.word);
      gate = head.gate;
      while (gate >= 0) begin
        if (acquires[gate].read_again)
          return $sformatf("channel %0d dispatched %h past acquire {addr %h target %h %s} before its new read, parked without a parked entry",
                           chid, word, {acquires[gate].addr, 2'b00}, acquires[gate].target,
                           acquires[gate].geq ? "GEQ" : "EQ");
        if (!acquires[gate].satisfied)
          return $sformatf("channel %0d dispatched %h past acquire {addr %h target %h %s}, %0s",
                           chid, word, {acquires[gate].addr, 2'b00}, acquires[gate].target,
                           acquires[gate].geq ? "GEQ" : "EQ",
                           acquires[gate].read_again_done ? "not satisfied from its new read on" : "never satisfied");
        gate = acquires[gate].previous;
      end
      return "";
    endfunction

    function int outstanding();
      int total;
      total = 0;
      foreach (configured_list[i])
        total += channels[configured_list[i]].expected.size();
      return total;
    endfunction

    // Channel whose ring holds a byte address, or -1
    function int ring_of(bit [47:0] addr);
      foreach (configured_list[i]) begin
        channel_model channel;
        channel = channels[configured_list[i]];
        if (addr >= channel.base && addr < channel.base + 48'(4 * channel.limit))
          return channel.chid;
      end
      return -1;
    endfunction

    // A fetch of a 32-byte beat must hold a word between the consumed point and PUT
    function bit fetch_allowed(int chid, bit [47:0] addr);
      channel_model channel;
      int first;
      channel = channels[chid];
      first = int'((addr - channel.base) >> 2);
      for (int k = 0; k < 8; k++)
        if (channel.distance(channel.consumed, first + k) < channel.distance(channel.consumed, channel.put))
          return 1;
      return 0;
    endfunction

    // A watch entry must name an acquire of its channel in the selected set
    function string watch_entry_error(bit [7:0] set, bit [127:0] entry);
      int chid;
      bit [47:2] addr;
      bit [31:0] target;
      bit geq;
      chid = int'(entry[8:0]);
      addr = entry[54:9];
      target = entry[86:55];
      geq = entry[87];
      if (entry[127:88] != 0)
        return $sformatf("watch entry %h has bits 127:88 set", entry);
      if (watch_set({addr, 2'b00}) != set)
        return $sformatf("watch entry %h in set %h hashes to set %h", entry, set, watch_set({addr, 2'b00}));
      foreach (acquires[i])
        if (acquires[i].chid == chid && acquires[i].addr == addr && acquires[i].target == target &&
            acquires[i].geq == geq)
          return "";
      return $sformatf("watch entry %h matches no acquire of channel %0d", entry, chid);
    endfunction
  endclass

endpackage

`endif
