// Two register blocks with their reset synchronizers, the core reset order and the store's
// read timing, the original and a mutant, driven by the same inputs and compared at every
// global step
module csr_miter (
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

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
  input  logic         stack_overflow,
  input  logic         stack_underflow,
  input  logic [1:0]   parity_error_count,
  input  logic [11:0]  parity_error_line,
  input  logic [13:2]  fetch_address,
  input  logic         fetch_valid
);

  // Clocks. A global step is half a core_clk cycle, and axi_clk rises on every second
  // rising edge of core_clk.
  logic [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  logic core_clk;
  logic axi_clk;

  assign core_clk = phase[0];
  assign axi_clk = phase == 2'd1 || phase == 2'd2;

  // Resets. Both start asserted, and each low pulse lasts at least eight core_clk cycles.
  useq_reset_rule u_core_rule (.reset_n(core_rst_n));
  useq_reset_rule u_axi_rule (.reset_n(axi_rst_n));

  // original
  logic         gold_s_axi_awready;
  logic         gold_s_axi_wready;
  logic         gold_s_axi_bvalid;
  logic [1:0]   gold_s_axi_bresp;
  logic         gold_s_axi_arready;
  logic         gold_s_axi_rvalid;
  logic [31:0]  gold_s_axi_rdata;
  logic [1:0]   gold_s_axi_rresp;
  logic         gold_run;
  logic         gold_cfg_write;
  logic [16:0]  gold_cfg_address;
  logic [31:0]  gold_cfg_write_data;
  logic         gold_mem_request;
  logic         gold_mem_write;
  logic         gold_mem_patch;
  logic [10:0]  gold_mem_line;
  logic [255:0] gold_mem_write_line;
  logic         gold_core_reset;

  csr_side #(.MUTANT(0)) u_gold (
    .core_clk, .core_rst_n, .axi_clk, .axi_rst_n,
    .s_axi_awvalid, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wdata, .s_axi_wstrb, .s_axi_bready,
    .s_axi_arvalid, .s_axi_araddr, .s_axi_rready,
    .idle, .match_read_data, .override_read_data, .mem_read_line,
    .stack_overflow, .stack_underflow, .parity_error_count, .parity_error_line,
    .fetch_address, .fetch_valid,
    .s_axi_awready (gold_s_axi_awready),
    .s_axi_wready  (gold_s_axi_wready),
    .s_axi_bvalid  (gold_s_axi_bvalid),
    .s_axi_bresp   (gold_s_axi_bresp),
    .s_axi_arready (gold_s_axi_arready),
    .s_axi_rvalid  (gold_s_axi_rvalid),
    .s_axi_rdata   (gold_s_axi_rdata),
    .s_axi_rresp   (gold_s_axi_rresp),
    .run           (gold_run),
    .cfg_write     (gold_cfg_write),
    .cfg_address   (gold_cfg_address),
    .cfg_write_data(gold_cfg_write_data),
    .mem_request   (gold_mem_request),
    .mem_write     (gold_mem_write),
    .mem_patch     (gold_mem_patch),
    .mem_line      (gold_mem_line),
    .mem_write_line(gold_mem_write_line),
    .core_reset    (gold_core_reset)
  );

  // mutant
  logic         mutant_s_axi_awready;
  logic         mutant_s_axi_wready;
  logic         mutant_s_axi_bvalid;
  logic [1:0]   mutant_s_axi_bresp;
  logic         mutant_s_axi_arready;
  logic         mutant_s_axi_rvalid;
  logic [31:0]  mutant_s_axi_rdata;
  logic [1:0]   mutant_s_axi_rresp;
  logic         mutant_run;
  logic         mutant_cfg_write;
  logic [16:0]  mutant_cfg_address;
  logic [31:0]  mutant_cfg_write_data;
  logic         mutant_mem_request;
  logic         mutant_mem_write;
  logic         mutant_mem_patch;
  logic [10:0]  mutant_mem_line;
  logic [255:0] mutant_mem_write_line;
  logic         mutant_core_reset;

  csr_side #(.MUTANT(1)) u_mutant (
    .core_clk, .core_rst_n, .axi_clk, .axi_rst_n,
    .s_axi_awvalid, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wdata, .s_axi_wstrb, .s_axi_bready,
    .s_axi_arvalid, .s_axi_araddr, .s_axi_rready,
    .idle, .match_read_data, .override_read_data, .mem_read_line,
    .stack_overflow, .stack_underflow, .parity_error_count, .parity_error_line,
    .fetch_address, .fetch_valid,
    .s_axi_awready (mutant_s_axi_awready),
    .s_axi_wready  (mutant_s_axi_wready),
    .s_axi_bvalid  (mutant_s_axi_bvalid),
    .s_axi_bresp   (mutant_s_axi_bresp),
    .s_axi_arready (mutant_s_axi_arready),
    .s_axi_rvalid  (mutant_s_axi_rvalid),
    .s_axi_rdata   (mutant_s_axi_rdata),
    .s_axi_rresp   (mutant_s_axi_rresp),
    .run           (mutant_run),
    .cfg_write     (mutant_cfg_write),
    .cfg_address   (mutant_cfg_address),
    .cfg_write_data(mutant_cfg_write_data),
    .mem_request   (mutant_mem_request),
    .mem_write     (mutant_mem_write),
    .mem_patch     (mutant_mem_patch),
    .mem_line      (mutant_mem_line),
    .mem_write_line(mutant_mem_write_line),
    .core_reset    (mutant_core_reset)
  );

  // Every output of the register block and the core logic's reset, valid or not, in every step
  always @* begin
    assert (gold_s_axi_awready == mutant_s_axi_awready);
    assert (gold_s_axi_wready == mutant_s_axi_wready);
    assert (gold_s_axi_bvalid == mutant_s_axi_bvalid);
    assert (gold_s_axi_bresp == mutant_s_axi_bresp);
    assert (gold_s_axi_arready == mutant_s_axi_arready);
    assert (gold_s_axi_rvalid == mutant_s_axi_rvalid);
    assert (gold_s_axi_rdata == mutant_s_axi_rdata);
    assert (gold_s_axi_rresp == mutant_s_axi_rresp);
    assert (gold_run == mutant_run);
    assert (gold_cfg_write == mutant_cfg_write);
    assert (gold_cfg_address == mutant_cfg_address);
    assert (gold_cfg_write_data == mutant_cfg_write_data);
    assert (gold_mem_request == mutant_mem_request);
    assert (gold_mem_write == mutant_mem_write);
    assert (gold_mem_patch == mutant_mem_patch);
    assert (gold_mem_line == mutant_mem_line);
    assert (gold_mem_write_line == mutant_mem_write_line);
    assert (gold_core_reset == mutant_core_reset);
  end

endmodule

// One side of the miter, wired as in the top level. MUTANT selects the mutated modules,
// which the proof script makes from the RTL.
module csr_side #(
  parameter bit MUTANT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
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
  input  logic         stack_overflow,
  input  logic         stack_underflow,
  input  logic [1:0]   parity_error_count,
  input  logic [11:0]  parity_error_line,
  input  logic [13:2]  fetch_address,
  input  logic         fetch_valid,
  output logic         s_axi_awready,
  output logic         s_axi_wready,
  output logic         s_axi_bvalid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_arready,
  output logic         s_axi_rvalid,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         run,
  output logic         cfg_write,
  output logic [16:0]  cfg_address,
  output logic [31:0]  cfg_write_data,
  output logic         mem_request,
  output logic         mem_write,
  output logic         mem_patch,
  output logic [10:0]  mem_line,
  output logic [255:0] mem_write_line,
  output logic         core_reset
);

  logic core_reset_sync;
  logic axi_reset;
  logic axi_reset_in_core;
  logic link;
  logic close_link;
  logic mem_read_valid;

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

  if (MUTANT) begin : g_mutant
    `MUTANT_SYNC2 u_axi_reset_in_core (
      .clock (core_clk), .data_in (axi_reset), .scan_mode (1'b0), .data_out (axi_reset_in_core)
    );

    `MUTANT_CSR #(.PATCH_SLOTS (48)) u_csr (
      .axi_clk, .core_clk, .axi_reset, .core_reset, .close_link, .axi_reset_in_core,
      .scan_en (1'b0),
      .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wready, .s_axi_wdata,
      .s_axi_wstrb, .s_axi_bvalid, .s_axi_bready, .s_axi_bresp, .s_axi_arvalid, .s_axi_arready,
      .s_axi_araddr, .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp,
      .run, .idle, .cfg_write, .cfg_address, .cfg_write_data, .match_read_data, .override_read_data,
      .mem_request, .mem_write, .mem_patch, .mem_line, .mem_write_line, .mem_read_line,
      .mem_read_valid, .stack_overflow, .stack_underflow, .parity_error_count, .parity_error_line,
      .link
    );
  end else begin : g_gold
    useq_sync2 u_axi_reset_in_core (
      .clock (core_clk), .data_in (axi_reset), .scan_mode (1'b0), .data_out (axi_reset_in_core)
    );

    useq_csr #(.PATCH_SLOTS (48)) u_csr (
      .axi_clk, .core_clk, .axi_reset, .core_reset, .close_link, .axi_reset_in_core,
      .scan_en (1'b0),
      .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wready, .s_axi_wdata,
      .s_axi_wstrb, .s_axi_bvalid, .s_axi_bready, .s_axi_bresp, .s_axi_arvalid, .s_axi_arready,
      .s_axi_araddr, .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp,
      .run, .idle, .cfg_write, .cfg_address, .cfg_write_data, .match_read_data, .override_read_data,
      .mem_request, .mem_write, .mem_patch, .mem_line, .mem_write_line, .mem_read_line,
      .mem_read_valid, .stack_overflow, .stack_underflow, .parity_error_count, .parity_error_line,
      .link
    );
  end

  // The store gives mem_read_valid. Its read data comes in as a free input shared by both
  // sides, which is sound while both sides drive the memory bus and the core reset alike.
  useq_store u_store (
    .clock          (core_clk),
    .reset          (core_reset),
    .scan_en        (1'b0),
    .fetch_address  (fetch_address),
    .fetch_valid    (fetch_valid),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_patch      (mem_patch),
    .mem_line       (mem_line),
    .mem_write_line (mem_write_line),
    .mem_read_line  (),
    .mem_read_valid (mem_read_valid),
    .even_line      (),
    .odd_line       (),
    .word_op        (),
    .word_cond      (),
    .word_value     ()
  );

endmodule
