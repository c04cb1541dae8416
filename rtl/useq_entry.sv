// Entry point lookup. The 32 override registers are searched first and the entry PLA second,
// the lowest matching index winning in each, and a key that matches neither enters at 0. Both
// searches are trees of two-way picks, so that the depth grows with the log of the term count.
module useq_entry (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [11:0] key,
  output logic [13:0] entry_address,

  // configuration bus
  input  logic        cfg_write,
  input  logic [16:0] cfg_address,
  input  logic [31:0] cfg_write_data,
  output logic [31:0] override_read_data
);

  import useq_pla_pkg::*;

  localparam int OVERRIDES = 32;
  localparam int TREE_TERMS = 256;

  // Lowest matching term wins
  function automatic logic [14:0] lowest_match(input logic [TREE_TERMS-1:0] hit,
                                              input logic [TREE_TERMS-1:0][13:0] address);
    for (int width = TREE_TERMS / 2; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        address[i] = hit[2*i] ? address[2*i] : address[2*i+1];
        hit[i] = hit[2*i] | hit[2*i+1];
      end
    end
    return {hit[0], address[0]};
  endfunction

  // Override registers
  logic [OVERRIDES-1:0]        override_enable_q;
  logic [OVERRIDES-1:0][11:0]  override_key_q;
  logic [OVERRIDES-1:0][13:0]  override_address_q;
  logic [OVERRIDES-1:0]        key_write;
  logic [OVERRIDES-1:0]        address_write;
  logic [OVERRIDES-1:0]        key_clock;
  logic [OVERRIDES-1:0]        address_clock;
  logic                        override_area;
  logic [4:0]                  override_index;

  assign override_area = cfg_address[16:8] == 9'h112;
  assign override_index = cfg_address[7:3];

  for (genvar index = 0; index < OVERRIDES; index++) begin : g_override
    assign key_write[index] = cfg_write & override_area & ~cfg_address[2] & (override_index == index);
    assign address_write[index] = cfg_write & override_area & cfg_address[2] & (override_index == index);

    always_ff @(posedge clock) begin
      if (reset) begin
        override_enable_q[index] <= 1'b0;
      end else if (key_write[index]) begin
        override_enable_q[index] <= cfg_write_data[31];
      end
    end

    useq_clock_gate u_key_gate (
      .clock       (clock),
      .enable      (key_write[index]),
      .test_enable (scan_en),
      .gated_clock (key_clock[index])
    );

    logic [11:0] key_q;

    always_ff @(posedge key_clock[index]) begin
      key_q <= cfg_write_data[11:0];
    end

    assign override_key_q[index] = key_q;

    useq_clock_gate u_address_gate (
      .clock       (clock),
      .enable      (address_write[index]),
      .test_enable (scan_en),
      .gated_clock (address_clock[index])
    );

    logic [13:0] address_q;

    always_ff @(posedge address_clock[index]) begin
      address_q <= cfg_write_data[13:0];
    end

    assign override_address_q[index] = address_q;
  end

  assign override_read_data = cfg_address[2] ? {18'd0, override_address_q[override_index]} : {override_enable_q[override_index], 19'd0, override_key_q[override_index]};

  // Lookup
  logic [TREE_TERMS-1:0]       override_hit;
  logic [TREE_TERMS-1:0][13:0] override_candidate;
  logic [TREE_TERMS-1:0]       term_hit;
  logic [TREE_TERMS-1:0][13:0] term_address;
  logic                        override_found;
  logic [13:0]                 override_address;
  logic                        term_found;
  logic [13:0]                 term_found_address;

  always_comb begin
    override_hit = '0;
    override_candidate = '0;
    for (int i = 0; i < OVERRIDES; i++) begin
      override_hit[i] = override_enable_q[i] & (override_key_q[i] == key);
      override_candidate[i] = override_address_q[i];
    end
    term_hit = '0;
    term_address = '0;
    for (int t = 0; t < PLA_TERMS; t++) begin
      term_hit[t] = (key & PLA_MASK[t]) == PLA_VALUE[t];
      term_address[t] = PLA_ADDRESS[t];
    end
  end

  assign {override_found, override_address} = lowest_match(override_hit, override_candidate);
  assign {term_found, term_found_address} = lowest_match(term_hit, term_address);

  assign entry_address = override_found ? override_address : ({14{term_found}} & term_found_address);

endmodule
