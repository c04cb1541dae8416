// Decode port and macro-op queue. An accepted packet waits one cycle in the input register
// while the entry point is looked up, and is then written with its entry address into an
// eight-entry queue, whose head the next-address unit pops when it starts the flow. The ready
// output is registered, and counts the input register and one more acceptance against the space
// left, so that it never needs the late pop.
module useq_decq (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  // decode port
  input  logic         dec_valid,
  input  logic [95:0]  dec_packet,
  output logic         dec_ready,

  input  logic         run,
  input  logic         flush,

  // entry lookup
  output logic [11:0]  key,
  input  logic [13:0]  entry_address,

  // queue head
  input  logic         flow_start,
  output logic         head_valid,
  output logic [13:0]  head_address,
  output logic [95:12] head_packet,
  output logic         empty
);

  // Input register
  logic        dec_ready_q;
  logic        input_valid_q;
  logic [95:0] input_packet_q;

  always_ff @(posedge clock) begin
    input_packet_q <= dec_packet;
  end

  assign key = input_packet_q[11:0];

  // Queue
  logic [7:0][95:12] entry_packet_q;
  logic [7:0][13:0]  entry_address_q;
  logic [7:0]        entry_clock;
  logic [2:0]        head_q;
  logic [2:0]        tail_q;
  logic [3:0]        count_q;
  logic              write;

  assign write = input_valid_q & ~flush;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    useq_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (write & (tail_q == 3'(entry))),
      .test_enable (scan_en),
      .gated_clock (entry_clock[entry])
    );

    logic [95:12] packet_q;
    logic [13:0]  address_q;

    always_ff @(posedge entry_clock[entry]) begin
      packet_q <= input_packet_q[95:12];
      address_q <= entry_address;
    end

    assign entry_packet_q[entry] = packet_q;
    assign entry_address_q[entry] = address_q;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      dec_ready_q <= 1'b0;
      input_valid_q <= 1'b0;
      head_q <= 3'd0;
      tail_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      dec_ready_q <= run & (count_q + {3'd0, input_valid_q} + {3'd0, dec_ready_q} < 4'd8);
      input_valid_q <= dec_valid & dec_ready_q;
      if (flush) begin
        head_q <= 3'd0;
        tail_q <= 3'd0;
        count_q <= 4'd0;
      end else begin
        head_q <= head_q + {2'd0, flow_start};
        tail_q <= tail_q + {2'd0, write};
        count_q <= count_q + {3'd0, write} - {3'd0, flow_start};
      end
    end
  end

  assign dec_ready = dec_ready_q;
  assign head_valid = count_q != 4'd0;
  assign head_address = entry_address_q[head_q];
  assign head_packet = entry_packet_q[head_q];
  assign empty = ~input_valid_q & ~head_valid;

endmodule
