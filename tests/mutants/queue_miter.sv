// Two decode queues, the original and a mutant, behind one set of reset synchronizers, one
// core reset order and one register block, compared at every global step. The queue's other
// inputs, and the register block's inputs other than its clocks, axi_reset, core_reset and
// close_link, are free.
module queue_miter (
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         dec_valid,
  input  logic [95:0]  dec_packet,
  input  logic         flush,
  input  logic [13:0]  entry_address,
  input  logic         flow_start,

  input  logic         axi_reset_in_core,
  input  logic         s_axi_awvalid,
  input  logic [16:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic [16:0]  s_axi_araddr,
  input  logic         s_axi_rready,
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

  // Clocks, as in csr_miter
  logic [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  logic core_clk;
  logic axi_clk;

  assign core_clk = phase[0];
  assign axi_clk = phase == 2'd1 || phase == 2'd2;

  // Resets
  useq_reset_rule u_core_rule (.reset_n(core_rst_n));
  useq_reset_rule u_axi_rule (.reset_n(axi_rst_n));

  logic core_reset_sync;
  logic core_reset;
  logic axi_reset;
  logic link;
  logic close_link;
  logic run;

  useq_reset_sync u_core_reset (
    .clock (core_clk), .reset_n (core_rst_n), .scan_mode (1'b0), .reset (core_reset_sync)
  );

  useq_reset_sync u_axi_reset (
    .clock (axi_clk), .reset_n (axi_rst_n), .scan_mode (1'b0), .reset (axi_reset)
  );

  useq_reset_order u_core_order (
    .clock (core_clk), .reset_request (core_reset_sync), .scan_mode (1'b0), .link,
    .close_link, .reset (core_reset)
  );

  // The register block and the reset order are shared because the two sides can differ only
  // through idle, which is free here.
  useq_csr #(.PATCH_SLOTS (48)) u_registers (
    .axi_clk, .core_clk, .axi_reset, .core_reset, .close_link, .axi_reset_in_core,
    .scan_en (1'b0),
    .s_axi_awvalid, .s_axi_awready (), .s_axi_awaddr, .s_axi_wvalid, .s_axi_wready (),
    .s_axi_wdata, .s_axi_wstrb, .s_axi_bvalid (), .s_axi_bready, .s_axi_bresp (),
    .s_axi_arvalid, .s_axi_arready (), .s_axi_araddr, .s_axi_rvalid (), .s_axi_rready,
    .s_axi_rdata (), .s_axi_rresp (),
    .run, .idle,
    .cfg_write (), .cfg_address (), .cfg_write_data (), .match_read_data, .override_read_data,
    .mem_request (), .mem_write (), .mem_patch (), .mem_line (), .mem_write_line (),
    .mem_read_line, .mem_read_valid,
    .stack_overflow, .stack_underflow, .parity_error_count, .parity_error_line,
    .link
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

  // The mutated register and its original start from the same free value, so that the two
  // sides run alike until the first core reset.
  initial assume (gold_ready == mutant_ready);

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
