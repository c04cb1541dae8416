// Reset synchronizer, asserted asynchronously and released on the second clock edge
module useq_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // These two flops are the only asynchronous ones in the design, and they stay out of
  // the scan chains.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The reset pin drives the domain directly in test, so that it stays controllable.
  assign reset = scan_mode ? ~reset_n : ~second_stage;

endmodule
