// Simulation model of the kit's fakeram7_64x256 macro
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // A write replaces the whole row, where the kit's own model ORs it into the old contents.
  // A read during a write returns the old row. With ce_in low, rd_out holds the last read
  // data instead of going unknown, so that four-state simulations stay clean.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
