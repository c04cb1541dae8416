// Order of a core reset at the AXI4-Lite port. The AXI half lowers its readies when it sees
// close_link, and the core logic takes the reset only after the link is seen down. On release
// the core logic leaves the reset first and the link opens afterwards, so no transfer is taken
// while the register block is in reset. A request that ends before the link is down is still
// taken.
module useq_reset_order (
  input  logic clock,
  input  logic reset_request,
  input  logic scan_mode,
  input  logic link,
  output logic close_link,
  output logic reset
);

  logic close_link_q;
  logic reset_q;

  always_ff @(posedge clock) begin
    close_link_q <= reset_request | (close_link_q & ~reset_q);
    reset_q <= close_link_q & ~link;
  end

  assign close_link = close_link_q | reset_q;

  // The synchronizer's bypass drives the domain directly in test.
  assign reset = scan_mode ? reset_request : reset_q;

endmodule
