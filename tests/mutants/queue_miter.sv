// Two decode queues, the original and a mutant, behind one core reset synchronizer and one
// control register block, compared at every global step. The queue's other inputs, and
// every input of the register block, are free.
module queue_miter (
  input  logic         core_rst_n,

  input  logic         dec_valid,
  input  logic [95:0]  dec_packet,
  input  logic         flush,
  input  logic [13:0]  entry_address,
  input  logic         flow_start,

  input  logic         axi_reset_in_core,
  input  logic         link,
  input  logic         request,
  input  logic         request_write,
  input  logic [16:2]  request_address,
  input  logic [31:0]  request_data,
  input  logic         idle,
  input  logic [31:0]  match_read_data,
  input  logic [31:0]  override_read_data,
  input  logic [255:0] mem_read_line,
  input  logic         mem_read_valid,
  input  logic         stack_overflow,
  input  logic         stack_underflow,
  input  logic [1:0]   parity_error_count,
  input  logic [11:0]  parity_error_line
);

  // clock, two global steps a cycle
  logic core_clk = 1'b0;

  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  useq_reset_rule u_core_rule (.reset_n(core_rst_n));

  logic core_reset;
  logic run;

  useq_reset_sync u_core_reset (
    .clock (core_clk), .reset_n (core_rst_n), .scan_mode (1'b0), .reset (core_reset)
  );

  // The register block is shared because the two sides can differ only through idle, which
  // is free here.
  useq_csr_core #(.PATCH_SLOTS (48)) u_registers (
    .core_clk, .core_reset, .axi_reset_in_core, .scan_en (1'b0),
    .link, .request, .request_write, .request_address, .request_data,
    .acknowledge (), .response_error (), .response_data (),
    .run, .idle,
    .cfg_write (), .cfg_address (), .cfg_write_data (), .match_read_data, .override_read_data,
    .mem_request (), .mem_write (), .mem_patch (), .mem_line (), .mem_write_line (),
    .mem_read_line, .mem_read_valid,
    .stack_overflow, .stack_underflow, .parity_error_count, .parity_error_line
  );

  logic         gold_ready;
  logic [11:0]  gold_key;
  logic         gold_head_valid;
  logic [13:0]  gold_head_address;
  logic [95:12] gold_head_packet;
  logic         gold_empty;

  useq_decq u_gold (
    .clock (core_clk), .reset (core_reset), .scan_en (1'b0),
    .dec_valid, .dec_packet, .dec_ready (gold_ready), .run, .flush,
    .key (gold_key), .entry_address, .flow_start,
    .head_valid (gold_head_valid), .head_address (gold_head_address),
    .head_packet (gold_head_packet), .empty (gold_empty)
  );

  logic         mutant_ready;
  logic [11:0]  mutant_key;
  logic         mutant_head_valid;
  logic [13:0]  mutant_head_address;
  logic [95:12] mutant_head_packet;
  logic         mutant_empty;

  `MUTANT_DECQ u_mutant (
    .clock (core_clk), .reset (core_reset), .scan_en (1'b0),
    .dec_valid, .dec_packet, .dec_ready (mutant_ready), .run, .flush,
    .key (mutant_key), .entry_address, .flow_start,
    .head_valid (mutant_head_valid), .head_address (mutant_head_address),
    .head_packet (mutant_head_packet), .empty (mutant_empty)
  );

  // dec_ready at the port is gated by the reset pin, as in the top level
  always @* begin
    assert ((gold_ready & core_rst_n) == (mutant_ready & core_rst_n));
    assert (gold_key == mutant_key);
    assert (gold_head_valid == mutant_head_valid);
    assert (gold_head_address == mutant_head_address);
    assert (gold_head_packet == mutant_head_packet);
    assert (gold_empty == mutant_empty);
  end

endmodule
