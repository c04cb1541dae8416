// Register block: the AXI4-Lite slave in axi_clk and the registers and loading in core_clk
module useq_csr #(
  parameter int PATCH_SLOTS = 32
) (
  input  logic         axi_clk,
  input  logic         core_clk,
  input  logic         axi_reset,
  input  logic         core_reset,
  input  logic         close_link,
  input  logic         axi_reset_in_core,
  input  logic         scan_en,

  // AXI4-Lite slave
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

  // control
  output logic         run,
  input  logic         idle,

  // configuration bus
  output logic         cfg_write,
  output logic [16:0]  cfg_address,
  output logic [31:0]  cfg_write_data,
  input  logic [31:0]  match_read_data,
  input  logic [31:0]  override_read_data,

  // memory bus
  output logic         mem_request,
  output logic         mem_write,
  output logic         mem_patch,
  output logic [10:0]  mem_line,
  output logic [255:0] mem_write_line,
  input  logic [255:0] mem_read_line,
  input  logic         mem_read_valid,

  // status events
  input  logic         stack_overflow,
  input  logic         stack_underflow,
  input  logic [1:0]   parity_error_count,
  input  logic [11:0]  parity_error_line,

  // port state for the core reset order
  output logic         link
);

  logic        request;
  logic        request_write;
  logic [16:2] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  useq_csr_axi u_axi (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .close_link        (close_link),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .link              (link),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_data     (response_data)
  );

  useq_csr_core #(
    .PATCH_SLOTS (PATCH_SLOTS)
  ) u_core (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .axi_reset_in_core  (axi_reset_in_core),
    .scan_en            (scan_en),
    .close_link         (close_link),
    .link               (link),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_data      (response_data),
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
    .parity_error_line  (parity_error_line)
  );

endmodule
