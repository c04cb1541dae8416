// Scan shift through every chain of the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 1200;
  localparam int CYCLES = 2 * MAX_LENGTH + 200;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int unsigned expected_flops;
  int unsigned found_flops;
  int unsigned failures;
  logic [31:0] lfsr = 32'hace1_2468;

  // Both clocks shift at 100 MHz.
  always #5 clock = ~clock;

  useq dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .axi_clk       (clock),
    .axi_rst_n     (1'b1),
    .dec_valid     (1'b0),
    .dec_ready     (),
    .dec_packet    ('0),
    .alloc_valid   (),
    .alloc_uop     (),
    .alloc_credit  ('0),
    .be_flush      (1'b0),
    .be_cond       ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Stream: sample the outputs and set new inputs at each falling edge
  initial begin
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $fatal(1, "scan: +flops=N is required");
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
      sent[cycle] = scan_in;
    end

    // Every flop of a chain inverts, so a chain of n flops gives its input n cycles later,
    // inverted when n is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= MAX_LENGTH && length == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay + 1; cycle < CYCLES && match; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ delay[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = delay;
        end
      end
      if (length == 0) begin
        $display("FAIL: chain %0d passes no stream through", chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
        found_flops += length;
      end
    end

    if (failures == 0 && found_flops != expected_flops) begin
      $display("FAIL: the chains hold %0d flops, the netlist %0d scan flops", found_flops, expected_flops);
      failures++;
    end
    if (failures != 0) begin
      $display("FAIL: scan shift");
      $fatal(1);
    end
    $display("PASS: scan shift through %0d chains, %0d flops", CHAINS, found_flops);
    $finish;
  end

endmodule
