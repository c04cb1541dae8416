// Directed checks of the reference model against cases worked out by hand
module useq_model_check;

  import useq_pla_pkg::*;
  import useq_model_pkg::*;

  useq_model model;
  int errors;

  task automatic expect_equal(string name, logic [95:0] got, logic [95:0] expected);
    if (got !== expected) begin
      $display("%s: %h, expected %h", name, got, expected);
      errors++;
    end
  endtask

  function automatic template_t template(logic [15:0] uop, logic [2:0] substitute, logic [2:0] imm_select,
                                         logic [7:0] imm8);
    return {imm_select, substitute, imm8, 8'h33, 8'h22, 8'h11, uop};
  endfunction

  function automatic void load(bit space, int line, logic [31:0] word);
    line_t value;
    value = make_line(template(16'(4 * line), 0, 0, 0), template(16'(4 * line + 1), 0, 0, 0),
                      template(16'(4 * line + 2), 0, 0, 0), template(16'(4 * line + 3), 0, 0, 0), word);
    if (space) begin
      model.patch[line] = value;
      model.patch_known[line] = 1;
    end else begin
      model.store[line] = value;
      model.store_known[line] = 1;
    end
  endfunction

  initial begin
    useq_window w;
    packet_t packet;
    line_t line;
    errors = 0;
    model = new;
    model.run = 0;

    // entry point: exact term, group term, miss, override
    expect_equal("exact key", model.entry_address(PLA_VALUE[5]), PLA_ADDRESS[5]);
    expect_equal("group key", model.entry_address(12'h0A7), PLA_ADDRESS[64 + 10]);
    expect_equal("missed key", model.entry_address(12'hC01), 0);
    void'(model.write(OVR_BASE + 17'h18, 32'h0000_2345, 4'hF, 1));
    void'(model.write(OVR_BASE + 17'h1C, 32'h0000_0C01, 4'hF, 1));
    expect_equal("disabled override", model.entry_address(12'hC01), 0);
    void'(model.write(OVR_BASE + 17'h18, 32'h8000_0C01, 4'hF, 1));
    expect_equal("override", model.entry_address(12'hC01), 14'h0C01);

    // parity: one group per 31 bits, parity bit included
    line = make_line(template(1, 0, 0, 0), template(2, 0, 0, 0), template(3, 0, 0, 0), template(4, 0, 0, 0), 0);
    expect_equal("clean line", parity_error(line), 0);
    line[250] = !line[250];
    expect_equal("parity bit flipped", parity_error(line), 1);

    // slot fields: substitution, packet immediate plus imm8 with wrap, tag, uaddr
    packet = {12'hABC, 16'h0005, 32'hFFFF_FFFF, 8'h44, 8'h55, 8'h66, 12'h123};
    expect_equal("slot imm 4",
                 make_slot(template(16'hBEEF, 3'b101, 3'd4, 8'h02), packet, 0, 1, 0, store_address(1, 3)),
                 {9'(store_address(1, 3)), 1'b0, 1'b1, 1'b0, 12'hABC, 32'h0000_0001, 8'h44, 8'h22, 8'h66, 16'hBEEF});
    expect_equal("slot imm 3",
                 make_slot(template(16'h0001, 3'b000, 3'd3, 8'h80), packet, 1, 0, 1, patch_address(9, 2)),
                 {9'(patch_address(9, 2)), 1'b1, 1'b0, 1'b1, 12'hABC, 32'h0000_0005, 8'h33, 8'h22, 8'h11, 16'h0001});

    // a window at offset 2 of line 0x100 with line 0x101 patched is cut after line 0x100
    load(0, 12'h100, 0);
    load(0, 12'h101, 0);
    load(1, 7, 32'h9);
    void'(model.write(MATCH_BASE + 17'h14, 32'h7, 4'hF, 1));
    void'(model.write(MATCH_BASE + 17'h10, 32'h8000_0101, 4'hF, 1));
    model.accept(packet, 0);
    model.start_flow();
    model.fetch = store_address(12'h100, 2);
    w = model.window(0);
    expect_equal("cut window size", w.count, 2);
    expect_equal("cut window slot 1 uaddr", w.slot[1][95:87], 9'(store_address(12'h100, 3)));
    expect_equal("cut window next", w.next, patch_address(7, 0));
    expect_equal("cut window gap", w.gap, GAP_REDIRECT);
    w = model.window(0);
    expect_equal("patch window uop", w.slot[0][15:0], 16'(4 * 7));
    expect_equal("patch window last", w.slot[3][86], 1);
    expect_equal("flow end", w.gap, GAP_FLOW_END);

    // a window at offset 3 runs into the next line
    load(0, 20, 0);
    load(0, 21, 32'h9);
    model.accept(packet, 0);
    model.start_flow();
    model.fetch = store_address(20, 3);
    w = model.window(0);
    expect_equal("spanning window size", w.count, 4);
    expect_equal("spanning window slot 3", w.slot[3][15:0], 16'(4 * 21 + 2));
    expect_equal("spanning window next", w.next, store_address(21, 3));

    // five calls keep four entries; the fifth return reads the entry of the fifth call
    for (int i = 0; i < 5; i++)
      load(0, 40 + 2 * i, {10'b0, store_address(40 + 2 * i + 2, 0), 4'b0, OP_CALL});
    model.accept(packet, 0);
    model.start_flow();
    model.fetch = store_address(40, 0);
    for (int i = 0; i < 5; i++)
      void'(model.window(0));
    expect_equal("overflow", model.rs_overflow, 1);
    expect_equal("depth after overflow", model.return_depth, 4);
    expect_equal("top entry", model.return_stack[model.return_pointer], store_address(49, 0));

    if (errors == 0)
      $display("model checks passed");
    else
      $error("%0d model checks failed", errors);
    $finish;
  end

endmodule
