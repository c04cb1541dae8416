// Stimulus for the sequencer testbench: random source and microcode image builder
package useq_tb_pkg;

  import useq_pla_pkg::*;
  import useq_model_pkg::*;

  // Our own generator, so that Verilator and the four-state simulator see the same stimulus.
  class useq_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h2545_F491 ^ 32'(seed * 32'h9E37_79B9);
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class useq_image;
    useq_random random;
    line_t store [STORE_LINES];
    line_t patch [PATCH_LINES];
    bit store_used [STORE_LINES];
    bit patch_used [PATCH_LINES];
    int pending_store [$];
    int pending_patch [$];
    int next_free;

    function new(useq_random source);
      random = source;
      for (int i = 0; i < STORE_LINES; i++)
        store_used[i] = 0;
      for (int i = 0; i < PATCH_LINES; i++)
        patch_used[i] = 0;
      next_free = 1200;
    endfunction

    // templates

    function template_t template_any();
      template_t t;
      t[15:0] = random.next();
      t[47:16] = random.next();
      t[50:48] = random.next();
      t[53:51] = random.next();
      return t;
    endfunction

    // sequencing words, with random bits wherever the word's operation ignores them

    function logic [31:0] word(logic [3:0] op, int condition, uaddr_t target, logic [15:0] value);
      logic [31:0] w;
      w = random.next();
      w[3:0] = op;
      case (op)
        OP_BR, OP_BRN:
          w[6:4] = 3'(condition);
        OP_LOOP, OP_LDI, OP_LDM:
          w[5:4] = 2'(condition);
        default: ;
      endcase
      case (op)
        OP_JMP, OP_BR, OP_BRN, OP_CALL, OP_LOOP:
          w[21:8] = target;
        OP_LDI:
          w[23:8] = value;
        default: ;
      endcase
      return w;
    endfunction

    function logic [31:0] seq();
      return word(OP_SEQ, 0, 0, 0);
    endfunction

    function logic [31:0] jmp(uaddr_t target);
      return word(OP_JMP, 0, target, 0);
    endfunction

    function logic [31:0] br(int condition, uaddr_t target);
      return word(OP_BR, condition, target, 0);
    endfunction

    function logic [31:0] brn(int condition, uaddr_t target);
      return word(OP_BRN, condition, target, 0);
    endfunction

    function logic [31:0] call(uaddr_t target);
      return word(OP_CALL, 0, target, 0);
    endfunction

    function logic [31:0] ret();
      return word(OP_RET, 0, 0, 0);
    endfunction

    function logic [31:0] loop(int counter, uaddr_t target);
      return word(OP_LOOP, counter, target, 0);
    endfunction

    function logic [31:0] ldi(int counter, logic [15:0] value);
      return word(OP_LDI, counter, 0, value);
    endfunction

    function logic [31:0] ldm(int counter);
      return word(OP_LDM, counter, 0, 0);
    endfunction

    // END, or now and then one of the reserved codes that act as END
    function logic [31:0] fin();
      logic [3:0] op;
      op = random.chance(25) ? 4'(random.range(10, 15)) : OP_END;
      return word(op, 0, 0, 0);
    endfunction

    // lines

    function void put(bit space, int line, logic [31:0] w);
      put_line(space, line, make_line(template_any(), template_any(), template_any(), template_any(), w));
    endfunction

    function void put_line(bit space, int line, line_t value);
      if (space) begin
        if (patch_used[line])
          $fatal(1, "image: patch line %0d placed twice", line);
        patch_used[line] = 1;
        patch[line] = value;
        pending_patch.push_back(line);
      end else begin
        if (store_used[line])
          $fatal(1, "image: store line %0d placed twice", line);
        store_used[line] = 1;
        store[line] = value;
        pending_store.push_back(line);
      end
    endfunction

    // Replaces a placed line, for a reload while the sequencer is stopped.
    function void replace(bit space, int line, line_t value);
      if (space) begin
        patch[line] = value;
        pending_patch.push_back(line);
      end else begin
        store[line] = value;
        pending_store.push_back(line);
      end
    endfunction

    // Flips one bit of a placed line, which leaves one parity group failing.
    function void corrupt(bit space, int line, int position);
      if (space)
        patch[line][position] = !patch[line][position];
      else
        store[line][position] = !store[line][position];
    endfunction

    function bit store_free(int first, int count);
      for (int i = 0; i < count; i++)
        if (store_used[(first + i) % STORE_LINES])
          return 0;
      return 1;
    endfunction

    // First run of free store lines from the allocation pointer on.
    function int allocate(int count);
      for (int tries = 0; tries < STORE_LINES; tries++) begin
        int first;
        first = (next_free + tries) % STORE_LINES;
        if (first + count <= STORE_LINES && store_free(first, count)) begin
          next_free = first + count;
          return first;
        end
      end
      $fatal(1, "image: no room for %0d lines", count);
      return 0;
    endfunction

    function int allocate_patch(int count);
      for (int first = 0; first + count <= PATCH_LINES; first++) begin
        bit free;
        free = 1;
        for (int i = 0; i < count; i++)
          free = free && !patch_used[first + i];
        if (free)
          return first;
      end
      $fatal(1, "image: no room for %0d patch lines", count);
      return 0;
    endfunction

    // A straight run of count lines from address start, ending in END.
    function void straight(uaddr_t start, int count);
      for (int i = 0; i < count; i++) begin
        int line;
        line = (address_line(start) + i) % (start[13] ? PATCH_LINES : STORE_LINES);
        put(start[13], line, i == count - 1 ? fin() : seq());
      end
    endfunction
  endclass

  // Entry address of a PLA term and a key that selects it.
  function automatic logic [11:0] pla_key(int term, int variant);
    return PLA_VALUE[term] | (12'(variant) & ~PLA_MASK[term]);
  endfunction

  function automatic int pla_line(int term);
    return address_line(PLA_ADDRESS[term]);
  endfunction

  function automatic int pla_offset(int term);
    return PLA_ADDRESS[term][1:0];
  endfunction

  // First term that a key matches, or -1 for a miss.
  function automatic int pla_term(logic [11:0] key);
    for (int t = 0; t < PLA_TERMS; t++)
      if ((key & PLA_MASK[t]) == PLA_VALUE[t])
        return t;
    return -1;
  endfunction

  // A key that selects the term itself rather than an earlier one.
  function automatic logic [11:0] pla_own_key(int term, useq_random random);
    logic [11:0] key;
    for (int tries = 0; tries < 64; tries++) begin
      key = pla_key(term, int'(random.next()));
      if (pla_term(key) == term)
        return key;
    end
    for (int variant = 0; variant < 4096; variant++) begin
      key = pla_key(term, variant);
      if (pla_term(key) == term)
        return key;
    end
    $fatal(1, "no key reaches PLA term %0d", term);
    return 0;
  endfunction

  function automatic line_t with_parity(line_t line);
    line[255:248] = line_parity(line);
    return line;
  endfunction

endpackage
