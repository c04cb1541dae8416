// Steering and allocation port. It takes the four micro-ops from the window's offset onward out
// of the even and odd line registers, substitutes the flow packet's fields, and loads the four
// slots into the output registers. It also keeps the credit counter, which each issued fetch
// debits by four and which gets back the unused slots of every fetch when it leaves the pipeline,
// and the flush pin register.
module useq_steer (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_en,

  // back end and allocation
  input  logic          be_flush,
  output logic          flush,
  input  logic [2:0]    alloc_credit,
  output logic [3:0]    alloc_valid,
  output logic [383:0]  alloc_uop,

  // credits
  input  logic          issue,
  output logic          credit_ok,

  // flow packet
  input  logic          flow_start,
  input  logic [95:12]  head_packet,
  output logic [15:0]   packet_count,

  // window in the steering stage
  input  logic [13:0]   window_address,
  input  logic [10:0]   window_next_line,
  input  logic          window_cut,
  input  logic          window_first,
  input  logic          window_live,
  input  logic          window_token,
  input  logic [255:0]  even_line,
  input  logic [255:0]  odd_line,
  input  logic [3:0]    word_op,

  // parity log
  output logic [1:0]    parity_error_count,
  output logic [11:0]   parity_error_line,
  output logic          busy
);

  localparam logic [5:0] ALLOC_CREDITS = 6'd32;

  // Flow packet
  logic         packet_clock;
  logic [95:12] packet_q;

  useq_clock_gate u_packet_gate (
    .clock       (clock),
    .enable      (flow_start),
    .test_enable (scan_en),
    .gated_clock (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet_q <= head_packet;
  end

  assign packet_count = packet_q[83:68];

  // Window shape
  logic [1:0] offset;
  logic       first_odd;
  logic       sequential_word;
  logic       end_word;
  logic       cut;
  logic [3:0] slot_valid;

  assign offset = window_address[1:0];
  assign first_odd = window_address[2];
  assign sequential_word = (word_op == 4'd0) | (word_op == 4'd7) | (word_op == 4'd8);
  assign end_word = word_op >= 4'd9;
  assign cut = window_cut | ~sequential_word;

  // Parity, one bit for each 31-bit group
  logic [1:0] line_error;

  always_comb begin
    line_error = 2'b00;
    for (int group = 0; group < 8; group++) begin
      line_error[0] = line_error[0] | (^even_line[31*group +: 31]) ^ even_line[248 + group];
      line_error[1] = line_error[1] | (^odd_line[31*group +: 31]) ^ odd_line[248 + group];
    end
  end

  // Slots: micro-op offset + k of the window, from the first line or the line after it
  logic [7:0][53:0] template;
  logic [3:0][95:0] slot;

  assign template = {odd_line[215:0], even_line[215:0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0]  position;
      logic [2:0]  source;
      logic [53:0] micro_op;
      logic [7:0]  imm8;
      logic [31:0] immediate;
      logic [8:0]  micro_address;

      position = {1'b0, offset} + 3'(k);
      source = {first_odd ^ position[2], position[1:0]};
      micro_op = template[source];
      imm8 = micro_op[47:40];
      micro_address = window_address[8:0] + 9'(k);
      slot_valid[k] = window_live & (~cut | ~position[2]);

      case (micro_op[53:51])
        3'd0: immediate = {{24{imm8[7]}}, imm8};
        3'd1: immediate = {24'd0, imm8};
        3'd2: immediate = packet_q[67:36];
        3'd3: immediate = {16'd0, packet_q[83:68]};
        3'd4: immediate = packet_q[67:36] + {{24{imm8[7]}}, imm8};
        default: immediate = 32'd0;
      endcase

      slot[k][15:0] = micro_op[15:0];
      slot[k][23:16] = micro_op[48] ? packet_q[19:12] : micro_op[23:16];
      slot[k][31:24] = micro_op[49] ? packet_q[27:20] : micro_op[31:24];
      slot[k][39:32] = micro_op[50] ? packet_q[35:28] : micro_op[39:32];
      slot[k][71:40] = immediate;
      slot[k][83:72] = packet_q[95:84];
      slot[k][84] = line_error[source[2]];
      slot[k][85] = window_first & (k == 0);
      slot[k][86] = end_word & (position == 3'd3);
      slot[k][95:87] = micro_address;
    end
  end

  // Output registers. The flush pin clears the valid bits in its own cycle.
  logic [3:0] alloc_valid_q;
  logic       out_token_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      alloc_valid_q <= 4'd0;
      out_token_q <= 1'b0;
    end else begin
      alloc_valid_q <= slot_valid & {4{~flush & ~be_flush}};
      out_token_q <= window_token;
    end
  end

  always_ff @(posedge clock) begin
    alloc_uop <= slot;
  end

  assign alloc_valid = alloc_valid_q;

  // Parity log of the lines that deliver, taken when their slots are shown
  logic        second_delivers;
  logic        first_error;
  logic        second_error;
  logic        first_error_q;
  logic        second_error_q;
  logic [11:0] error_line_q;

  assign second_delivers = ~cut & (offset != 2'd0);
  assign first_error = line_error[first_odd];
  assign second_error = second_delivers & line_error[~first_odd];

  always_ff @(posedge clock) begin
    first_error_q <= first_error;
    second_error_q <= second_error;
    error_line_q <= second_error ? {window_address[13], window_next_line} : {window_address[13], window_address[12:2]};
  end

  assign parity_error_count = {2{alloc_valid_q[0]}} & {first_error_q & second_error_q, first_error_q ^ second_error_q};
  assign parity_error_line = error_line_q;

  // Credits
  logic [5:0] credits_q;
  logic [2:0] credit_in_q;
  logic [2:0] unused;
  logic       flush_q;

  assign unused = {2'd0, out_token_q & ~alloc_valid_q[0]} + {2'd0, out_token_q & ~alloc_valid_q[1]} + {2'd0, out_token_q & ~alloc_valid_q[2]} + {2'd0, out_token_q & ~alloc_valid_q[3]};

  always_ff @(posedge clock) begin
    if (reset) begin
      credits_q <= ALLOC_CREDITS;
      credit_in_q <= 3'd0;
      flush_q <= 1'b0;
    end else begin
      credits_q <= credits_q + {3'd0, credit_in_q} + {3'd0, unused} - {3'd0, issue, 2'd0};
      credit_in_q <= alloc_credit;
      flush_q <= be_flush;
    end
  end

  assign credit_ok = credits_q >= 6'd4;
  assign flush = flush_q;
  assign busy = out_token_q;

endmodule
