// Reset rule and memory stubs shared by the miters

`ifndef RESET_STEPS
`define RESET_STEPS 16
`endif

// A reset input starts asserted, and every low pulse lasts at least RESET_STEPS global
// steps, sixteen or eight core_clk cycles unless the proof script asks for shorter pulses.
module useq_reset_rule (
  input logic reset_n
);

  logic [4:0] low_steps = 5'd0;

  always @($global_clock) begin
    if (reset_n)
      low_steps <= 5'd0;
    else if (low_steps != 5'd`RESET_STEPS)
      low_steps <= low_steps + 5'd1;
  end

  initial assume (!reset_n);

  always @* begin
    if (low_steps != 5'd0 && low_steps != 5'd`RESET_STEPS)
      assume (!reset_n);
    assert (low_steps <= 5'd`RESET_STEPS);
  end

endmodule

// The memories' contents play no part in the miters, which compare the memory bus itself.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = '0;

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = '0;

endmodule
