// Behavioural models of the ASAP7 cells that the RTL instantiates, for our own simulations

// Integrated clock gate. The enable is latched while the clock is low, so a change at the
// rising edge reaches the gated clock only after the next falling edge.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
