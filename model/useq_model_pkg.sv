// Reference model of the microcode sequencer at its ports and registers
package useq_model_pkg;

  import useq_pla_pkg::*;

  localparam int STORE_LINES = 2048;
  localparam int PATCH_LINES = 128;
  localparam int MATCH_SLOTS = 64;
  localparam int OVERRIDES = 32;
  localparam int ALLOC_CREDITS = 32;

  typedef logic [255:0] line_t;
  typedef logic [95:0] packet_t;
  typedef logic [95:0] slot_t;
  typedef logic [53:0] template_t;
  typedef logic [13:0] uaddr_t;

  // sequencing operations
  localparam logic [3:0] OP_SEQ = 4'd0;
  localparam logic [3:0] OP_JMP = 4'd1;
  localparam logic [3:0] OP_BR = 4'd2;
  localparam logic [3:0] OP_BRN = 4'd3;
  localparam logic [3:0] OP_CALL = 4'd4;
  localparam logic [3:0] OP_RET = 4'd5;
  localparam logic [3:0] OP_LOOP = 4'd6;
  localparam logic [3:0] OP_LDI = 4'd7;
  localparam logic [3:0] OP_LDM = 4'd8;
  localparam logic [3:0] OP_END = 4'd9;

  // spacing to the next window
  localparam int GAP_NEXT = 0;
  localparam int GAP_REDIRECT = 1;
  localparam int GAP_EITHER = 2;
  localparam int GAP_FLOW_END = 3;

  // register map
  localparam logic [16:0] PATCH_BASE = 17'h10000;
  localparam logic [16:0] MATCH_BASE = 17'h11000;
  localparam logic [16:0] OVR_BASE = 17'h11200;
  localparam logic [16:0] CTRL_ADDR = 17'h11300;
  localparam logic [16:0] STATUS_ADDR = 17'h11304;
  localparam logic [16:0] PERR_COUNT_ADDR = 17'h11308;
  localparam logic [16:0] PERR_ADDR_ADDR = 17'h1130C;
  localparam logic [16:0] CONFIG_ADDR = 17'h11310;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic bit is_sequential(logic [3:0] op);
    return op == OP_SEQ || op == OP_LDI || op == OP_LDM;
  endfunction

  function automatic logic [7:0] line_parity(line_t line);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++)
      parity[i] = ^line[31 * i +: 31];
    return parity;
  endfunction

  function automatic bit parity_error(line_t line);
    return line_parity(line) != line[255:248];
  endfunction

  function automatic line_t make_line(template_t t0, template_t t1, template_t t2, template_t t3,
                                      logic [31:0] word);
    line_t line;
    line = '0;
    line[53:0] = t0;
    line[107:54] = t1;
    line[161:108] = t2;
    line[215:162] = t3;
    line[247:216] = word;
    line[255:248] = line_parity(line);
    return line;
  endfunction

  function automatic uaddr_t store_address(int line, int offset);
    return {1'b0, 11'(line), 2'(offset)};
  endfunction

  function automatic uaddr_t patch_address(int line, int offset);
    return {1'b1, 4'b0, 7'(line), 2'(offset)};
  endfunction

  // Patch-space addresses have bits 12:9 ignored, so compare them cleared.
  function automatic uaddr_t normal_address(uaddr_t address);
    if (address[13])
      address[12:9] = 4'b0;
    return address;
  endfunction

  function automatic int address_line(uaddr_t address);
    return address[13] ? int'(address[8:2]) : int'(address[12:2]);
  endfunction

  function automatic uaddr_t line_after(uaddr_t address);
    if (address[13])
      return patch_address((address_line(address) + 1) % PATCH_LINES, 0);
    return store_address((address_line(address) + 1) % STORE_LINES, 0);
  endfunction

  function automatic uaddr_t window_after(uaddr_t address);
    uaddr_t next;
    next = line_after(address);
    next[1:0] = address[1:0];
    return next;
  endfunction

  function automatic logic [31:0] imm_value(template_t t, packet_t packet);
    logic [31:0] imm8_signed;
    imm8_signed = {{24{t[47]}}, t[47:40]};
    case (t[53:51])
      3'd0: return imm8_signed;
      3'd1: return {24'b0, t[47:40]};
      3'd2: return packet[67:36];
      3'd3: return {16'b0, packet[83:68]};
      3'd4: return packet[67:36] + imm8_signed;
      default: return 32'b0;
    endcase
  endfunction

  function automatic slot_t make_slot(template_t t, packet_t packet, bit error, bit first, bit last,
                                      uaddr_t address);
    slot_t slot;
    slot[15:0] = t[15:0];
    slot[23:16] = t[48] ? packet[19:12] : t[23:16];
    slot[31:24] = t[49] ? packet[27:20] : t[31:24];
    slot[39:32] = t[50] ? packet[35:28] : t[39:32];
    slot[71:40] = imm_value(t, packet);
    slot[83:72] = packet[95:84];
    slot[84] = error;
    slot[85] = first;
    slot[86] = last;
    slot[95:87] = address[8:0];
    return slot;
  endfunction

  class useq_window;
    int count;
    slot_t slot[4];
    uaddr_t fetch;
    logic [3:0] op;
    int gap;
    bit taken;
    bit flow_end;
    uaddr_t next;
  endclass

  class useq_model;

    // memories as loaded through AXI
    line_t store [STORE_LINES];
    bit store_known [STORE_LINES];
    line_t patch [PATCH_LINES];
    bit patch_known [PATCH_LINES];
    logic [31:0] staging [8];
    bit staging_known [8];

    // match and override registers
    logic [10:0] match_line [MATCH_SLOTS];
    logic [6:0] match_target [MATCH_SLOTS];
    bit match_enable [MATCH_SLOTS];
    bit match_line_known [MATCH_SLOTS];
    bit match_target_known [MATCH_SLOTS];
    logic [11:0] override_key [OVERRIDES];
    logic [13:0] override_address [OVERRIDES];
    bit override_enable [OVERRIDES];
    bit override_key_known [OVERRIDES];
    bit override_address_known [OVERRIDES];

    // PATCH_SLOTS of the design, from CONFIG
    int patch_slots;

    // control, status and error log
    bit run;
    bit lock;
    bit rs_overflow;
    bit rs_underflow;
    bit parity_flag;
    bit perr_ignore;
    logic [15:0] perr_count;
    logic [11:0] perr_line;
    logic [31:0] status_ignore;

    // flow state
    uaddr_t return_stack [4];
    logic [1:0] return_pointer;
    int return_depth;
    logic [15:0] loop_counter [4];
    packet_t queue_packet [$];
    uaddr_t queue_entry [$];
    longint queue_cycle [$];
    bit active;
    packet_t packet;
    uaddr_t fetch;
    bit first_pending;
    longint flow_cycle;

    function new();
      for (int i = 0; i < STORE_LINES; i++)
        store_known[i] = 0;
      for (int i = 0; i < PATCH_LINES; i++)
        patch_known[i] = 0;
      for (int i = 0; i < 8; i++)
        staging_known[i] = 0;
      for (int i = 0; i < MATCH_SLOTS; i++) begin
        match_line_known[i] = 0;
        match_target_known[i] = 0;
      end
      for (int i = 0; i < OVERRIDES; i++) begin
        override_key_known[i] = 0;
        override_address_known[i] = 0;
      end
      status_ignore = 0;
      perr_ignore = 0;
      patch_slots = 32;
      cold_reset();
    endfunction

    // The reset clears the enables only, so the other match and override fields read
    // back as unknown until they are written again.
    function void cold_reset();
      for (int i = 0; i < MATCH_SLOTS; i++) begin
        match_enable[i] = 0;
        match_line_known[i] = 0;
        match_target_known[i] = 0;
      end
      for (int i = 0; i < OVERRIDES; i++) begin
        override_enable[i] = 0;
        override_key_known[i] = 0;
        override_address_known[i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        return_stack[i] = '0;
        loop_counter[i] = '0;
      end
      return_pointer = 0;
      return_depth = 0;
      run = 0;
      lock = 0;
      rs_overflow = 0;
      rs_underflow = 0;
      parity_flag = 0;
      perr_count = 0;
      perr_line = 0;
      drop_work();
    endfunction

    function void drop_work();
      queue_packet.delete();
      queue_entry.delete();
      queue_cycle.delete();
      active = 0;
    endfunction

    function void flush();
      drop_work();
      return_depth = 0;
    endfunction

    // entry point

    function uaddr_t entry_address(logic [11:0] key);
      for (int i = 0; i < OVERRIDES; i++)
        if (override_enable[i] && override_key[i] == key)
          return normal_address(override_address[i]);
      for (int t = 0; t < PLA_TERMS; t++)
        if ((key & PLA_MASK[t]) == PLA_VALUE[t])
          return PLA_ADDRESS[t];
      return '0;
    endfunction

    function int match_slot(int line);
      for (int i = 0; i < patch_slots; i++)
        if (match_enable[i] && int'(match_line[i]) == line)
          return i;
      return -1;
    endfunction

    // Fetch address after the check against the match registers.
    function uaddr_t patched(uaddr_t address);
      int slot;
      address = normal_address(address);
      if (address[13])
        return address;
      slot = match_slot(address_line(address));
      if (slot < 0)
        return address;
      return patch_address(match_target[slot], address[1:0]);
    endfunction

    function line_t read_line(uaddr_t address);
      int line;
      line = address_line(address);
      return address[13] ? patch[line] : store[line];
    endfunction

    function bit line_known(uaddr_t address);
      int line;
      line = address_line(address);
      return address[13] ? patch_known[line] : store_known[line];
    endfunction

    function void log_error(uaddr_t address);
      int line;
      line = address_line(address);
      parity_flag = 1;
      if (perr_count != 16'hFFFF)
        perr_count = perr_count + 1;
      perr_line = address[13] ? 12'(12'h800 + line) : 12'(line);
    endfunction

    // decode queue

    function void accept(packet_t accepted, longint cycle);
      queue_packet.push_back(accepted);
      queue_entry.push_back(entry_address(accepted[11:0]));
      queue_cycle.push_back(cycle);
    endfunction

    function bit busy();
      return active || queue_packet.size() > 0;
    endfunction

    function void start_flow();
      packet = queue_packet.pop_front();
      fetch = queue_entry.pop_front();
      flow_cycle = queue_cycle.pop_front();
      first_pending = 1;
      active = 1;
    endfunction

    // One fetch window of the running flow, with the side effects of its sequencing word.
    // The condition flags are be_cond as driven two cycles before the window's port cycle.
    function useq_window window(logic [7:0] condition);
      useq_window w;
      uaddr_t address;
      uaddr_t second;
      uaddr_t continuation;
      uaddr_t next_line;
      uaddr_t target;
      line_t line;
      line_t line2;
      logic [31:0] word;
      logic [3:0] op;
      int offset;
      int second_slot;
      bit cut;
      bit take;
      w = new;
      address = patched(fetch);
      offset = address[1:0];
      line = read_line(address);
      next_line = line_after(address);
      line2 = read_line(next_line);
      word = line[247:216];
      op = word[3:0];
      target = normal_address(word[21:8]);
      second_slot = (!address[13] && offset != 0) ? match_slot(address_line(next_line)) : -1;
      cut = !is_sequential(op) || second_slot >= 0;
      w.fetch = address;
      w.op = op;
      w.count = cut ? 4 - offset : 4;
      w.taken = 0;
      w.flow_end = 0;

      // slots
      for (int k = 0; k < w.count; k++) begin
        int position;
        position = offset + k;
        if (position < 4) begin
          uaddr_t micro;
          micro = address;
          micro[1:0] = 2'(position);
          w.slot[k] = make_slot(line[54 * position +: 54], packet, parity_error(line),
                                first_pending && k == 0, position == 3 && op >= OP_END, micro);
        end else begin
          uaddr_t micro;
          micro = next_line;
          micro[1:0] = 2'(position - 4);
          w.slot[k] = make_slot(line2[54 * (position - 4) +: 54], packet, parity_error(line2),
                                first_pending && k == 0, 1'b0, micro);
        end
      end
      first_pending = 0;

      // error log, first line then second
      if (parity_error(line))
        log_error(address);
      if (offset + w.count > 4 && parity_error(line2))
        log_error(next_line);

      // next address
      continuation = window_after(address);
      case (op)
        OP_SEQ, OP_LDI, OP_LDM: begin
          if (op == OP_LDI)
            loop_counter[word[5:4]] = word[23:8];
          if (op == OP_LDM)
            loop_counter[word[5:4]] = packet[83:68];
          if (second_slot >= 0)
            fetch = patch_address(match_target[second_slot], 0);
          else
            fetch = continuation;
        end
        OP_JMP:
          fetch = target;
        OP_BR, OP_BRN: begin
          take = condition[word[6:4]] ^ (op == OP_BRN);
          fetch = take ? target : next_line;
          w.taken = take;
        end
        OP_CALL: begin
          return_pointer = return_pointer + 1;
          return_stack[return_pointer] = next_line;
          if (return_depth == 4)
            rs_overflow = 1;
          else
            return_depth = return_depth + 1;
          fetch = target;
        end
        OP_RET: begin
          fetch = return_stack[return_pointer];
          return_pointer = return_pointer - 1;
          if (return_depth == 0)
            rs_underflow = 1;
          else
            return_depth = return_depth - 1;
        end
        OP_LOOP: begin
          if (loop_counter[word[5:4]] == 16'd1) begin
            loop_counter[word[5:4]] = 0;
            fetch = next_line;
          end else begin
            loop_counter[word[5:4]] = loop_counter[word[5:4]] - 1;
            fetch = target;
            w.taken = 1;
          end
        end
        default: begin
          w.flow_end = 1;
          active = 0;
        end
      endcase
      w.next = fetch;

      // spacing to the next window
      if (w.flow_end)
        w.gap = GAP_FLOW_END;
      else if (!cut)
        w.gap = GAP_NEXT;
      else if (is_sequential(op))
        w.gap = GAP_REDIRECT;
      else if (offset == 0 && fetch == continuation)
        w.gap = GAP_NEXT;
      else if (patched(fetch) == patched(continuation))
        w.gap = GAP_EITHER;
      else
        w.gap = GAP_REDIRECT;
      if (w.gap != GAP_NEXT)
        w.taken = w.taken && w.gap == GAP_REDIRECT;
      else
        w.taken = 0;
      return w;
    endfunction

    // Every line that a window at this fetch address may read, for the bench's load check.
    function bit window_known(uaddr_t address);
      address = patched(address);
      return line_known(address) && line_known(line_after(address));
    endfunction

    // AXI4-Lite registers

    function logic [1:0] write(logic [16:0] address, logic [31:0] data, logic [3:0] strobe, bit idle);
      int index;
      address[1:0] = 2'b0;
      if (strobe != 4'hF)
        return RESP_SLVERR;
      if (address < MATCH_BASE) begin
        int word;
        word = address[4:2];
        if (run || !idle || (address < PATCH_BASE && lock))
          return RESP_SLVERR;
        staging[word] = data;
        staging_known[word] = 1;
        if (word == 7) begin
          line_t line;
          bit known;
          known = 1;
          for (int w = 0; w < 8; w++) begin
            line[32 * w +: 32] = staging[w];
            known = known && staging_known[w];
          end
          if (address < PATCH_BASE) begin
            store[address[15:5]] = line;
            store_known[address[15:5]] = known;
          end else begin
            patch[address[11:5]] = line;
            patch_known[address[11:5]] = known;
          end
        end
        return RESP_OKAY;
      end
      if (address < OVR_BASE) begin
        index = (address - MATCH_BASE) >> 3;
        if (index >= patch_slots || run || !idle)
          return RESP_SLVERR;
        if (address[2]) begin
          match_target[index] = data[6:0];
          match_target_known[index] = 1;
        end else begin
          match_line[index] = data[10:0];
          match_enable[index] = data[31];
          match_line_known[index] = 1;
        end
        return RESP_OKAY;
      end
      if (address < CTRL_ADDR) begin
        index = (address - OVR_BASE) >> 3;
        if (run || !idle)
          return RESP_SLVERR;
        if (address[2]) begin
          override_address[index] = data[13:0];
          override_address_known[index] = 1;
        end else begin
          override_key[index] = data[11:0];
          override_enable[index] = data[31];
          override_key_known[index] = 1;
        end
        return RESP_OKAY;
      end
      case (address)
        CTRL_ADDR: begin
          run = data[0];
          lock = lock || data[1];
        end
        STATUS_ADDR: begin
          rs_overflow = rs_overflow && !data[8];
          rs_underflow = rs_underflow && !data[9];
          parity_flag = parity_flag && !data[10];
        end
        PERR_COUNT_ADDR:
          perr_count = 0;
        PERR_ADDR_ADDR, CONFIG_ADDR: ;
        default:
          return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    // Read prediction; bits clear in mask are not checked.
    function logic [1:0] read(logic [16:0] address, bit idle, output logic [31:0] data,
                              output logic [31:0] mask);
      int index;
      address[1:0] = 2'b0;
      data = 0;
      mask = '1;
      if (address < MATCH_BASE) begin
        int line;
        int word;
        word = address[4:2];
        if (run || !idle)
          return RESP_SLVERR;
        if (address < PATCH_BASE) begin
          line = address[15:5];
          data = store[line][32 * word +: 32];
          if (!store_known[line])
            mask = 0;
        end else begin
          line = address[11:5];
          data = patch[line][32 * word +: 32];
          if (!patch_known[line])
            mask = 0;
        end
        return RESP_OKAY;
      end
      if (address < OVR_BASE) begin
        index = (address - MATCH_BASE) >> 3;
        if (index >= patch_slots)
          return RESP_SLVERR;
        if (address[2]) begin
          data = {25'b0, match_target[index]};
          if (!match_target_known[index])
            mask = 32'hFFFF_FF80;
        end else begin
          data = {match_enable[index], 20'b0, match_line[index]};
          if (!match_line_known[index])
            mask = 32'hFFFF_F800;
        end
        return RESP_OKAY;
      end
      if (address < CTRL_ADDR) begin
        index = (address - OVR_BASE) >> 3;
        if (address[2]) begin
          data = {18'b0, override_address[index]};
          if (!override_address_known[index])
            mask = 32'hFFFF_C000;
        end else begin
          data = {override_enable[index], 19'b0, override_key[index]};
          if (!override_key_known[index])
            mask = 32'hFFFF_F000;
        end
        return RESP_OKAY;
      end
      case (address)
        CTRL_ADDR:
          data = {30'b0, lock, run};
        STATUS_ADDR: begin
          data = {21'b0, parity_flag, rs_underflow, rs_overflow, 5'b0, idle, lock, run};
          mask = ~status_ignore;
        end
        PERR_COUNT_ADDR: begin
          data = {16'b0, perr_count};
          if (perr_ignore)
            mask = 32'hFFFF_0000;
        end
        PERR_ADDR_ADDR: begin
          data = {20'b0, perr_line};
          if (perr_ignore)
            mask = 32'hFFFF_F000;
        end
        CONFIG_ADDR:
          data = {16'b0, 8'(ALLOC_CREDITS), 8'(patch_slots)};
        default:
          return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

  endclass

endpackage
