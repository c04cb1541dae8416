// Patch check of one fetch candidate against every match register
module useq_patch_check #(
  parameter int PATCH_SLOTS = 32
) (
  input  logic [13:0]                  address,
  input  logic [PATCH_SLOTS-1:0]       match_enable,
  input  logic [PATCH_SLOTS-1:0][10:0] match_line,
  input  logic [PATCH_SLOTS-1:0][10:0] match_previous,
  input  logic [PATCH_SLOTS-1:0][6:0]  match_target,
  output logic [13:0]                  fetch_address,
  output logic                         cut
);

  // The tree covers the 64 slots that the register map can address.
  localparam int TREE_SLOTS = 64;

  // Lowest matching slot wins
  function automatic logic [7:0] lowest_match(input logic [TREE_SLOTS-1:0] hit,
                                             input logic [TREE_SLOTS-1:0][6:0] target);
    for (int width = TREE_SLOTS / 2; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        target[i] = hit[2*i] ? target[2*i] : target[2*i+1];
        hit[i] = hit[2*i] | hit[2*i+1];
      end
    end
    return {hit[0], target[0]};
  endfunction

  logic [TREE_SLOTS-1:0]      line_hit;
  logic [TREE_SLOTS-1:0]      next_hit;
  logic [TREE_SLOTS-1:0][6:0] target;
  logic                       patched;
  logic [6:0]                 patch_line;

  // Store-space compares, own line and the line after it
  always_comb begin
    line_hit = '0;
    next_hit = '0;
    target = '0;
    for (int i = 0; i < PATCH_SLOTS; i++) begin
      line_hit[i] = match_enable[i] & ~address[13] & (address[12:2] == match_line[i]);
      next_hit[i] = match_enable[i] & ~address[13] & (address[12:2] == match_previous[i]);
      target[i] = match_target[i];
    end
  end

  assign {patched, patch_line} = lowest_match(line_hit, target);

  // A patched own line moves the fetch, keeping the offset. A patched next line cuts the window.
  assign fetch_address = patched ? {1'b1, 4'b0000, patch_line, address[1:0]} : address;
  assign cut = ~patched & (|next_hit) & (address[1:0] != 2'd0);

endmodule
