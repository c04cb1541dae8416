// Next-address unit. Each cycle it decodes the sequencing word of the window in the steering
// stage and picks the next fetch among candidates that are ready before the line arrives
// (sequential, next line, return, queue entry) and the word's own target, each checked against
// every patch match register in parallel. A redirect discards the two fetches behind the window,
// whose credits come back when they leave the pipeline, and a fetch is issued only with four free
// credits. The unit also holds the return stack, the loop counters and the match registers.
module useq_nxt #(
  parameter int PATCH_SLOTS = 32
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  // configuration bus
  input  logic        cfg_write,
  input  logic [16:0] cfg_address,
  input  logic [31:0] cfg_write_data,
  output logic [31:0] match_read_data,

  // back end
  input  logic [7:0]  be_cond,
  input  logic        flush,

  // decode queue head and flow packet
  input  logic        head_valid,
  input  logic [13:0] head_address,
  output logic        flow_start,
  input  logic [15:0] packet_count,

  // credits
  input  logic        credit_ok,
  output logic        issue,

  // sequencing word of the window in the steering stage
  input  logic [3:0]  word_op,
  input  logic [2:0]  word_cond,
  input  logic [15:0] word_value,

  // fetch address towards the store
  output logic [13:2] fetch_address,
  output logic        fetch_valid,

  // window in the steering stage
  output logic [13:0] window_address,
  output logic [10:0] window_next_line,
  output logic        window_cut,
  output logic        window_first,
  output logic        window_live,
  output logic        window_token,

  // status
  output logic        stack_overflow,
  output logic        stack_underflow,
  output logic        busy
);

  localparam logic [3:0] OP_JMP  = 4'd1;
  localparam logic [3:0] OP_BR   = 4'd2;
  localparam logic [3:0] OP_BRN  = 4'd3;
  localparam logic [3:0] OP_CALL = 4'd4;
  localparam logic [3:0] OP_RET  = 4'd5;
  localparam logic [3:0] OP_LOOP = 4'd6;
  localparam logic [3:0] OP_LDI  = 4'd7;
  localparam logic [3:0] OP_LDM  = 4'd8;
  localparam logic [3:0] OP_END  = 4'd9;

  // Patch-space addresses keep bits 12:9 at zero, so that compares need no space test.
  function automatic logic [13:0] normal(input logic [13:0] address);
    return address[13] ? {address[13], 4'b0000, address[8:0]} : address;
  endfunction

  function automatic logic [10:0] next_line(input logic [13:2] address);
    return address[13] ? {4'b0000, address[8:2] + 7'd1} : address[12:2] + 11'd1;
  endfunction

  // Match registers

  logic [PATCH_SLOTS-1:0]       match_enable_q;
  logic [PATCH_SLOTS-1:0][10:0] match_line_q;
  logic [PATCH_SLOTS-1:0][10:0] match_previous;
  logic [PATCH_SLOTS-1:0][6:0]  match_target_q;
  logic [PATCH_SLOTS-1:0]       line_write;
  logic [PATCH_SLOTS-1:0]       target_write;
  logic [PATCH_SLOTS-1:0]       line_clock;
  logic [PATCH_SLOTS-1:0]       target_clock;
  logic                         match_area;
  logic [5:0]                   match_index;

  assign match_area = cfg_address[16:9] == 8'h88;
  assign match_index = cfg_address[8:3];

  for (genvar slot = 0; slot < PATCH_SLOTS; slot++) begin : g_match
    assign line_write[slot] = cfg_write & match_area & ~cfg_address[2] & (match_index == slot);
    assign target_write[slot] = cfg_write & match_area & cfg_address[2] & (match_index == slot);
    assign match_previous[slot] = match_line_q[slot] - 11'd1;

    always_ff @(posedge clock) begin
      if (reset) begin
        match_enable_q[slot] <= 1'b0;
      end else if (line_write[slot]) begin
        match_enable_q[slot] <= cfg_write_data[31];
      end
    end

    useq_clock_gate u_line_gate (
      .clock       (clock),
      .enable      (line_write[slot]),
      .test_enable (scan_en),
      .gated_clock (line_clock[slot])
    );

    logic [10:0] line_q;

    always_ff @(posedge line_clock[slot]) begin
      line_q <= cfg_write_data[10:0];
    end

    assign match_line_q[slot] = line_q;

    useq_clock_gate u_target_gate (
      .clock       (clock),
      .enable      (target_write[slot]),
      .test_enable (scan_en),
      .gated_clock (target_clock[slot])
    );

    logic [6:0] target_q;

    always_ff @(posedge target_clock[slot]) begin
      target_q <= cfg_write_data[6:0];
    end

    assign match_target_q[slot] = target_q;
  end

  always_comb begin
    match_read_data = '0;
    for (int i = 0; i < PATCH_SLOTS; i++) begin
      if (match_index == 6'(i)) begin
        match_read_data = cfg_address[2] ? {25'd0, match_target_q[i]} : {match_enable_q[i], 20'd0, match_line_q[i]};
      end
    end
  end

  // Pipeline registers

  logic [13:0] fetch_address_q;
  logic        fetch_cut_q;
  logic        fetch_first_q;
  logic        fetch_valid_q;
  logic        fetch_pending_q;
  logic        flow_active_q;
  logic [13:0] read_address_q;
  logic        read_cut_q;
  logic        read_first_q;
  logic        read_token_q;
  logic        read_live_q;
  logic [13:0] window_address_q;
  logic [10:0] window_next_line_q;
  logic        window_cut_q;
  logic        window_first_q;
  logic        window_token_q;
  logic        window_live_q;

  // Return stack, loop counters and condition flags

  logic [3:0][13:2] stack_q;
  logic [1:0]       stack_pointer_q;
  logic [2:0]       stack_depth_q;
  logic [3:0][15:0] counter_q;
  logic [3:0][15:0] counter_d;
  logic [3:0]       counter_one_q;
  logic [7:0]       condition_q;

  // Candidates

  logic [13:0] window_next;
  logic [13:0] window_sequential;
  logic [13:0] sequential_address;
  logic [13:0] target_address;
  logic [13:0] return_address;
  logic [13:0] entry_address;
  logic [13:0] sequential_fetch;
  logic [13:0] next_fetch;
  logic [13:0] target_fetch;
  logic [13:0] return_fetch;
  logic [13:0] entry_fetch;
  logic        sequential_cut;
  logic        next_cut;
  logic        target_cut;
  logic        return_cut;
  logic        entry_cut;

  assign window_next = {window_address_q[13], window_next_line_q, 2'd0};
  assign window_sequential = {window_address_q[13], window_next_line_q, window_address_q[1:0]};
  assign sequential_address = fetch_pending_q ? fetch_address_q : {fetch_address_q[13], next_line(fetch_address_q[13:2]), fetch_address_q[1:0]};
  assign target_address = normal(word_value[13:0]);
  assign return_address = {stack_q[stack_pointer_q], 2'd0};
  assign entry_address = normal(head_address);

  useq_patch_check #(.PATCH_SLOTS(PATCH_SLOTS)) u_sequential_check (
    .address        (sequential_address),
    .match_enable   (match_enable_q),
    .match_line     (match_line_q),
    .match_previous (match_previous),
    .match_target   (match_target_q),
    .fetch_address  (sequential_fetch),
    .cut            (sequential_cut)
  );

  useq_patch_check #(.PATCH_SLOTS(PATCH_SLOTS)) u_next_check (
    .address        (window_next),
    .match_enable   (match_enable_q),
    .match_line     (match_line_q),
    .match_previous (match_previous),
    .match_target   (match_target_q),
    .fetch_address  (next_fetch),
    .cut            (next_cut)
  );

  useq_patch_check #(.PATCH_SLOTS(PATCH_SLOTS)) u_target_check (
    .address        (target_address),
    .match_enable   (match_enable_q),
    .match_line     (match_line_q),
    .match_previous (match_previous),
    .match_target   (match_target_q),
    .fetch_address  (target_fetch),
    .cut            (target_cut)
  );

  useq_patch_check #(.PATCH_SLOTS(PATCH_SLOTS)) u_return_check (
    .address        (return_address),
    .match_enable   (match_enable_q),
    .match_line     (match_line_q),
    .match_previous (match_previous),
    .match_target   (match_target_q),
    .fetch_address  (return_fetch),
    .cut            (return_cut)
  );

  useq_patch_check #(.PATCH_SLOTS(PATCH_SLOTS)) u_entry_check (
    .address        (entry_address),
    .match_enable   (match_enable_q),
    .match_line     (match_line_q),
    .match_previous (match_previous),
    .match_target   (match_target_q),
    .fetch_address  (entry_fetch),
    .cut            (entry_cut)
  );

  // Word decode

  logic act;
  logic sequential_word;
  logic end_word;
  logic flag;
  logic loop_exit;
  logic to_target;
  logic to_next;
  logic to_return;
  logic redirect;
  logic kill;

  assign act = window_live_q & ~flush;
  assign sequential_word = (word_op == 4'd0) | (word_op == OP_LDI) | (word_op == OP_LDM);
  assign end_word = word_op >= OP_END;
  assign flag = condition_q[word_cond];
  assign loop_exit = counter_one_q[word_cond[1:0]];

  assign to_target = (word_op == OP_JMP) | (word_op == OP_CALL) | ((word_op == OP_BR) & flag) | ((word_op == OP_BRN) & ~flag) | ((word_op == OP_LOOP) & ~loop_exit);
  assign to_next = (sequential_word & window_cut_q) | ((word_op == OP_BR) & ~flag) | ((word_op == OP_BRN) & flag) | ((word_op == OP_LOOP) & loop_exit);
  assign to_return = word_op == OP_RET;

  // A control word costs no redirect when its next address is the fetch already behind it.
  assign redirect = act & (end_word | (to_next & (window_address_q[1:0] != 2'd0)) | (to_target & (target_address != window_sequential)) | (to_return & (return_address != window_sequential)));
  assign kill = redirect | flush;

  // Next fetch select

  logic select_sequential;
  logic select_next;
  logic select_target;
  logic select_return;
  logic select_entry;
  logic candidate_valid;
  logic [13:0] candidate_fetch;
  logic        candidate_cut;

  assign select_entry = ~flush & head_valid & ((redirect & end_word) | ~flow_active_q);
  assign select_target = redirect & to_target;
  assign select_next = redirect & to_next;
  assign select_return = redirect & to_return;
  assign select_sequential = ~flush & ~redirect & flow_active_q;
  assign candidate_valid = select_sequential | select_next | select_target | select_return | select_entry;

  assign candidate_fetch = ({14{select_sequential}} & sequential_fetch) | ({14{select_next}} & next_fetch) | ({14{select_target}} & target_fetch) | ({14{select_return}} & return_fetch) | ({14{select_entry}} & entry_fetch);
  assign candidate_cut = (select_sequential & sequential_cut) | (select_next & next_cut) | (select_target & target_cut) | (select_return & return_cut) | (select_entry & entry_cut);

  assign issue = candidate_valid & credit_ok;
  assign flow_start = select_entry;

  // Fetch address register
  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_valid_q <= 1'b0;
      fetch_pending_q <= 1'b0;
      flow_active_q <= 1'b0;
    end else begin
      fetch_valid_q <= issue;
      fetch_pending_q <= candidate_valid & ~credit_ok;
      flow_active_q <= ~flush & (select_entry | (flow_active_q & ~(redirect & end_word)));
    end
  end

  always_ff @(posedge clock) begin
    if (candidate_valid) begin
      fetch_address_q <= candidate_fetch;
      fetch_cut_q <= candidate_cut;
      fetch_first_q <= select_entry | (select_sequential & fetch_pending_q & fetch_first_q);
    end
  end

  // Read and steering stages. Killed fetches keep their token so that their credits return.
  always_ff @(posedge clock) begin
    if (reset) begin
      read_token_q <= 1'b0;
      read_live_q <= 1'b0;
      window_token_q <= 1'b0;
      window_live_q <= 1'b0;
    end else begin
      read_token_q <= fetch_valid_q;
      read_live_q <= fetch_valid_q & ~kill;
      window_token_q <= read_token_q;
      window_live_q <= read_live_q & ~kill;
    end
  end

  always_ff @(posedge clock) begin
    read_address_q <= fetch_address_q;
    read_cut_q <= fetch_cut_q;
    read_first_q <= fetch_first_q;
    window_address_q <= read_address_q;
    window_next_line_q <= next_line(read_address_q[13:2]);
    window_cut_q <= read_cut_q;
    window_first_q <= read_first_q;
  end

  // Return stack
  logic push;
  logic pop;

  assign push = act & (word_op == OP_CALL);
  assign pop = act & to_return;

  always_ff @(posedge clock) begin
    if (reset) begin
      stack_q <= '0;
      stack_pointer_q <= 2'd0;
      stack_depth_q <= 3'd0;
      stack_overflow <= 1'b0;
      stack_underflow <= 1'b0;
    end else begin
      stack_overflow <= push & (stack_depth_q == 3'd4);
      stack_underflow <= pop & (stack_depth_q == 3'd0);
      if (flush) begin
        stack_depth_q <= 3'd0;
      end else if (push) begin
        stack_pointer_q <= stack_pointer_q + 2'd1;
        stack_q[stack_pointer_q + 2'd1] <= window_next[13:2];
        if (stack_depth_q != 3'd4) begin
          stack_depth_q <= stack_depth_q + 3'd1;
        end
      end else if (pop) begin
        stack_pointer_q <= stack_pointer_q - 2'd1;
        if (stack_depth_q != 3'd0) begin
          stack_depth_q <= stack_depth_q - 3'd1;
        end
      end
    end
  end

  // Loop counters, each with a registered "next decrement reaches zero" flag
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      counter_d[i] = counter_q[i];
      if (act & (word_cond[1:0] == 2'(i))) begin
        if (word_op == OP_LOOP) begin
          counter_d[i] = counter_one_q[i] ? 16'd0 : counter_q[i] - 16'd1;
        end else if (word_op == OP_LDI) begin
          counter_d[i] = word_value;
        end else if (word_op == OP_LDM) begin
          counter_d[i] = packet_count;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      counter_q <= '0;
      counter_one_q <= '0;
    end else begin
      counter_q <= counter_d;
      for (int i = 0; i < 4; i++) begin
        counter_one_q[i] <= counter_d[i] == 16'd1;
      end
    end
  end

  // Condition flags, registered at the pins
  always_ff @(posedge clock) begin
    condition_q <= be_cond;
  end

  // Outputs
  assign fetch_address = fetch_address_q[13:2];
  assign fetch_valid = fetch_valid_q;
  assign window_address = window_address_q;
  assign window_next_line = window_next_line_q;
  assign window_cut = window_cut_q;
  assign window_first = window_first_q;
  assign window_live = window_live_q;
  assign window_token = window_token_q;
  assign busy = flow_active_q | fetch_valid_q | read_token_q | window_token_q;

endmodule
