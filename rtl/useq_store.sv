// Microcode store: eight line-interleaved banks and two patch RAMs. A fetch of line L reads
// L and L + 1 from two macros of one space, and the bank multiplexers sort them into the even
// and odd line registers, with a copy of the first line's sequencing word for the next-address
// unit. The memory bus from the register block uses the same macros while the sequencer is idle.
module useq_store (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  // fetch, decode stage
  input  logic [13:2]  fetch_address,
  input  logic         fetch_valid,

  // memory bus
  input  logic         mem_request,
  input  logic         mem_write,
  input  logic         mem_patch,
  input  logic [10:0]  mem_line,
  input  logic [255:0] mem_write_line,
  output logic [255:0] mem_read_line,
  output logic         mem_read_valid,

  // line registers
  output logic [255:0] even_line,
  output logic [255:0] odd_line,
  output logic [3:0]   word_op,
  output logic [2:0]   word_cond,
  output logic [15:0]  word_value
);

  // Macro addresses and enables

  logic        access_patch;
  logic [10:0] access_line;
  logic        access_valid;
  logic [7:0]  bank_enable;
  logic [7:0]  bank_row;
  logic [7:0]  first_bank_row;
  logic [1:0]  patch_enable;
  logic [5:0]  patch_row;
  logic [5:0]  first_patch_row;

  assign access_patch = mem_request ? mem_patch : fetch_address[13];
  assign access_line = mem_request ? mem_line : fetch_address[12:2];
  assign access_valid = mem_request | fetch_valid;

  // Only bank 0 can hold line L + 1 in the row after line L, when L is the last line of a row.
  assign bank_row = access_line[10:3];
  assign first_bank_row = access_line[10:3] + {7'd0, access_line[2:0] == 3'd7};
  assign patch_row = access_line[6:1];
  assign first_patch_row = access_line[6:1] + {5'd0, access_line[0]};

  // A fetch enables the bank of line L and the next one, a memory access only the first.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_enable[bank] = ~access_patch & ((access_valid & (access_line[2:0] == 3'(bank))) | (fetch_valid & (access_line[2:0] + 3'd1 == 3'(bank))));
    end
    for (int macro = 0; macro < 2; macro++) begin
      patch_enable[macro] = access_patch & (fetch_valid | (mem_request & (access_line[0] == 1'(macro))));
    end
  end

  // Macros

  logic [7:0][255:0] bank_data;
  logic [1:0][255:0] patch_data;
  logic              write;

  assign write = mem_request & mem_write;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    useq_sram_256x256 u_bank (
      .clock      (clock),
      .enable     (bank_enable[bank]),
      .write      (write),
      .address    (bank == 0 ? first_bank_row : bank_row),
      .write_data (mem_write_line),
      .read_data  (bank_data[bank])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_patch
    useq_sram_64x256 u_patch (
      .clock      (clock),
      .enable     (patch_enable[macro]),
      .write      (write),
      .address    (macro == 0 ? first_patch_row : patch_row),
      .write_data (mem_write_line),
      .read_data  (patch_data[macro])
    );
  end

  // Bank selects for the read stage, one-hot over banks 0, 2, 4, 6 (or 1, 3, 5, 7) and the patch RAM
  logic [1:0] even_bank;
  logic [4:0] even_select_q;
  logic [4:0] odd_select_q;
  logic       read_first_odd_q;
  logic       read_fetch_q;
  logic       read_memory_q;

  assign even_bank = access_line[2:1] + {1'b0, access_line[0]};

  always_ff @(posedge clock) begin
    for (int index = 0; index < 4; index++) begin
      even_select_q[index] <= ~access_patch & (even_bank == 2'(index));
      odd_select_q[index] <= ~access_patch & (access_line[2:1] == 2'(index));
    end
    even_select_q[4] <= access_patch;
    odd_select_q[4] <= access_patch;
    read_first_odd_q <= access_line[0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_fetch_q <= 1'b0;
      read_memory_q <= 1'b0;
      mem_read_valid <= 1'b0;
    end else begin
      read_fetch_q <= fetch_valid;
      read_memory_q <= mem_request & ~mem_write;
      mem_read_valid <= read_memory_q;
    end
  end

  // Bank multiplexers
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic [22:0]  first_word;

  always_comb begin
    even_data = {256{even_select_q[4]}} & patch_data[0];
    odd_data = {256{odd_select_q[4]}} & patch_data[1];
    for (int index = 0; index < 4; index++) begin
      even_data = even_data | ({256{even_select_q[index]}} & bank_data[2*index]);
      odd_data = odd_data | ({256{odd_select_q[index]}} & bank_data[2*index+1]);
    end
  end

  assign first_word = read_first_odd_q ? {odd_data[239:224], odd_data[222:216]} : {even_data[239:224], even_data[222:216]};

  // Line registers
  logic         line_clock;
  logic [255:0] even_line_q;
  logic [255:0] odd_line_q;
  logic         line_first_odd_q;

  useq_clock_gate u_line_gate (
    .clock       (clock),
    .enable      (read_fetch_q | read_memory_q),
    .test_enable (scan_en),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock) begin
    even_line_q <= even_data;
    odd_line_q <= odd_data;
    line_first_odd_q <= read_first_odd_q;
    word_op <= first_word[3:0];
    word_cond <= first_word[6:4];
    word_value <= first_word[22:7];
  end

  assign even_line = even_line_q;
  assign odd_line = odd_line_q;
  assign mem_read_line = line_first_odd_q ? odd_line_q : even_line_q;

endmodule
