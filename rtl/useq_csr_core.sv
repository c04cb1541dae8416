// Control, status and loading registers, and the core end of the AXI4-Lite request handshake.
// A request from the AXI half is taken into the address and data registers, checked against
// the access policy in the next cycle and carried out, and answered by an acknowledge that
// stays high until the request falls. Store and patch reads wait for the store's read line.
// Store and patch writes fill the staging line, and the write of word 7 sends it to the store.
module useq_csr_core #(
  parameter int PATCH_SLOTS = 32
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         axi_reset_in_core,
  input  logic         scan_en,
  input  logic         close_link,

  // handshake with the AXI half
  input  logic         link,
  input  logic         request,
  input  logic         request_write,
  input  logic [16:2]  request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic         response_error,
  output logic [31:0]  response_data,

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
  input  logic [11:0]  parity_error_line
);

  localparam int ALLOC_CREDITS = 32;

  // registers of the control block, by address bits 4:2
  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] PERR_COUNT = 3'd2;
  localparam logic [2:0] PERR_ADDR = 3'd3;
  localparam logic [2:0] CONFIG = 3'd4;
  localparam logic [2:0] LAST_WORD = 3'd7;

  logic         open_q;
  logic         decide_q;
  logic         wait_q;
  logic         drop_q;
  logic         acknowledge_q;
  logic         error_q;
  logic [31:0]  read_data_q;
  logic [16:2]  address_q;
  logic         write_q;
  logic [31:0]  data_q;
  logic         cfg_write_q;
  logic         mem_request_q;
  logic         run_q;
  logic         lock_q;
  logic         rs_ovf_q;
  logic         rs_unf_q;
  logic         perr_q;
  logic [15:0]  perr_count_q;
  logic [11:0]  perr_addr_q;
  logic [255:0] staging_line;

  logic         take;
  logic         in_store;
  logic         in_patch;
  logic         in_match;
  logic         in_override;
  logic         in_registers;
  logic         line_access;
  logic         table_access;
  logic         loadable;
  logic         allowed;
  logic         accept;
  logic         staging_write;
  logic         line_write;
  logic         memory_read;
  logic         table_write;
  logic         register_write;
  logic         control_write;
  logic         status_write;
  logic         count_write;
  logic         finish;
  logic [31:0]  register_data;
  logic [31:0]  decide_data;
  logic [31:0]  memory_word;
  logic         parity_error;
  logic [15:0]  count_base;
  logic [16:0]  count_sum;

  // A core reset closes the handshake until the AXI half is seen with its link down. By then
  // it has dropped any request raised before it learned of the reset, so none is replayed.
  assign take = request & open_q & ~decide_q & ~wait_q & ~acknowledge_q;

  // address decode
  assign in_store = ~address_q[16];
  assign in_patch = address_q[16:12] == 5'h10;
  assign in_match = (address_q[16:9] == 8'h88) & (address_q[8:3] < 6'(PATCH_SLOTS));
  assign in_override = address_q[16:8] == 9'h112;
  assign in_registers = (address_q[16:5] == 12'h898) & (address_q[4:2] <= CONFIG);
  assign line_access = in_store | in_patch;
  assign table_access = in_match | in_override;

  // access policy
  // Nothing is carried out once a core reset has begun to close the port, so every request
  // that the AXI half no longer waits for changes nothing.
  assign loadable = ~run_q & idle;
  assign allowed = ~close_link & ((line_access & loadable & ~(in_store & write_q & lock_q)) | (table_access & (loadable | ~write_q)) | in_registers);

  // actions of the decide cycle
  assign accept = decide_q & allowed;
  assign staging_write = accept & write_q & line_access;
  assign line_write = staging_write & (address_q[4:2] == LAST_WORD);
  assign memory_read = accept & ~write_q & line_access;
  assign table_write = accept & write_q & table_access;
  assign register_write = accept & write_q & in_registers;
  assign control_write = register_write & (address_q[4:2] == CTRL);
  assign status_write = register_write & (address_q[4:2] == STATUS);
  assign count_write = register_write & (address_q[4:2] == PERR_COUNT);
  assign finish = (decide_q & ~memory_read) | (wait_q & mem_read_valid);

  // handshake and bus pulses. drop_q records an AXI reset since the request was taken, and
  // its response is then dropped, so that a slow store read never answers a later request.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      open_q <= 1'b0;
      decide_q <= 1'b0;
      wait_q <= 1'b0;
      drop_q <= 1'b0;
      acknowledge_q <= 1'b0;
      cfg_write_q <= 1'b0;
      mem_request_q <= 1'b0;
    end else begin
      open_q <= open_q | ~link;
      decide_q <= take;
      wait_q <= memory_read | (wait_q & ~mem_read_valid);
      drop_q <= axi_reset_in_core | (drop_q & ~take);
      acknowledge_q <= ~axi_reset_in_core & ((finish & ~drop_q) | (acknowledge_q & request));
      cfg_write_q <= table_write;
      mem_request_q <= line_write | memory_read;
    end
  end

  // request taken
  always_ff @(posedge core_clk) begin
    if (take) begin
      address_q <= request_address;
      write_q <= request_write;
      data_q <= request_data;
    end
  end

  // read data
  always_comb begin
    case (address_q[4:2])
      CTRL: register_data = {30'd0, lock_q, run_q};
      STATUS: register_data = {21'd0, perr_q, rs_unf_q, rs_ovf_q, 5'd0, idle, lock_q, run_q};
      PERR_COUNT: register_data = {16'd0, perr_count_q};
      PERR_ADDR: register_data = {20'd0, perr_addr_q};
      default: register_data = {16'd0, 8'(ALLOC_CREDITS), 8'(PATCH_SLOTS)};
    endcase
  end

  assign decide_data = ({32{in_registers}} & register_data) | ({32{in_match}} & match_read_data) | ({32{in_override}} & override_read_data);
  assign memory_word = mem_read_line[32*address_q[4:2] +: 32];

  // response
  always_ff @(posedge core_clk) begin
    if (finish) begin
      error_q <= decide_q & ~allowed;
      read_data_q <= wait_q ? memory_word : decide_data;
    end
  end

  // CTRL
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      run_q <= 1'b0;
      lock_q <= 1'b0;
    end else if (control_write) begin
      run_q <= data_q[0];
      lock_q <= lock_q | data_q[1];
    end
  end

  // STATUS sticky bits, where a new event wins over a clear in the same cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rs_ovf_q <= 1'b0;
      rs_unf_q <= 1'b0;
      perr_q <= 1'b0;
    end else begin
      rs_ovf_q <= stack_overflow | (rs_ovf_q & ~(status_write & data_q[8]));
      rs_unf_q <= stack_underflow | (rs_unf_q & ~(status_write & data_q[9]));
      perr_q <= parity_error | (perr_q & ~(status_write & data_q[10]));
    end
  end

  // parity error log
  assign parity_error = parity_error_count != 2'd0;
  assign count_base = count_write ? 16'd0 : perr_count_q;
  assign count_sum = {1'b0, count_base} + {15'd0, parity_error_count};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      perr_count_q <= 16'd0;
      perr_addr_q <= 12'd0;
    end else begin
      perr_count_q <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
      if (parity_error) begin
        perr_addr_q <= parity_error_line;
      end
    end
  end

  // staging line, one clock gate a word
  for (genvar word = 0; word < 8; word++) begin : g_staging
    logic        staging_clock;
    logic [31:0] staging_word;

    useq_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (staging_write && address_q[4:2] == 3'(word)),
      .test_enable (scan_en),
      .gated_clock (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      staging_word <= data_q;
    end

    assign staging_line[32*word +: 32] = staging_word;
  end

  assign acknowledge = acknowledge_q;
  assign response_error = error_q;
  assign response_data = read_data_q;

  assign run = run_q;

  // Bits 1:0 of AXI addresses are ignored, so owners see word addresses.
  assign cfg_write = cfg_write_q;
  assign cfg_address = {address_q, 2'b00};
  assign cfg_write_data = data_q;

  // A patch address has bits 15:12 at 0, so the same bits give the store or patch line.
  assign mem_request = mem_request_q;
  assign mem_write = write_q;
  assign mem_patch = address_q[16];
  assign mem_line = address_q[15:5];
  assign mem_write_line = staging_line;

endmodule
