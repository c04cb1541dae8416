// Two-flop synchronizer for the other clock domain's reset
module useq_sync2 (
  input  logic clock,
  input  logic data_in,
  input  logic scan_mode,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // No reset here. The flops carry a reset into a domain that may itself be in reset, and
  // they pass both its assertion and its release.
  always_ff @(posedge clock) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  // bypass in test
  assign data_out = scan_mode ? data_in : second_stage;

endmodule
