// Microcode sequencer
module useq #(
  parameter int PATCH_SLOTS = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // decode
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [95:0]  dec_packet,

  // allocation
  output logic [3:0]   alloc_valid,
  output logic [383:0] alloc_uop,
  input  logic [2:0]   alloc_credit,

  // back end
  input  logic         be_flush,
  input  logic [7:0]   be_cond,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [16:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [16:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_reset_sync;
  logic core_reset;
  logic axi_reset;
  logic axi_reset_in_core;
  logic link;
  logic close_link;

  useq_reset_sync u_core_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_sync)
  );

  useq_reset_sync u_axi_reset (
    .clock     (axi_clk),
    .reset_n   (axi_rst_n),
    .scan_mode (scan_mode),
    .reset     (axi_reset)
  );

  useq_sync2 u_axi_reset_in_core (
    .clock     (core_clk),
    .data_in   (axi_reset),
    .scan_mode (scan_mode),
    .data_out  (axi_reset_in_core)
  );

  // The AXI port closes before the core logic takes the reset.
  useq_reset_order u_core_order (
    .clock         (core_clk),
    .reset_request (core_reset_sync),
    .scan_mode     (scan_mode),
    .link          (link),
    .close_link    (close_link),
    .reset         (core_reset)
  );

  // Internal buses
  logic         run;
  logic         idle;
  logic         cfg_write;
  logic [16:0]  cfg_address;
  logic [31:0]  cfg_write_data;
  logic [31:0]  match_read_data;
  logic [31:0]  override_read_data;
  logic         mem_request;
  logic         mem_write;
  logic         mem_patch;
  logic [10:0]  mem_line;
  logic [255:0] mem_write_line;
  logic [255:0] mem_read_line;
  logic         mem_read_valid;
  logic         stack_overflow;
  logic         stack_underflow;
  logic [1:0]   parity_error_count;
  logic [11:0]  parity_error_line;

  logic         dec_ready_q;
  logic [11:0]  key;
  logic [13:0]  entry_address;
  logic         flow_start;
  logic         head_valid;
  logic [13:0]  head_address;
  logic [95:12] head_packet;
  logic         queue_empty;
  logic         flush;
  logic         issue;
  logic         credit_ok;
  logic [15:0]  packet_count;
  logic [13:2]  fetch_address;
  logic         fetch_valid;
  logic [13:0]  window_address;
  logic [10:0]  window_next_line;
  logic         window_cut;
  logic         window_first;
  logic         window_live;
  logic         window_token;
  logic [255:0] even_line;
  logic [255:0] odd_line;
  logic [3:0]   word_op;
  logic [2:0]   word_cond;
  logic [15:0]  word_value;
  logic         next_busy;
  logic         steer_busy;

  // Registers and loading
  useq_csr #(
    .PATCH_SLOTS (PATCH_SLOTS)
  ) u_csr (
    .axi_clk            (axi_clk),
    .core_clk           (core_clk),
    .axi_reset          (axi_reset),
    .core_reset         (core_reset),
    .close_link         (close_link),
    .axi_reset_in_core  (axi_reset_in_core),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .run                (run),
    .idle               (idle),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .match_read_data    (match_read_data),
    .override_read_data (override_read_data),
    .mem_request        (mem_request),
    .mem_write          (mem_write),
    .mem_patch          (mem_patch),
    .mem_line           (mem_line),
    .mem_write_line     (mem_write_line),
    .mem_read_line      (mem_read_line),
    .mem_read_valid     (mem_read_valid),
    .stack_overflow     (stack_overflow),
    .stack_underflow    (stack_underflow),
    .parity_error_count (parity_error_count),
    .parity_error_line  (parity_error_line),
    .link               (link)
  );

  // Decode port, queue and entry point
  useq_decq u_decq (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_packet    (dec_packet),
    .dec_ready     (dec_ready_q),
    .run           (run),
    .flush         (flush),
    .key           (key),
    .entry_address (entry_address),
    .flow_start    (flow_start),
    .head_valid    (head_valid),
    .head_address  (head_address),
    .head_packet   (head_packet),
    .empty         (queue_empty)
  );

  useq_entry u_entry (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .key                (key),
    .entry_address      (entry_address),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .override_read_data (override_read_data)
  );

  // Next address
  useq_nxt #(
    .PATCH_SLOTS (PATCH_SLOTS)
  ) u_nxt (
    .clock            (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_write_data   (cfg_write_data),
    .match_read_data  (match_read_data),
    .be_cond          (be_cond),
    .flush            (flush),
    .head_valid       (head_valid),
    .head_address     (head_address),
    .flow_start       (flow_start),
    .packet_count     (packet_count),
    .credit_ok        (credit_ok),
    .issue            (issue),
    .word_op          (word_op),
    .word_cond        (word_cond),
    .word_value       (word_value),
    .fetch_address    (fetch_address),
    .fetch_valid      (fetch_valid),
    .window_address   (window_address),
    .window_next_line (window_next_line),
    .window_cut       (window_cut),
    .window_first     (window_first),
    .window_live      (window_live),
    .window_token     (window_token),
    .stack_overflow   (stack_overflow),
    .stack_underflow  (stack_underflow),
    .busy             (next_busy)
  );

  // Store
  useq_store u_store (
    .clock          (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .fetch_address  (fetch_address),
    .fetch_valid    (fetch_valid),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_patch      (mem_patch),
    .mem_line       (mem_line),
    .mem_write_line (mem_write_line),
    .mem_read_line  (mem_read_line),
    .mem_read_valid (mem_read_valid),
    .even_line      (even_line),
    .odd_line       (odd_line),
    .word_op        (word_op),
    .word_cond      (word_cond),
    .word_value     (word_value)
  );

  // Steering and allocation port
  useq_steer u_steer (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .be_flush           (be_flush),
    .flush              (flush),
    .alloc_credit       (alloc_credit),
    .alloc_valid        (alloc_valid),
    .alloc_uop          (alloc_uop),
    .issue              (issue),
    .credit_ok          (credit_ok),
    .flow_start         (flow_start),
    .head_packet        (head_packet),
    .packet_count       (packet_count),
    .window_address     (window_address),
    .window_next_line   (window_next_line),
    .window_cut         (window_cut),
    .window_first       (window_first),
    .window_live        (window_live),
    .window_token       (window_token),
    .even_line          (even_line),
    .odd_line           (odd_line),
    .word_op            (word_op),
    .parity_error_count (parity_error_count),
    .parity_error_line  (parity_error_line),
    .busy               (steer_busy)
  );

  assign idle = queue_empty & ~next_busy & ~steer_busy;

  // No transfer completes in the cycle in which the core reset asserts.
  assign dec_ready = dec_ready_q & core_rst_n;

  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

endmodule
