// Self-checking top-level testbench of the microcode sequencer
module useq_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import useq_pla_pkg::*;
  import useq_model_pkg::*;
  import useq_tb_pkg::*;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic dec_valid;
  wire dec_ready;
  logic [95:0] dec_packet;
  wire [3:0] alloc_valid;
  wire [383:0] alloc_uop;
  logic [2:0] alloc_credit;
  logic be_flush;
  logic [7:0] be_cond;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [16:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [16:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  useq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_packet(dec_packet),
    .alloc_valid(alloc_valid),
    .alloc_uop(alloc_uop),
    .alloc_credit(alloc_credit),
    .be_flush(be_flush),
    .be_cond(be_cond),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int ALLOC_PROMPT = 0;
  localparam int ALLOC_THROTTLE = 1;
  localparam int ALLOC_HOLD = 2;
  localparam int ALLOC_TRICKLE = 3;

  localparam longint NEVER = -1000;

  // run state
  string test_name;
  int seed;
  useq_model model;
  useq_random rnd;
  useq_random condition_rnd;
  useq_random alloc_rnd;
  useq_random axi_rnd;
  useq_image image;
  bit checking;
  bit trace;
  longint watchdog_limit;
  int axi_response_hold;
  bit axi_random_delays;

  // Inputs change at the falling edge, outputs are read at 7/8 of the cycle and test
  // programs step at 15/16, so that nothing races a clock edge.
  int period_ps;
  longint cycle;
  longint cycle_start;
  event core_drive;
  event core_middle;
  event core_sample;
  event core_tick;
  event axi_drive;
  event axi_sample;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1111;
    period_ps = int'(period_ns * 1000.0);
    core_clk = 0;
    axi_clk = 0;
    cycle = 0;
    #(period_ps / 2);
    forever begin
      cycle = cycle + 1;
      cycle_start = $time;
      core_clk = 1;
      axi_clk = !cycle[0];
      #(period_ps / 2);
      core_clk = 0;
      ->core_drive;
      if (!cycle[0])
        ->axi_drive;
      #(period_ps * 5 / 8 - period_ps / 2);
      ->core_middle;
      #(period_ps * 7 / 8 - period_ps * 5 / 8);
      ->core_sample;
      if (cycle[0])
        ->axi_sample;
      #(period_ps * 15 / 16 - period_ps * 7 / 8);
      ->core_tick;
      #(period_ps - period_ps * 15 / 16);
    end
  end

  // failure

  task automatic fail(input string message);
    $display("[%0t ps] cycle %0d, test %s: %s", $time, cycle, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  function automatic string slot_text(slot_t s);
    return $sformatf("uop=%h dst=%h src1=%h src2=%h imm=%h tag=%h error=%b first=%b last=%b uaddr=%h",
                     s[15:0], s[23:16], s[31:24], s[39:32], s[71:40], s[83:72], s[84], s[85], s[86],
                     s[95:87]);
  endfunction

  // decode driver
  packet_t decode_queue [$];
  int decode_gap [$];
  int decode_waited;
  bit decode_taken;
  longint last_accept_cycle;
  int accepted_count;

  // back end
  bit flush_at [longint];
  int condition_mode;
  logic [7:0] condition_fixed;
  logic [7:0] condition_history [8];

  // allocation
  int alloc_mode;
  int alloc_delay;
  int alloc_rate;
  int alloc_eligible;
  longint alloc_owed_cycle [$];
  int alloc_owed_count [$];
  int outstanding;
  int outstanding_peak;
  bit alloc_garbage;

  // expectations
  bit expect_valid;
  bit expect_either;
  longint expect_low;
  longint expect_high;
  longint last_end;
  longint last_slot_cycle;
  longint last_flush_cycle;
  longint recover_until;
  longint relax_until;
  bit exact_timing;
  bit flush_previous;
  int delivered;
  int windows;

  // control state as the bench knows it
  bit run_zero;
  longint run_zero_since;
  bit run_one;
  longint run_one_since;
  longint core_reset_cycle;
  longint core_release_cycle;
  longint axi_release_cycle;
  bit core_reset_near;
  bit core_release_near;
  bit port_recording;

  // figures
  logic [11:0] straight_keys [$];
  bit flow_straight;
  longint flow_start;
  int flow_uops;
  bit flow_idle_dispatch;
  longint flow_accept;
  longint straight_uops;
  longint straight_cycles;
  longint branch_cycle;
  int redirect_worst;
  int dispatch_worst;
  int dispatch_count;
  int redirect_count;

  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    dec_valid = 0;
    dec_packet = '0;
    alloc_credit = 0;
    be_flush = 0;
    be_cond = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  end

  function automatic bit timing_exact();
    return exact_timing && cycle >= relax_until && alloc_mode == ALLOC_PROMPT && alloc_delay <= 1 &&
           run_one && cycle >= run_one_since;
  endfunction

  // Core reset edges are numbered like cycles: edge k starts cycle k, and axi_clk rises on the
  // even ones. C1 is the first core edge after the assertion, A the first axi_clk edge after C1,
  // and the port opens at the first axi_clk edge after R4. An assertion or release in the last
  // eighth of a cycle may count from one edge later, and late picks that reading.
  function automatic longint axi_edge_after(longint clock_edge);
    return clock_edge + (clock_edge[0] ? 1 : 2);
  endfunction

  function automatic longint reset_edge_a(bit late);
    return axi_edge_after(core_reset_cycle + 1 + longint'(late));
  endfunction

  function automatic longint reset_edge_open(bit late);
    return axi_edge_after(core_release_cycle + 4 + longint'(late));
  endfunction

  function automatic bit near_next_edge();
    return $time - cycle_start > period_ps - period_ps / 8;
  endfunction

  // readies low from after A to the edge that opens the port
  function automatic bit port_closed(longint clock_edge);
    return clock_edge > reset_edge_a(core_reset_near) &&
           (core_release_cycle < core_reset_cycle || clock_edge <= reset_edge_open(0));
  endfunction

  function automatic bit sequencer_idle();
    return !model.busy() && !expect_valid && (run_zero || decode_queue.size() == 0 && !dec_valid) &&
           core_rst_n && cycle - last_slot_cycle >= 8 && cycle - last_accept_cycle >= 8 &&
           cycle - last_flush_cycle >= 8 && cycle - core_release_cycle >= 8;
  endfunction

  // core inputs, at the falling edge

  always @(core_drive) begin
    if (decode_taken) begin
      void'(decode_queue.pop_front());
      void'(decode_gap.pop_front());
      decode_taken = 0;
      decode_waited = 0;
    end
    if (decode_queue.size() > 0 && (dec_valid || decode_waited >= decode_gap[0])) begin
      dec_valid = 1;
      dec_packet = decode_queue[0];
    end else begin
      dec_valid = 0;
      if (decode_queue.size() > 0)
        decode_waited++;
    end

    be_flush = flush_at.exists(cycle);
    if (condition_mode == 0)
      be_cond = condition_rnd.next();
    else
      be_cond = condition_fixed;

    while (alloc_owed_cycle.size() > 0 && alloc_owed_cycle[0] <= cycle) begin
      void'(alloc_owed_cycle.pop_front());
      alloc_eligible += alloc_owed_count.pop_front();
    end
    case (alloc_mode)
      ALLOC_PROMPT:
        alloc_credit = 3'(alloc_eligible > 4 ? 4 : alloc_eligible);
      ALLOC_THROTTLE: begin
        int amount;
        amount = alloc_rnd.chance(alloc_rate) ? alloc_rnd.range(1, 4) : 0;
        alloc_credit = 3'(amount > alloc_eligible ? alloc_eligible : amount);
      end
      ALLOC_TRICKLE:
        alloc_credit = 3'(alloc_eligible > 0 ? 1 : 0);
      default:
        alloc_credit = 0;
    endcase
    alloc_eligible -= alloc_credit;
    if (alloc_garbage)
      alloc_credit = 3'(alloc_rnd.range(1, 4));
  end

  // core outputs, at 7/8 of the cycle

  task automatic set_flow_bounds(longint accepted);
    if (accepted <= last_end - 3) begin
      expect_low = last_end + 3;
      expect_high = last_end + 3;
    end else if (accepted <= last_end + 2) begin
      expect_low = last_end + 3;
      expect_high = accepted + 6;
    end else begin
      expect_low = accepted + 6;
      expect_high = accepted + 6;
    end
    if (accepted <= recover_until)
      expect_high += 12;
    flow_idle_dispatch = accepted > last_end + 2 && accepted > recover_until;
    flow_accept = accepted;
    expect_valid = 1;
    expect_either = 0;
  endtask

  task automatic check_window(int count);
    useq_window w;
    uaddr_t second;
    if (!expect_valid)
      fail($sformatf("alloc_valid=%b with no micro-op expected", alloc_valid));
    if (!model.active) begin
      if (model.queue_packet.size() == 0)
        fail("slots shown for no accepted macro-op");
      model.start_flow();
      flow_straight = 0;
      foreach (straight_keys[i])
        flow_straight |= straight_keys[i] == model.packet[11:0];
      flow_start = cycle;
      flow_uops = 0;
      if (flow_idle_dispatch && timing_exact()) begin
        dispatch_count++;
        if (cycle - flow_accept > dispatch_worst)
          dispatch_worst = int'(cycle - flow_accept);
      end
    end
    if (cycle < expect_low)
      fail($sformatf("window at cycle %0d, expected no earlier than %0d", cycle, expect_low));
    if (timing_exact() && (cycle > expect_high || (expect_either && cycle == expect_low + 1)))
      fail($sformatf("window at cycle %0d, expected at %0d%s", cycle, expect_high,
                     expect_either ? " or two cycles earlier" : ""));
    if (branch_cycle != NEVER && timing_exact()) begin
      redirect_count++;
      if (cycle - branch_cycle > redirect_worst)
        redirect_worst = int'(cycle - branch_cycle);
    end
    branch_cycle = NEVER;

    w = model.window(condition_history[(cycle - 2) % 8]);
    second = line_after(w.fetch);
    if (!model.line_known(w.fetch) || (w.count > 4 - w.fetch[1:0] && !model.line_known(second)))
      $fatal(1, "testbench image: window at %h reads a line that was never loaded", w.fetch);
    if (w.count != count)
      fail($sformatf("window at %h: %0d slots valid, expected %0d (alloc_valid=%b)", w.fetch, count,
                     w.count, alloc_valid));
    for (int k = 0; k < count; k++)
      if (alloc_uop[96 * k +: 96] !== w.slot[k])
        fail($sformatf("window at %h, slot %0d\n  got      %s\n  expected %s", w.fetch, k,
                       slot_text(alloc_uop[96 * k +: 96]), slot_text(w.slot[k])));
    if (trace)
      $display("cycle %0d: window %h, %0d slots, word %h, flow %h%s", cycle, w.fetch, count, w.op,
               model.packet[11:0], w.flow_end ? ", end" : "");
    delivered += count;
    windows++;
    flow_uops += count;

    case (w.gap)
      GAP_NEXT: begin
        expect_low = cycle + 1;
        expect_high = cycle + 1;
        expect_either = 0;
      end
      GAP_REDIRECT: begin
        expect_low = cycle + 3;
        expect_high = cycle + 3;
        expect_either = 0;
        if (w.taken)
          branch_cycle = cycle;
      end
      GAP_EITHER: begin
        expect_low = cycle + 1;
        expect_high = cycle + 3;
        expect_either = 1;
      end
      default: begin
        last_end = cycle;
        if (flow_straight) begin
          straight_uops += flow_uops;
          straight_cycles += cycle - flow_start + 1;
        end
        if (model.queue_packet.size() > 0)
          set_flow_bounds(model.queue_cycle[0]);
        else
          expect_valid = 0;
      end
    endcase
  endtask

  always @(core_sample) begin
    int count;
    condition_history[cycle % 8] = be_cond;

    if (checking) begin
      if ($isunknown(dec_ready) || $isunknown(alloc_valid))
        fail($sformatf("unknown control output: dec_ready=%b alloc_valid=%b", dec_ready, alloc_valid));
    end

    if (!core_rst_n) begin
      if (checking && dec_ready !== 1'b0)
        fail("dec_ready high while core_rst_n is asserted");
      if (checking && cycle >= reset_edge_a(core_reset_near) + 2 && alloc_valid !== 4'b0)
        fail($sformatf("alloc_valid=%b after the core logic took the reset at cycle %0d", alloc_valid,
                       reset_edge_a(core_reset_near) + 2));
    end else if (checking) begin
      // acceptance
      if (dec_valid && dec_ready) begin
        if (run_zero && cycle >= run_zero_since)
          fail("macro-op accepted while RUN is 0");
        if (!model.active && !expect_valid && model.queue_packet.size() != 0)
          $fatal(1, "testbench: queued work with no expectation");
        model.accept(dec_packet, cycle);
        if (!model.active && !expect_valid)
          set_flow_bounds(cycle);
        decode_taken = 1;
        last_accept_cycle = cycle;
        accepted_count++;
      end
      if (run_zero && cycle >= run_zero_since && dec_ready)
        fail("dec_ready high while RUN is 0");
      if (run_one && cycle >= run_one_since + 16 && sequencer_idle() && dec_ready !== 1'b1)
        fail("dec_ready low in an idle sequencer with RUN at 1");

      // slots
      count = 0;
      for (int k = 0; k < 4; k++)
        if (alloc_valid[k])
          count = k + 1;
      if (alloc_valid != 4'((1 << count) - 1))
        fail($sformatf("alloc_valid=%b is not contiguous from bit 0", alloc_valid));
      if (flush_previous && count != 0)
        fail("slots shown in the cycle after a flush");
      flush_previous = 0;
      if (count > 0) begin
        check_window(count);
        last_slot_cycle = cycle;
      end else if (expect_valid && timing_exact() && cycle >= expect_high) begin
        fail($sformatf("no window at cycle %0d", cycle));
      end

      // flush
      if (be_flush) begin
        if (model.busy() || expect_valid || cycle - last_slot_cycle < 8)
          last_flush_cycle = cycle;
        model.flush();
        expect_valid = 0;
        last_end = NEVER;
        branch_cycle = NEVER;
        flush_previous = 1;
        recover_until = cycle + 12;
      end

      // allocation, slots in and credits out
      outstanding += count;
      if (outstanding > outstanding_peak)
        outstanding_peak = outstanding;
      if (outstanding > ALLOC_CREDITS)
        fail($sformatf("%0d slots outstanding at allocation, more than %0d", outstanding, ALLOC_CREDITS));
      if (!alloc_garbage)
        outstanding -= alloc_credit;
      if (outstanding < 0)
        $fatal(1, "testbench: more credits returned than slots received");
      if (count > 0) begin
        alloc_owed_cycle.push_back(cycle + alloc_delay);
        alloc_owed_count.push_back(count);
      end
    end
  end

  // AXI4-Lite master

  int axi_writes_accepted;
  int axi_reads_accepted;
  int axi_b_seen;
  int axi_r_seen;
  bit b_pending;
  logic [1:0] b_last_resp;
  bit r_pending;
  logic [1:0] r_last_resp;
  logic [31:0] r_last_data;

  // The AXI outputs are registers, so they fall at the first axi_clk edge inside the reset.
  bit axi_reset_edge;
  always @(posedge axi_clk)
    axi_reset_edge <= !axi_rst_n;

  always @(axi_sample) begin
    if (checking) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                      s_axi_bresp, s_axi_rresp}))
        fail($sformatf("unknown AXI control output: ready aw/w/ar=%b%b%b valid b/r=%b%b resp b/r=%b/%b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                       s_axi_bresp, s_axi_rresp));
    end
    if (!axi_rst_n && axi_reset_edge) begin
      if (checking && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI outputs while axi_rst_n is asserted: ready aw/w/ar=%b%b%b valid b/r=%b%b", s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      axi_writes_accepted = 0;
      axi_reads_accepted = 0;
      axi_b_seen = 0;
      axi_r_seen = 0;
      b_pending = 0;
      r_pending = 0;
    end else if (checking) begin
      // core_reset_port checks the same edges itself, and counts the handshakes
      if (!port_recording && port_closed(cycle + 1) && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
        fail($sformatf("AXI ready aw/w/ar=%b%b%b before the axi_clk edge of cycle %0d, after A at %0d, %s",
                       s_axi_awready, s_axi_wready, s_axi_arready, cycle + 1, reset_edge_a(core_reset_near),
                       core_release_cycle < core_reset_cycle ? "with core_rst_n asserted" :
                                                               $sformatf("before the port opens at %0d", reset_edge_open(0))));

      // responses only for accepted requests, held until taken
      if (s_axi_bvalid && axi_b_seen >= axi_writes_accepted)
        fail("write response with no write outstanding");
      if (s_axi_rvalid && axi_r_seen >= axi_reads_accepted)
        fail("read response with no read outstanding");
      if (b_pending && (!s_axi_bvalid || s_axi_bresp !== b_last_resp))
        fail("write response changed before it was taken");
      if (r_pending && (!s_axi_rvalid || s_axi_rresp !== r_last_resp || s_axi_rdata !== r_last_data))
        fail("read response changed before it was taken");
      b_pending = s_axi_bvalid && !s_axi_bready;
      b_last_resp = s_axi_bresp;
      r_pending = s_axi_rvalid && !s_axi_rready;
      r_last_resp = s_axi_rresp;
      r_last_data = s_axi_rdata;
      if (s_axi_awvalid && s_axi_awready)
        axi_writes_accepted++;
      if (s_axi_arvalid && s_axi_arready)
        axi_reads_accepted++;
      if (s_axi_bvalid && s_axi_bready)
        axi_b_seen++;
      if (s_axi_rvalid && s_axi_rready)
        axi_r_seen++;
    end
  end

  function automatic int axi_delay();
    if (!axi_random_delays)
      return 0;
    return axi_rnd.chance(60) ? 0 : axi_rnd.range(1, 3);
  endfunction

  // One process for each direction performs the transfers that tests queue, so that the
  // handshake code exists once. An axi_rst_n during a transfer aborts it.
  class axi_transfer;
    logic [16:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit checked;
    bit idle;
    bit done;
    bit aborted;
    longint accepted;
    longint data_accepted;
    longint shown;
    logic [1:0] response;
  endclass

  axi_transfer write_queue [$];
  axi_transfer read_queue [$];

  task automatic check_write(axi_transfer t);
    logic [1:0] expected;
    expected = model.write(t.address, t.data, t.strobe, t.idle);
    if (t.response !== expected)
      fail($sformatf("AXI write %h <= %h strobe %h: response %b, expected %b", t.address, t.data, t.strobe,
                     t.response, expected));
    if (model.run && !run_one) begin
      run_one = 1;
      run_one_since = cycle;
      relax_until = cycle + 24;
    end
    if (!model.run && !run_zero) begin
      run_zero = 1;
      run_zero_since = cycle + 2;
    end
  endtask

  task automatic check_read(axi_transfer t);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0] expected_response;
    expected_response = model.read(t.address, t.idle, expected, mask);
    if (t.response !== expected_response)
      fail($sformatf("AXI read of %h: response %b, expected %b", t.address, t.response, expected_response));
    if (t.response == RESP_SLVERR && t.data !== 32'b0)
      fail($sformatf("AXI read of %h with SLVERR returned %h, expected 0", t.address, t.data));
    if (t.response == RESP_OKAY && ((t.data ^ expected) & mask) !== 32'b0)
      fail($sformatf("AXI read of %h: %h, expected %h (mask %h)", t.address, t.data, expected, mask));
  endtask

  always begin
    axi_transfer t;
    int address_wait;
    int data_wait;
    int response_wait;
    int steps;
    bit address_done;
    bit data_done;
    @(axi_drive);
    while (write_queue.size() > 0) begin
      t = write_queue.pop_front();
      address_wait = axi_delay();
      data_wait = axi_delay();
      response_wait = axi_delay() + axi_response_hold;
      address_done = 0;
      data_done = 0;
      t.aborted = 0;
      t.response = 2'bxx;
      t.shown = NEVER;
      steps = 0;

      // address and data
      while (!(address_done && data_done)) begin
        s_axi_awvalid = !address_done && steps >= address_wait;
        s_axi_awaddr = t.address;
        s_axi_wvalid = !data_done && steps >= data_wait;
        s_axi_wdata = t.data;
        s_axi_wstrb = t.strobe;
        @(axi_sample);
        if (!axi_rst_n) begin
          t.aborted = 1;
          break;
        end
        if (s_axi_awvalid && s_axi_awready) begin
          address_done = 1;
          t.accepted = cycle;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          data_done = 1;
          t.data_accepted = cycle;
        end
        steps++;
        if (steps > 4000)
          fail($sformatf("AXI write to %h not accepted", t.address));
        @(axi_drive);
      end
      if (t.aborted)
        @(axi_drive);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;

      // response
      steps = 0;
      while (!t.aborted) begin
        s_axi_bready = steps >= response_wait;
        @(axi_sample);
        if (axi_rst_n && s_axi_bvalid && t.shown == NEVER)
          t.shown = cycle;
        if (!axi_rst_n) begin
          t.aborted = 1;
        end else if (s_axi_bvalid && s_axi_bready) begin
          t.response = s_axi_bresp;
          break;
        end
        steps++;
        if (steps > 4000)
          fail($sformatf("no AXI write response from %h", t.address));
        @(axi_drive);
      end
      if (!t.aborted)
        @(axi_drive);
      s_axi_bready = 0;
      if (trace)
        $display("cycle %0d: AXI write %h <= %h strobe %h: %s", cycle, t.address, t.data, t.strobe,
                 t.aborted ? "aborted" : $sformatf("response %b", t.response));
      if (t.checked) begin
        if (t.aborted)
          fail($sformatf("AXI write to %h cut off", t.address));
        t.idle = sequencer_idle();
        check_write(t);
      end
      t.done = 1;
    end
  end

  always begin
    axi_transfer t;
    int address_wait;
    int response_wait;
    int steps;
    @(axi_drive);
    while (read_queue.size() > 0) begin
      t = read_queue.pop_front();
      address_wait = axi_delay();
      response_wait = axi_delay() + axi_response_hold;
      t.aborted = 0;
      t.response = 2'bxx;
      t.data = 'x;
      t.shown = NEVER;
      steps = 0;

      // address
      forever begin
        s_axi_arvalid = steps >= address_wait;
        s_axi_araddr = t.address;
        @(axi_sample);
        if (!axi_rst_n) begin
          t.aborted = 1;
          break;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          t.accepted = cycle;
          break;
        end
        steps++;
        if (steps > 4000)
          fail($sformatf("AXI read of %h not accepted", t.address));
        @(axi_drive);
      end
      @(axi_drive);
      s_axi_arvalid = 0;

      // response
      steps = 0;
      while (!t.aborted) begin
        s_axi_rready = steps >= response_wait;
        @(axi_sample);
        if (axi_rst_n && s_axi_rvalid && t.shown == NEVER)
          t.shown = cycle;
        if (!axi_rst_n) begin
          t.aborted = 1;
        end else if (s_axi_rvalid && s_axi_rready) begin
          t.response = s_axi_rresp;
          t.data = s_axi_rdata;
          break;
        end
        steps++;
        if (steps > 4000)
          fail($sformatf("no AXI read response from %h", t.address));
        @(axi_drive);
      end
      if (!t.aborted)
        @(axi_drive);
      s_axi_rready = 0;
      if (trace)
        $display("cycle %0d: AXI read %h: %s", cycle, t.address,
                 t.aborted ? "aborted" : $sformatf("response %b data %h", t.response, t.data));
      if (t.checked) begin
        if (t.aborted)
          fail($sformatf("AXI read of %h cut off", t.address));
        t.idle = sequencer_idle();
        check_read(t);
      end
      t.done = 1;
    end
  end

  function automatic axi_transfer queue_write(logic [16:0] address, logic [31:0] data, logic [3:0] strobe,
                                              bit checked);
    axi_transfer t;
    t = new;
    t.address = address;
    t.data = data;
    t.strobe = strobe;
    t.checked = checked;
    t.idle = sequencer_idle();
    t.done = 0;
    if (checked && (address & ~17'h3) == CTRL_ADDR && strobe == 4'hF && data[0] != model.run) begin
      run_one = 0;
      run_zero = 0;
    end
    write_queue.push_back(t);
    return t;
  endfunction

  function automatic axi_transfer queue_read(logic [16:0] address, bit checked);
    axi_transfer t;
    t = new;
    t.address = address;
    t.checked = checked;
    t.idle = sequencer_idle();
    t.done = 0;
    read_queue.push_back(t);
    return t;
  endfunction

  // Transfers checked against the model, which takes a write's effect once its response is in.
  task automatic axi_write(input logic [16:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_transfer t;
    t = queue_write(address, data, strobe, 1);
    while (!t.done)
      @(core_tick);
  endtask

  task automatic axi_read(input logic [16:0] address);
    axi_transfer t;
    t = queue_read(address, 1);
    while (!t.done)
      @(core_tick);
  endtask

  longint raw_accepted;
  longint raw_data_accepted;
  longint raw_shown;

  task automatic axi_write_raw(input logic [16:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit aborted);
    axi_transfer t;
    t = queue_write(address, data, strobe, 0);
    while (!t.done)
      @(core_tick);
    response = t.response;
    aborted = t.aborted;
    raw_accepted = t.accepted;
    raw_data_accepted = t.data_accepted;
    raw_shown = t.shown;
  endtask

  task automatic axi_read_raw(input logic [16:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit aborted);
    axi_transfer t;
    t = queue_read(address, 0);
    while (!t.done)
      @(core_tick);
    data = t.data;
    response = t.response;
    aborted = t.aborted;
    raw_accepted = t.accepted;
    raw_shown = t.shown;
  endtask

  task automatic set_run(bit value);
    axi_write(CTRL_ADDR, axi_rnd.next() & 32'hFFFF_FFFC | 32'(value));
  endtask

  task automatic set_match(int slot, int line, int target, bit enable);
    axi_write(MATCH_BASE + 17'(8 * slot + 4), {axi_rnd.next()} & 32'hFFFF_FF80 | 32'(target));
    axi_write(MATCH_BASE + 17'(8 * slot), {enable, 20'(axi_rnd.next()), 11'(line)});
  endtask

  task automatic set_override(int index, logic [11:0] key, uaddr_t address, bit enable);
    axi_write(OVR_BASE + 17'(8 * index + 4), {18'(axi_rnd.next()), address});
    axi_write(OVR_BASE + 17'(8 * index), {enable, 19'(axi_rnd.next()), key});
  endtask

  // Loads every line placed since the last load, words 0 to 7 in order.
  task automatic load_image();
    bit saved;
    saved = axi_random_delays;
    axi_random_delays = 0;
    while (image.pending_store.size() > 0) begin
      int line;
      line = image.pending_store.pop_front();
      for (int w = 0; w < 8; w++)
        axi_write(17'(32 * line + 4 * w), image.store[line][32 * w +: 32]);
    end
    while (image.pending_patch.size() > 0) begin
      int line;
      line = image.pending_patch.pop_front();
      for (int w = 0; w < 8; w++)
        axi_write(PATCH_BASE + 17'(32 * line + 4 * w), image.patch[line][32 * w +: 32]);
    end
    axi_random_delays = saved;
  endtask

  // Loads the lines placed since the last load with only the words that differ from the
  // staging line, and word 7. Word 7 writes the whole staging line, so the result is the
  // same as with all eight words in order.
  task automatic load_changes();
    bit saved;
    saved = axi_random_delays;
    axi_random_delays = 0;
    while (image.pending_store.size() > 0) begin
      int line;
      line = image.pending_store.pop_front();
      write_changes(17'(32 * line), image.store[line]);
    end
    while (image.pending_patch.size() > 0) begin
      int line;
      line = image.pending_patch.pop_front();
      write_changes(PATCH_BASE + 17'(32 * line), image.patch[line]);
    end
    axi_random_delays = saved;
  endtask

  task automatic write_changes(logic [16:0] base, line_t value);
    for (int w = 0; w < 8; w++)
      if (w == 7 || !model.staging_known[w] || model.staging[w] !== value[32 * w +: 32])
        axi_write(base + 17'(4 * w), value[32 * w +: 32]);
  endtask

  // A line that differs from base in word 5, which holds most of template 3, and in its
  // sequencing word, so that neighbours in a quick load cost two or three writes.
  function automatic line_t line_like(line_t base, logic [31:0] word);
    base[32 * 5 +: 32] = rnd.next();
    base[247:216] = word;
    return with_parity(base);
  endfunction

  // decode traffic

  function automatic packet_t make_packet(logic [11:0] key);
    packet_t p;
    p = {rnd.next(), rnd.next(), rnd.next()};
    p[11:0] = key;
    p[83:68] = 16'(rnd.range(1, 4));
    return p;
  endfunction

  task automatic send(packet_t p, int gap = 0);
    decode_queue.push_back(p);
    decode_gap.push_back(gap);
  endtask

  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!sequencer_idle()) begin
      @(core_tick);
      waited++;
      if (waited > limit)
        fail($sformatf("sequencer not idle after %0d cycles (%0d queued, flow %s, %0d to decode)", limit,
                       model.queue_packet.size(), model.active ? "running" : "none", decode_queue.size()));
    end
  endtask

  // Waits for the sequencer to deliver and then show nothing for a while, with work pending.
  task automatic wait_stalled(int quiet = 40);
    int waited;
    int seen;
    waited = 0;
    seen = windows;
    while (windows == seen && waited < 200) begin
      @(core_tick);
      waited++;
    end
    while (cycle - last_slot_cycle < quiet) begin
      @(core_tick);
      waited++;
      if (waited > 5000)
        fail("sequencer never stalled");
    end
  endtask

  task automatic set_alloc(int mode, int delay = 1, int rate = 50);
    alloc_mode = mode;
    alloc_delay = delay;
    alloc_rate = rate;
    relax_until = cycle + 40;
  endtask

  // resets

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_reset_cycle = cycle;
    core_reset_near = near_next_edge();
    if (trace)
      $display("cycle %0d: core_rst_n asserted", cycle);
    model.cold_reset();
    expect_valid = 0;
    last_end = NEVER;
    branch_cycle = NEVER;
    flush_previous = 0;
    outstanding = 0;
    alloc_eligible = 0;
    alloc_owed_cycle.delete();
    alloc_owed_count.delete();
    run_one = 0;
    run_zero = 1;
    run_zero_since = cycle;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    core_release_cycle = cycle;
    core_release_near = near_next_edge();
    if (trace)
      $display("cycle %0d: core_rst_n released", cycle);
    recover_until = cycle + 12;
  endtask

  // Transfers across a core reset, from the edges at which the first and the last half were
  // taken and the response was shown (a read has one half). NORMAL is the outcome without the
  // reset, and CLOSED a half taken while the port was closed.
  typedef enum {OUTCOME_NORMAL, OUTCOME_SLVERR, OUTCOME_EITHER, OUTCOME_CLOSED} outcome_t;

  function automatic outcome_t reset_outcome(bit write, longint first, longint last, longint shown,
                                             bit late_assert, bit late_release);
    longint c1;
    longint a;
    c1 = core_reset_cycle + 1 + longint'(late_assert);
    a = axi_edge_after(c1);
    if (shown < a || first > reset_edge_open(late_release))
      return OUTCOME_NORMAL;
    if (last <= a) begin
      // A write may have been carried out by C1 only when both halves were taken before it.
      // A read whose response shows at A itself may carry either answer.
      if (write)
        return last < c1 ? OUTCOME_EITHER : OUTCOME_SLVERR;
      return shown == a ? OUTCOME_EITHER : OUTCOME_SLVERR;
    end
    if (first <= a && last > reset_edge_open(late_release))
      return OUTCOME_SLVERR;
    return OUTCOME_CLOSED;
  endfunction

  function automatic bit outcome_fits(outcome_t outcome, bit read, logic [1:0] response, logic [31:0] data,
                                      logic [1:0] normal_response, logic [31:0] normal_data);
    bit normal;
    bit refused;
    normal = response === normal_response &&
             (!read || data === (normal_response == RESP_OKAY ? normal_data : 32'h0));
    refused = response === RESP_SLVERR && (!read || data === 32'h0);
    case (outcome)
      OUTCOME_NORMAL: return normal;
      OUTCOME_SLVERR: return refused;
      OUTCOME_EITHER: return normal || refused;
      default: return 0;
    endcase
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  function automatic string outcome_text(outcome_t outcome, logic [1:0] normal_response);
    case (outcome)
      OUTCOME_NORMAL: return response_name(normal_response);
      OUTCOME_SLVERR: return "SLVERR";
      OUTCOME_EITHER: return {response_name(normal_response), " or SLVERR"};
      default: return "no handshake while the port is closed";
    endcase
  endfunction

  // A transfer across the last core reset, under any reading of its edges.
  function automatic bit fits_reset(bit write, longint first, longint last, longint shown, logic [1:0] response,
                                    logic [31:0] data, logic [1:0] normal_response, logic [31:0] normal_data);
    for (int late_assert = 0; late_assert <= int'(core_reset_near); late_assert++)
      for (int late_release = 0; late_release <= int'(core_release_near); late_release++)
        if (outcome_fits(reset_outcome(write, first, last, shown, late_assert[0], late_release[0]), !write,
                         response, data, normal_response, normal_data))
          return 1;
    return 0;
  endfunction

  task automatic start_up();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    checking = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    core_reset_cycle = 0;
    core_reset_near = 0;
    run_zero = 1;
    run_zero_since = 0;
    cycles(8);
    checking = 1;
    @(core_middle);
    axi_rst_n = 1;
    axi_release_cycle = cycle;
    cycles(rnd.range(1, 3));
    @(core_middle);
    release_core_reset();

    // the design's PATCH_SLOTS, which may lie anywhere from 16 to 48
    axi_read_raw(CONFIG_ADDR, data, response, aborted);
    if (response != RESP_OKAY || data[31:8] != 24'(ALLOC_CREDITS) || data[7:0] < 16 || data[7:0] > 48)
      fail($sformatf("CONFIG reads %h with response %b", data, response));
    model.patch_slots = data[7:0];
    axi_read(CONFIG_ADDR);
    axi_read(CTRL_ADDR);
    axi_read(STATUS_ADDR);
  endtask

  task automatic check_status();
    axi_read(STATUS_ADDR);
    axi_read(PERR_COUNT_ADDR);
    axi_read(PERR_ADDR_ADDR);
    axi_read(CTRL_ADDR);
  endtask

  task automatic finish();
    wait_idle();
    cycles(20);
    if (outstanding != 0 && alloc_mode != ALLOC_HOLD)
      fail($sformatf("%0d credits never returned", outstanding));
    check_status();
    $display("PATCH_SLOTS %0d", model.patch_slots);
    $display("test %s: %0d macro-ops, %0d windows, %0d micro-ops, %0d cycles, peak %0d slots outstanding",
             test_name, accepted_count, windows, delivered, cycle, outstanding_peak);
    $display("BENCH PASS");
    $finish;
  endtask

  // Entry line of a PLA term that jumps to a flow placed elsewhere.
  task automatic entry_jump(int term, uaddr_t target);
    image.put(0, pla_line(term), image.jmp(target));
  endtask

  // typical flows

  logic [11:0] typical_keys [$];
  logic [11:0] long_keys [$];

  // Two long straight flows and six short ones with branches, loops and a call, at PLA
  // entries of every offset.
  task automatic build_typical();
    int line;
    int body;
    int sub;

    // long straight flows, offset 0
    image.straight(PLA_ADDRESS[0], 28);
    image.straight(PLA_ADDRESS[4], 28);
    long_keys.push_back(PLA_VALUE[0]);
    long_keys.push_back(PLA_VALUE[4]);

    // conditional branch, entry at offset 2
    line = pla_line(66);
    image.put(0, line, image.seq());
    image.put(0, line + 1, image.br(1, store_address(line + 4, 1)));
    image.put(0, line + 2, image.seq());
    image.put(0, line + 3, image.fin());
    image.put(0, line + 4, image.fin());
    typical_keys.push_back(pla_key(66, 9));

    // loop counted by the packet, entry at offset 1
    line = pla_line(69);
    image.put(0, line, image.ldm(1));
    image.put(0, line + 1, image.seq());
    image.put(0, line + 2, image.loop(1, store_address(line + 1, 2)));
    image.put(0, line + 3, image.fin());
    typical_keys.push_back(pla_key(69, 3));

    // subroutine call and inverted branch, entry at offset 0
    sub = image.allocate(2);
    image.put(0, sub, image.seq());
    image.put(0, sub + 1, image.ret());
    line = pla_line(72);
    image.put(0, line, image.call(store_address(sub, 1)));
    image.put(0, line + 1, image.brn(5, store_address(line + 3, 3)));
    image.put(0, line + 2, image.seq());
    image.put(0, line + 3, image.fin());
    typical_keys.push_back(pla_key(72, 14));

    // loop with an immediate count, then a jump
    line = pla_line(8);
    image.put(0, line, image.ldi(2, 3));
    image.put(0, line + 1, image.seq());
    image.put(0, line + 2, image.loop(2, store_address(line + 1, 0)));
    image.put(0, line + 3, image.jmp(store_address(line + 5, 2)));
    image.put(0, line + 4, image.fin());
    image.put(0, line + 5, image.fin());
    typical_keys.push_back(PLA_VALUE[8]);

    // short straight flow, entry at offset 2
    line = pla_line(2);
    image.put(0, line, image.seq());
    image.put(0, line + 1, image.ldm(3));
    image.put(0, line + 2, image.fin());
    typical_keys.push_back(PLA_VALUE[2]);

    // jump into a body, entry at offset 3
    body = image.allocate(3);
    image.put(0, body, image.seq());
    image.put(0, body + 1, image.seq());
    image.put(0, body + 2, image.fin());
    entry_jump(3, store_address(body, 1));
    typical_keys.push_back(PLA_VALUE[3]);
  endtask

  function automatic logic [11:0] any_typical_key();
    if (rnd.chance(20))
      return long_keys[rnd.below(long_keys.size())];
    return typical_keys[rnd.below(typical_keys.size())];
  endfunction

  task automatic check_long_credit_stall();
    if (outstanding < ALLOC_CREDITS - 3 || outstanding > ALLOC_CREDITS)
      fail($sformatf("sequencer stalled with %0d slots outstanding, expected 29 to 32", outstanding));
  endtask

  // workload

  task automatic test_workload();
    logic [11:0] keys [$];
    start_up();
    build_typical();
    straight_keys = long_keys;
    load_image();
    set_run(1);
    cycles(30);

    // twenty long flows among a hundred short ones, mostly back to back
    for (int i = 0; i < 20; i++)
      keys.push_back(long_keys[i % 2]);
    for (int i = 0; i < 100; i++)
      keys.push_back(typical_keys[rnd.below(typical_keys.size())]);
    keys.shuffle();
    $display("FIGURE traffic_start_ns %0d", $time / 1000);
    foreach (keys[i])
      send(make_packet(keys[i]), rnd.chance(12) ? rnd.range(60, 90) : 0);
    wait_idle();
    $display("FIGURE traffic_end_ns %0d", $time / 1000);

    if (straight_uops < 1000 || redirect_count == 0 || dispatch_count == 0)
      $fatal(1, "workload: too little measured (%0d straight micro-ops, %0d redirects, %0d dispatches)",
             straight_uops, redirect_count, dispatch_count);
    $display("FIGURE uops_per_cycle %0.3f", real'(straight_uops) / real'(straight_cycles));
    $display("FIGURE redirect_cycles %0d", redirect_worst);
    $display("FIGURE dispatch_cycles %0d", dispatch_worst);
  endtask

  // branches, loops and calls

  task automatic test_branches();
    int ladder;
    int entry_terms [4] = '{12, 1, 6, 7};
    int jumps;
    int nest;
    int chain;
    int loops;
    logic [11:0] keys [$];

    start_up();

    // entry lines first, so that nothing is allocated over them
    ladder = 1420;
    for (int i = 0; i < 4; i++)
      image.put(0, pla_line(entry_terms[i]), image.jmp(store_address(ladder, i)));

    // ladder of conditional branches, each going one or two lines on
    for (int i = 0; i < 20; i++) begin
      uaddr_t target;
      int kind;
      kind = rnd.below(10);
      target = store_address(ladder + i + 2, rnd.below(4));
      if (i == 7)
        image.put(0, ladder + i, image.br(rnd.below(8), store_address(ladder + i + 1, 0)));
      else if (kind < 4)
        image.put(0, ladder + i, image.br(rnd.below(8), target));
      else if (kind < 8)
        image.put(0, ladder + i, image.brn(rnd.below(8), target));
      else
        image.put(0, ladder + i, image.seq());
    end
    image.put(0, ladder + 20, image.fin());
    image.put(0, ladder + 21, image.fin());
    for (int i = 0; i < 4; i++)
      keys.push_back(PLA_VALUE[entry_terms[i]]);

    // jumps to every offset, and to the window's own continuation
    jumps = image.allocate(8);
    image.put(0, jumps, image.jmp(store_address(jumps + 1, 0)));
    image.put(0, jumps + 1, image.jmp(store_address(jumps + 2, 2)));
    image.put(0, jumps + 2, image.jmp(store_address(jumps + 3, 0)));
    image.put(0, jumps + 3, image.seq());
    image.put(0, jumps + 4, image.jmp(store_address(jumps + 5, 1)));
    image.put(0, jumps + 5, image.jmp(store_address(jumps + 6, 1)));
    image.put(0, jumps + 6, image.jmp(store_address(jumps + 7, 3)));
    image.put(0, jumps + 7, image.fin());
    entry_jump(16, store_address(jumps, 0));
    keys.push_back(PLA_VALUE[16]);

    // calls nested four deep
    nest = image.allocate(10);
    image.put(0, nest, image.call(store_address(nest + 2, 0)));
    image.put(0, nest + 1, image.fin());
    for (int level = 0; level < 3; level++) begin
      image.put(0, nest + 2 + 2 * level, image.call(store_address(nest + 4 + 2 * level, level + 1)));
      image.put(0, nest + 3 + 2 * level, image.ret());
    end
    image.put(0, nest + 8, image.seq());
    image.put(0, nest + 9, image.ret());
    entry_jump(20, store_address(nest, 2));
    keys.push_back(PLA_VALUE[20]);

    // nested loops, a packet-counted loop and a loop on a cleared counter
    loops = image.allocate(13);
    image.put(0, loops, image.ldi(0, 3));
    image.put(0, loops + 1, image.ldi(1, 2));
    image.put(0, loops + 2, image.seq());
    image.put(0, loops + 3, image.loop(1, store_address(loops + 2, 1)));
    image.put(0, loops + 4, image.loop(0, store_address(loops + 1, 2)));
    image.put(0, loops + 5, image.ldm(3));
    image.put(0, loops + 6, image.seq());
    image.put(0, loops + 7, image.loop(3, store_address(loops + 6, 3)));
    image.put(0, loops + 8, image.loop(2, store_address(loops + 10, 1)));
    image.put(0, loops + 9, image.fin());
    image.put(0, loops + 10, image.ldi(2, 1));
    image.put(0, loops + 11, image.loop(2, store_address(loops + 9, 0)));
    image.put(0, loops + 12, image.fin());
    entry_jump(24, store_address(loops, 0));
    keys.push_back(PLA_VALUE[24]);

    // five calls deep, then returns past the bottom of the stack
    chain = image.allocate(12);
    for (int i = 0; i < 5; i++)
      image.put(0, chain + 2 * i, image.call(store_address(chain + 2 * i + 2, i % 4)));
    image.put(0, chain + 1, image.fin());
    image.put(0, chain + 3, image.fin());
    image.put(0, chain + 5, image.ret());
    image.put(0, chain + 7, image.ret());
    image.put(0, chain + 9, image.ret());
    image.put(0, chain + 10, image.ret());
    image.put(0, chain + 11, image.fin());
    entry_jump(28, store_address(chain, 0));
    image.put(0, pla_line(32), image.ret());

    load_image();
    set_run(1);
    cycles(30);

    for (int i = 0; i < 48; i++)
      send(make_packet(keys[i < 8 ? i % keys.size() : rnd.below(keys.size())]), rnd.chance(10) ? 20 : 0);
    wait_idle();
    check_status();

    // overflow, then underflow from the stale entries
    send(make_packet(PLA_VALUE[28]));
    wait_idle();
    check_status();
    axi_write(STATUS_ADDR, 32'h100 | (axi_rnd.next() & 32'hFFFF_F8F8));
    check_status();
    send(make_packet(PLA_VALUE[32]));
    wait_idle();
    check_status();
    axi_write(STATUS_ADDR, 32'h200);
    check_status();
    send(make_packet(PLA_VALUE[20]));
    send(make_packet(PLA_VALUE[24]));
  endtask

  // fetch windows

  task automatic test_windows();
    int straight_line;
    int jump_line;
    int end_line;
    int reserved_line;
    int branch_line;
    int continuation_line;
    int index;
    logic [11:0] keys [$];

    start_up();
    index = 0;

    // sequential words at every offset
    straight_line = image.allocate(4);
    image.put(0, straight_line, image.seq());
    image.put(0, straight_line + 1, image.ldi(0, 16'(rnd.next())));
    image.put(0, straight_line + 2, image.ldm(1));
    image.put(0, straight_line + 3, image.fin());

    // control word at every offset
    jump_line = image.allocate(3);
    image.put(0, jump_line, image.jmp(store_address(jump_line + 2, 1)));
    image.put(0, jump_line + 1, image.fin());
    image.put(0, jump_line + 2, image.fin());

    // END at every offset
    end_line = image.allocate(2);
    image.put(0, end_line, image.word(OP_END, rnd.below(8), 14'(rnd.next()), 0));
    image.put(0, end_line + 1, image.seq());

    for (int offset = 0; offset < 4; offset++) begin
      logic [11:0] key;
      key = 12'h400 + 12'(16 * offset);
      set_override(index++, key + 1, store_address(straight_line, offset), 1);
      set_override(index++, key + 2, store_address(jump_line, offset), 1);
      set_override(index++, key + 3, store_address(end_line, offset), 1);
      keys.push_back(key + 1);
      keys.push_back(key + 2);
      keys.push_back(key + 3);
    end

    // reserved operations act as END
    reserved_line = image.allocate(6);
    for (int op = 10; op < 16; op++) begin
      image.put(0, reserved_line + op - 10, image.word(4'(op), rnd.below(8), 14'(rnd.next()), 0));
      set_override(index++, 12'h500 + 12'(op), store_address(reserved_line + op - 10, op % 4), 1);
      keys.push_back(12'h500 + 12'(op));
    end

    // wrap from the last store line to line 0, which is also the PLA miss entry
    image.put(0, STORE_LINES - 1, image.seq());
    image.put(0, 0, image.seq());
    image.put(0, 1, image.fin());
    set_override(index++, 12'h600, store_address(STORE_LINES - 1, 2), 1);
    keys.push_back(12'h600);
    keys.push_back(12'hC01);

    // control words that continue where the window would have
    branch_line = image.allocate(5);
    image.put(0, branch_line, image.br(rnd.below(8), store_address(branch_line + 4, 3)));
    image.put(0, branch_line + 1, image.brn(rnd.below(8), store_address(branch_line + 2, 0)));
    image.put(0, branch_line + 2, image.seq());
    image.put(0, branch_line + 3, image.fin());
    image.put(0, branch_line + 4, image.fin());
    set_override(index++, 12'h700, store_address(branch_line, 0), 1);
    keys.push_back(12'h700);
    continuation_line = image.allocate(4);
    image.put(0, continuation_line, image.jmp(store_address(continuation_line + 1, 2)));
    image.put(0, continuation_line + 1, image.jmp(store_address(continuation_line + 2, 0)));
    image.put(0, continuation_line + 2, image.call(store_address(continuation_line + 3, 0)));
    image.put(0, continuation_line + 3, image.fin());
    set_override(index++, 12'h701, store_address(continuation_line, 2), 1);
    set_override(index++, 12'h702, store_address(continuation_line + 1, 0), 1);
    keys.push_back(12'h701);
    keys.push_back(12'h702);

    load_image();
    set_run(1);
    cycles(30);
    foreach (keys[i])
      send(make_packet(keys[i]), rnd.chance(30) ? 12 : 0);
    for (int i = 0; i < 60; i++)
      send(make_packet(keys[rnd.below(keys.size())]), rnd.chance(10) ? 12 : 0);
  endtask

  // patches, overrides and PLA misses

  task automatic test_patches();
    int patched;
    int back;
    int leading;
    int r3;
    int control;
    int elsewhere;
    int jumps;
    int caller;
    int sub;
    int twice;
    int disabled;
    int wrap;
    int other;
    int index;
    logic [11:0] keys [$];

    start_up();
    index = 0;

    // first-line hits on entries at every offset, through slot 31
    patched = image.allocate(1);
    image.put(0, patched, image.fin());
    back = image.allocate(1);
    image.put(0, back, image.fin());
    image.put(1, 10, image.seq());
    image.put(1, 11, image.jmp(store_address(back, 2)));
    image.put(1, 12, image.seq());
    set_match(31, patched, 10, 1);
    for (int offset = 0; offset < 4; offset++) begin
      set_override(index++, 12'h100 + 12'(offset), store_address(patched, offset), 1);
      keys.push_back(12'h100 + 12'(offset));
    end

    // hits on the next line, run into from offset 0 and cutting the window from offsets 1 to 3
    leading = image.allocate(3);
    image.put(0, leading, image.seq());
    image.put(0, leading + 1, image.seq());
    image.put(0, leading + 2, image.fin());
    image.put(1, 20, image.seq());
    image.put(1, 21, image.fin());
    set_match(5, leading + 1, 20, 1);
    for (int offset = 0; offset < 4; offset++) begin
      set_override(index++, 12'h110 + 12'(offset), store_address(leading, offset), 1);
      keys.push_back(12'h110 + 12'(offset));
    end

    // window at offset 2 of line 0x100 with line 0x101 patched
    r3 = 12'h100;
    image.put(0, r3, image.seq());
    image.put(0, r3 + 1, image.seq());
    image.put(1, 30, image.fin());
    set_match(17, r3 + 1, 30, 1);
    set_override(index++, 12'h120, store_address(r3, 2), 1);
    keys.push_back(12'h120);

    // a control word's window cut by a patched next line goes where the word says
    control = image.allocate(2);
    elsewhere = image.allocate(1);
    image.put(0, control, image.jmp(store_address(elsewhere, 1)));
    image.put(0, control + 1, image.fin());
    image.put(0, elsewhere, image.fin());
    image.put(1, 40, image.fin());
    set_match(18, control + 1, 40, 1);
    set_override(index++, 12'h121, store_address(control, 2), 1);
    keys.push_back(12'h121);

    // jumps into the patched line at every offset
    jumps = image.allocate(4);
    for (int offset = 0; offset < 4; offset++) begin
      image.put(0, jumps + offset, image.jmp(store_address(patched, offset)));
      set_override(index++, 12'h130 + 12'(offset), store_address(jumps + offset, 0), 1);
      keys.push_back(12'h130 + 12'(offset));
    end

    // return into a patched line, whose patch code jumps back to the store
    caller = image.allocate(3);
    sub = image.allocate(1);
    image.put(0, caller, image.call(store_address(sub, 3)));
    image.put(0, caller + 1, image.fin());
    image.put(0, caller + 2, image.fin());
    image.put(0, sub, image.ret());
    image.put(1, 50, image.seq());
    image.put(1, 51, image.jmp(store_address(caller + 2, 0)));
    set_match(0, caller + 1, 50, 1);
    set_override(index++, 12'h140, store_address(caller, 0), 1);
    keys.push_back(12'h140);

    // two slots on one line, where the lower index wins, and a disabled slot
    twice = image.allocate(1);
    image.put(0, twice, image.fin());
    image.put(1, 60, image.fin());
    image.put(1, 70, image.seq());
    set_match(2, twice, 60, 1);
    set_match(9, twice, 70, 1);
    set_override(index++, 12'h141, store_address(twice, 1), 1);
    keys.push_back(12'h141);
    disabled = image.allocate(2);
    image.put(0, disabled, image.seq());
    image.put(0, disabled + 1, image.fin());
    image.put(1, 80, image.fin());
    set_match(1, disabled, 80, 0);
    set_override(index++, 12'h142, store_address(disabled, 0), 1);
    keys.push_back(12'h142);

    // Slot 3 names line 50, which patch code also runs from. Patch space is never matched.
    set_match(3, 50, 90, 1);
    image.put(1, 90, image.fin());

    // patch line wrap, and a target with bits 12:9 set
    wrap = image.allocate(1);
    image.put(0, wrap, image.jmp(14'h2000 | 14'h1600 | patch_address(127, 2)));
    image.put(1, 127, image.seq());
    image.put(1, 0, image.seq());
    image.put(1, 1, image.fin());
    set_override(index++, 12'h150, store_address(wrap, 0), 1);
    set_override(index++, 12'h151, 14'h2000 | 14'h0C00 | patch_address(10, 1), 1);
    keys.push_back(12'h150);
    keys.push_back(12'h151);

    // overrides against the PLA
    other = image.allocate(1);
    image.put(0, other, image.fin());
    set_override(index++, PLA_VALUE[28], store_address(other, 3), 1);
    keys.push_back(PLA_VALUE[28]);
    set_override(index++, 12'hC05, store_address(other, 1), 1);
    set_override(26, 12'hC05, store_address(back, 0), 1);
    keys.push_back(12'hC05);
    set_override(index++, pla_key(70, 5), store_address(other, 0), 0);
    image.put(0, pla_line(70), image.fin());
    keys.push_back(pla_key(70, 5));
    set_override(index++, PLA_VALUE[29], store_address(other, 2), 0);
    image.put(0, pla_line(29), image.fin());
    keys.push_back(PLA_VALUE[29]);
    set_override(31, 12'hC07, store_address(other, 2), 1);
    keys.push_back(12'hC07);
    image.put(0, 0, image.fin());
    keys.push_back(12'hC02);

    load_image();
    for (int i = 0; i < model.patch_slots; i += 3)
      axi_read(MATCH_BASE + 17'(8 * i));
    axi_read(MATCH_BASE + 17'(8 * 31 + 4));
    for (int i = 0; i < OVERRIDES; i += 5) begin
      axi_read(OVR_BASE + 17'(8 * i));
      axi_read(OVR_BASE + 17'(8 * i + 4));
    end
    set_run(1);
    cycles(30);
    foreach (keys[i])
      send(make_packet(keys[i]), rnd.chance(30) ? 12 : 0);
    for (int i = 0; i < 50; i++)
      send(make_packet(keys[rnd.below(keys.size())]), rnd.chance(10) ? 12 : 0);
    wait_idle();

    // moving a patch while stopped
    set_run(0);
    wait_idle();
    set_match(31, patched, 20, 1);
    set_match(5, leading + 1, 20, 0);
    set_run(1);
    cycles(30);
    for (int i = 0; i < 8; i++)
      send(make_packet(keys[i]));
    wait_idle();

    check_entries_and_slots();
  endtask

  // Every PLA term is entered from its own END line. Then every override and every match
  // slot is written twice with complementary values, read back and used. A chain of patch
  // lines visits every slot, and overrides enter it on patched lines while the previous flow
  // still runs.
  task automatic check_entries_and_slots();
    line_t base;
    bit entry_line [STORE_LINES] = '{default: 0};
    bit line_taken [STORE_LINES] = '{default: 0};
    bit pair_taken [PATCH_LINES / 2] = '{default: 0};
    bit key_taken [4096] = '{default: 0};
    logic [11:0] sweep_keys [$];
    logic [11:0] override_keys [OVERRIDES];
    int slot_line [];
    int slot_target [];
    int entry_slots [$];
    int slots;

    set_run(0);
    wait_idle();
    slots = model.patch_slots;
    base = make_line(image.template_any(), image.template_any(), image.template_any(), image.template_any(),
                     image.fin());

    // entry lines and keys, with two misses that enter at line 0
    for (int t = 0; t < PLA_TERMS; t++) begin
      int line;
      line = pla_line(t);
      if (!entry_line[line]) begin
        entry_line[line] = 1;
        image.replace(0, line, line_like(base, image.fin()));
      end
      sweep_keys.push_back(pla_own_key(t, rnd));
      key_taken[sweep_keys[$]] = 1;
    end
    while (sweep_keys.size() < PLA_TERMS + 2) begin
      logic [11:0] key;
      key = 12'(rnd.next());
      if (pla_term(key) < 0 && !key_taken[key]) begin
        sweep_keys.push_back(key);
        key_taken[key] = 1;
      end
    end

    // slot lines whose complements are free as well, and targets in complementary pairs
    slot_line = new[slots];
    slot_target = new[slots];
    foreach (slot_line[i]) begin
      int line;
      int pair;
      do
        line = rnd.below(STORE_LINES);
      while (entry_line[line] || entry_line[STORE_LINES - 1 - line] || line_taken[line]);
      line_taken[line] = 1;
      line_taken[STORE_LINES - 1 - line] = 1;
      slot_line[i] = line;
      do
        pair = rnd.below(PATCH_LINES / 2);
      while (pair_taken[pair]);
      pair_taken[pair] = 1;
      slot_target[i] = rnd.chance(50) ? pair : PATCH_LINES - 1 - pair;
    end
    foreach (override_keys[k]) begin
      do
        override_keys[k] = 12'(rnd.next());
      while (key_taken[override_keys[k]]);
      key_taken[override_keys[k]] = 1;
    end

    // Round 0 enters the lines of the slots below OVERRIDES, round 1 those of the slots that
    // round 0 leaves out, so that every slot's compare sees an entry fetch.
    for (int i = 0; i < slots; i++)
      if (i >= OVERRIDES || i % 4 == 3)
        entry_slots.push_back(i);
    for (int k = 0; k < OVERRIDES; k++)
      if (k % 4 != 3 && entry_slots.size() < OVERRIDES)
        entry_slots.push_back(k);

    for (int round = 0; round < 2; round++) begin
      int lines [];
      int targets [];
      int next_entry;
      lines = new[slots];
      targets = new[slots];
      foreach (lines[i]) begin
        lines[i] = round ? STORE_LINES - 1 - slot_line[i] : slot_line[i];
        targets[i] = round ? PATCH_LINES - 1 - slot_target[i] : slot_target[i];
      end

      // hidden store lines, and the chain through the patch lines
      for (int i = 0; i < slots; i++) begin
        image.replace(0, lines[i], line_like(base, image.fin()));
        image.replace(1, targets[i],
                      line_like(base, i == slots - 1 ? image.fin() :
                                                       image.jmp(store_address(lines[i + 1], rnd.below(4)))));
      end
      load_changes();

      // The overrides go first, because a match target write shares address bits 7:3 with
      // OVR_ADDR and must leave it alone.
      next_entry = 0;
      for (int k = 0; k < OVERRIDES; k++) begin
        uaddr_t entry;
        if (k % 4 == 3)
          entry = patch_address(targets[k], rnd.below(4)) | 14'(rnd.below(16) << 9);
        else if (round == 0)
          entry = store_address(lines[k], rnd.below(4));
        else
          entry = store_address(lines[entry_slots[next_entry++]], rnd.below(4));
        set_override(k, override_keys[k], entry, 1);
      end
      for (int i = 0; i < slots; i++)
        axi_write(MATCH_BASE + 17'(8 * i), {1'b1, 20'(axi_rnd.next()), 11'(lines[i])});
      for (int i = 0; i < slots; i++)
        axi_write(MATCH_BASE + 17'(8 * i + 4), axi_rnd.next() & 32'hFFFF_FF80 | 32'(targets[i]));
      for (int i = 0; i < slots; i++) begin
        axi_read(MATCH_BASE + 17'(8 * i));
        axi_read(MATCH_BASE + 17'(8 * i + 4));
      end
      for (int k = 0; k < OVERRIDES; k++) begin
        axi_read(OVR_BASE + 17'(8 * k));
        axi_read(OVR_BASE + 17'(8 * k + 4));
      end

      set_run(1);
      cycles(30);
      if (round == 0) begin
        sweep_keys.shuffle();
        foreach (sweep_keys[i])
          send(make_packet(sweep_keys[i]));
        foreach (sweep_keys[i])
          send(make_packet(sweep_keys[i]), rnd.chance(50) ? 12 : 0);
      end
      foreach (override_keys[k])
        send(make_packet(override_keys[k]));
      wait_idle();
      set_run(0);
      wait_idle();
    end

    // Entries on a patched line whose next line is patched too. The window runs on into the
    // next patch line, because patch space is never matched.
    begin
      int line;
      int target;
      logic [11:0] keys [$];
      do
        line = rnd.below(STORE_LINES - 1);
      while (line_taken[line] || line_taken[line + 1] || entry_line[line] || entry_line[line + 1]);
      target = rnd.below(PATCH_LINES - 2);
      image.replace(0, line, line_like(base, image.fin()));
      image.replace(0, line + 1, line_like(base, image.fin()));
      image.replace(1, target, line_like(base, image.seq()));
      image.replace(1, target + 1, line_like(base, image.fin()));
      image.replace(1, target + 2, line_like(base, image.fin()));
      load_changes();
      set_match(0, line, target, 1);
      set_match(1, line + 1, target + 2, 1);
      for (int k = 0; k < 4; k++)
        set_override(k, override_keys[k], store_address(line, k), 1);
      set_override(4, override_keys[4], store_address(pla_line(0), 0), 1);
      set_match(2, pla_line(PLA_TERMS - 1), target + 1, 1);
      keys = '{override_keys[0], override_keys[1], override_keys[2], override_keys[3],
               pla_own_key(PLA_TERMS - 1, rnd)};
      set_run(1);
      cycles(30);
      for (int i = 0; i < 20; i++)
        send(make_packet(keys[i % 5]), i < 15 ? 0 : 12);
      wait_idle();

      // the patched entry accepted in each cycle around the end of a short flow
      for (int gap = 0; gap < 12; gap++) begin
        int accepted;
        accepted = accepted_count;
        send(make_packet(override_keys[4]));
        while (accepted_count == accepted)
          @(core_tick);
        cycles(gap);
        send(make_packet(keys[gap % 5]));
        wait_idle();
      end
    end
  endtask

  // flush

  task automatic test_flush();
    int straight;
    int short_line;
    int sub;
    int caller;
    int loops;
    longint now;

    start_up();
    straight = pla_line(0);
    image.straight(PLA_ADDRESS[0], 16);
    short_line = pla_line(4);
    image.straight(PLA_ADDRESS[4], 3);

    // a call into a long subroutine after loading counter 3
    sub = image.allocate(13);
    for (int i = 0; i < 12; i++)
      image.put(0, sub + i, image.seq());
    image.put(0, sub + 12, image.ret());
    caller = pla_line(12);
    image.put(0, caller, image.ldi(3, 2));
    image.put(0, caller + 1, image.call(store_address(sub, 0)));
    image.put(0, caller + 2, image.fin());

    // a return with an empty stack, and a loop on counter 3
    image.put(0, pla_line(8), image.ret());
    loops = image.allocate(4);
    image.put(0, loops, image.loop(3, store_address(loops + 1, 2)));
    image.put(0, loops + 1, image.loop(3, store_address(loops + 3, 1)));
    image.put(0, loops + 2, image.fin());
    image.put(0, loops + 3, image.fin());
    entry_jump(16, store_address(loops, 0));

    load_image();
    set_run(1);
    cycles(30);

    // one flow, flushed at every cycle from its acceptance on
    for (int k = 0; k < 16; k++) begin
      now = cycle;
      send(make_packet(PLA_VALUE[0]));
      flush_at[now + 1 + k] = 1;
      cycles(k + 2);
      wait_idle();
    end

    // a queue of flows, with a new macro-op offered in the cycle after the flush
    for (int k = 0; k < 20; k++) begin
      now = cycle;
      send(make_packet(PLA_VALUE[rnd.chance(50) ? 0 : 4]));
      send(make_packet(PLA_VALUE[4]));
      send(make_packet(PLA_VALUE[0]));
      flush_at[now + 2 + k] = 1;
      now = now + 1 + k + rnd.below(2);
      while (cycle < now)
        @(core_tick);
      send(make_packet(PLA_VALUE[4]));
      wait_idle();
    end

    // flush with nothing running
    flush_at[cycle + 2] = 1;
    cycles(10);
    wait_idle();

    // The flush lands in the subroutine's straight part, well clear of the call
    // and the load, so that both have acted and nothing else has.
    now = cycle;
    send(make_packet(PLA_VALUE[12]));
    flush_at[now + 16] = 1;
    cycles(20);
    wait_idle();
    send(make_packet(PLA_VALUE[8]));
    send(make_packet(PLA_VALUE[16]));
    wait_idle();
    check_status();

    // every credit is back: a starved flow stops at 32 slots
    set_alloc(ALLOC_HOLD);
    send(make_packet(PLA_VALUE[0]));
    wait_stalled();
    if (outstanding != ALLOC_CREDITS)
      fail($sformatf("after flushes the sequencer stalled at %0d slots outstanding, expected 32", outstanding));
    set_alloc(ALLOC_PROMPT);
    wait_idle();
  endtask

  // credits

  task automatic test_credits();
    start_up();
    build_typical();
    load_image();
    set_run(1);
    cycles(30);

    // random returns
    set_alloc(ALLOC_THROTTLE, 1, 35);
    for (int i = 0; i < 40; i++)
      send(make_packet(any_typical_key()), rnd.chance(10) ? 10 : 0);
    wait_idle();

    // none returned, then one a cycle
    set_alloc(ALLOC_HOLD);
    send(make_packet(long_keys[0]));
    send(make_packet(typical_keys[0]));
    send(make_packet(long_keys[1]));
    wait_stalled();
    check_long_credit_stall();
    set_alloc(ALLOC_TRICKLE);
    wait_idle();

    // long allocation turnaround
    for (int delay = 2; delay <= 8; delay += 3) begin
      longint uops;
      longint spent;
      set_alloc(ALLOC_PROMPT, delay);
      uops = straight_uops;
      spent = straight_cycles;
      straight_keys = '{long_keys[0]};
      for (int i = 0; i < 4; i++)
        send(make_packet(long_keys[0]));
      wait_idle();
      $display("credits returned after %0d cycles: %0.2f micro-ops a cycle on straight flows", delay,
               real'(straight_uops - uops) / real'(straight_cycles - spent));
    end

    // bursts with holds between
    for (int round = 0; round < 6; round++) begin
      set_alloc(round % 2 ? ALLOC_HOLD : ALLOC_THROTTLE, 1, 60);
      for (int i = 0; i < 6; i++)
        send(make_packet(any_typical_key()));
      cycles(60);
    end
    set_alloc(ALLOC_PROMPT);
  endtask

  // parity errors

  task automatic test_parity();
    int first;
    int groups;

    start_up();

    // errored lines delivered once each, at offset 0, in store and patch
    first = pla_line(0);
    image.put(0, first, image.seq());
    for (int g = 0; g < 8; g++) begin
      image.put(0, first + 1 + 2 * g, image.seq());
      image.corrupt(0, first + 1 + 2 * g, g == 7 ? 255 : 31 * g + rnd.below(g == 6 ? 30 : 31));
      image.put(0, first + 2 + 2 * g, image.seq());
    end
    image.put(0, first + 17, image.jmp(patch_address(5, 0)));
    image.put(0, first + 18, image.seq());
    image.corrupt(0, first + 18, 3);
    image.put(0, first + 19, image.seq());
    image.corrupt(0, first + 19, 248);
    image.put(1, 5, image.seq());
    image.corrupt(1, 5, 4 * 31 + 7);
    image.put(1, 6, image.jmp(store_address(first + 20, 0)));
    image.put(1, 7, image.seq());
    image.put(0, first + 20, image.fin());
    image.corrupt(0, first + 20, 247);
    image.put(0, first + 21, image.seq());
    image.corrupt(0, first + 21, 100);

    // errored line spanning two windows at offset 2
    groups = pla_line(2);
    image.put(0, groups, image.seq());
    image.put(0, groups + 1, image.seq());
    image.corrupt(0, groups + 1, 200);
    image.put(0, groups + 2, image.fin());

    load_image();
    set_run(1);
    cycles(30);

    send(make_packet(PLA_VALUE[0]));
    wait_idle();
    check_status();
    send(make_packet(PLA_VALUE[0]), 5);
    wait_idle();
    check_status();

    // sticky flag and counter are cleared separately
    axi_write(STATUS_ADDR, 32'h400);
    check_status();
    axi_write(PERR_COUNT_ADDR, axi_rnd.next());
    check_status();

    // a line that supplies two windows is logged once for each
    send(make_packet(PLA_VALUE[2]));
    send(make_packet(PLA_VALUE[0]));
    wait_idle();
    check_status();
    axi_write(PERR_COUNT_ADDR, 0);
    check_status();

    parity_probes();
    parity_saturation();
  endtask

  // Probe lines have one address bit set or one clear, in both spaces. The sequencer runs
  // out of credits just before each probe line is fetched: as the second line of a window
  // that logs it, as the entry of a flow queued behind an END, and as a jump target. Every
  // fetch of a probe line delivers and logs it, and the log is read in each stall.
  task automatic parity_probes();
    int filler;
    int ending;
    int jumps;
    logic [11:0] filler_key;
    logic [11:0] ending_key;

    // seven lines of four micro-ops, which leave one fetch of credit
    filler = image.allocate(7);
    image.straight(store_address(filler, 0), 7);
    filler_key = 12'h7F0;
    ending = image.allocate(1);
    image.put(0, ending, image.fin());
    ending_key = 12'h7F1;
    jumps = image.allocate(10);

    for (int batch = 0; batch < 4; batch++) begin
      bit clear;
      bit spaces [$];
      int lines [$];
      clear = batch >= 2;
      for (int space = 0; space < 2; space++)
        for (int b = batch % 2; b < (space ? 7 : 11); b += 2) begin
          spaces.push_back(space);
          lines.push_back(clear ? (space ? PATCH_LINES : STORE_LINES) - 1 - (1 << b) : 1 << b);
        end

      set_run(0);
      wait_idle();
      foreach (lines[i]) begin
        line_t value;
        int size;
        size = spaces[i] ? PATCH_LINES : STORE_LINES;
        image.replace(spaces[i], (lines[i] + size - 1) % size,
                      make_line(image.template_any(), image.template_any(), image.template_any(),
                                image.template_any(), image.seq()));
        value = make_line(image.template_any(), image.template_any(), image.template_any(),
                          image.template_any(), image.fin());
        value[rnd.below(216)] ^= 1'b1;
        image.replace(spaces[i], lines[i], value);
        image.replace(0, jumps + i,
                      make_line(image.template_any(), image.template_any(), image.template_any(),
                                image.template_any(), image.jmp(probe_address(spaces[i], lines[i], (i + 2) % 4))));
      end
      load_image();
      set_override(31, filler_key, store_address(filler, 0), 1);
      set_override(30, ending_key, store_address(ending, 0), 1);
      foreach (lines[i]) begin
        int size;
        size = spaces[i] ? PATCH_LINES : STORE_LINES;
        set_override(i, 12'h7C0 + 12'(i), probe_address(spaces[i], (lines[i] + size - 1) % size, 1 + i % 3),
                     1);
        set_override(10 + i, 12'h7D0 + 12'(i), probe_address(spaces[i], lines[i], (i + 1) % 4), 1);
        set_override(20 + i, 12'h7E0 + 12'(i), store_address(jumps + i, 0), 1);
      end
      set_run(1);
      cycles(30);

      foreach (lines[i]) begin
        probe_stall(lines[i], '{filler_key, 12'h7C0 + 12'(i)});
        probe_stall(lines[i], '{filler_key, ending_key, 12'h7D0 + 12'(i)});
        probe_stall(lines[i], '{filler_key, 12'h7E0 + 12'(i)});
      end
    end
  endtask

  // A loop of erroneous lines entered at offset 2 logs two lines in every window but the
  // LOOP line's own, so each pass of its 36 lines adds 71 and 923 passes after the entry
  // window leave the count at exactly 0xFFFE. Credits come back at full rate, so the loop
  // runs one window a cycle apart from the redirect at the end of each pass.
  task automatic parity_saturation();
    localparam int BODY = 36;
    localparam int PASSES = 923;
    int loop;
    int pair;
    logic [11:0] loop_key;
    logic [11:0] pair_key;
    packet_t packet;

    // Entry line with LDM, erroneous body ending in LOOP, then END. The flipped bit stays
    // clear of the sequencing word, which must still act.
    loop = image.allocate(BODY + 2);
    image.put(0, loop, image.ldm(0));
    for (int i = 1; i <= BODY; i++) begin
      int group;
      group = i % 8;
      image.put(0, loop + i, i == BODY ? image.loop(0, store_address(loop + 1, 2)) : image.seq());
      if (group == 7)
        image.corrupt(0, loop + i, 248 + rnd.below(8));
      else
        image.corrupt(0, loop + i, 31 * group + rnd.below(group == 6 ? 30 : 31));
    end
    image.put(0, loop + BODY + 1, image.fin());
    loop_key = 12'h7F2;

    // Twenty-eight clean micro-ops, then a window over two erroneous lines that uses the
    // last four credits, so that a stall with no credits returned falls right after it.
    pair = image.allocate(9);
    for (int i = 0; i < 6; i++)
      image.put(0, pair + i, image.seq());
    image.put(0, pair + 6, image.jmp(store_address(pair + 7, 2)));
    image.put(0, pair + 7, image.seq());
    image.corrupt(0, pair + 7, 31 * 3 + rnd.below(31));
    image.put(0, pair + 8, image.fin());
    image.corrupt(0, pair + 8, 31 * 6 + rnd.below(30));
    pair_key = 12'h7F3;

    set_run(0);
    wait_idle();
    load_image();
    set_override(0, loop_key, store_address(loop, 2), 1);
    set_override(1, pair_key, store_address(pair, 0), 1);
    set_run(1);
    cycles(30);

    // start from an empty log
    axi_write(PERR_COUNT_ADDR, axi_rnd.next());
    axi_write(STATUS_ADDR, 32'h400);
    check_status();

    // climb to 0xFFFE
    packet = make_packet(loop_key);
    packet[83:68] = 16'(PASSES);
    watchdog_limit += PASSES * (BODY + 2);
    send(packet);
    wait_idle(PASSES * (BODY + 2) + 1000);
    if (model.perr_count !== 16'hFFFE)
      $fatal(1, "testbench: saturation loop left the count at %h", model.perr_count);
    check_status();

    // two at 0xFFFE and again at 0xFFFF, read in the stall after the pair and once idle
    probe_stall(pair + 8, '{pair_key});
    probe_stall(pair + 8, '{pair_key});

    // two more passes with the count held
    packet = make_packet(loop_key);
    packet[83:68] = 16'd2;
    send(packet);
    wait_idle();
    check_status();

    // cleared, then counting again from 0
    axi_write(PERR_COUNT_ADDR, axi_rnd.next());
    check_status();
    probe_stall(pair + 8, '{pair_key});
  endtask

  function automatic uaddr_t probe_address(bit space, int line, int offset);
    return space ? patch_address(line, offset) : store_address(line, offset);
  endfunction

  // Runs the flows with no credits returned, reads the log in the stall, and again once
  // the credits are back and the last flow has ended.
  task automatic probe_stall(int line, logic [11:0] keys [$]);
    set_alloc(ALLOC_HOLD);
    foreach (keys[i])
      send(make_packet(keys[i]));
    wait_stalled();
    if (outstanding != ALLOC_CREDITS)
      fail($sformatf("parity probe on line %h: stalled at %0d slots outstanding, expected %0d", line,
                     outstanding, ALLOC_CREDITS));
    check_status();
    set_alloc(ALLOC_PROMPT);
    wait_idle();
    check_status();
  endtask

  // AXI4-Lite access policy

  task automatic test_axi();
    logic [16:0] refused [$];
    int line;
    int spare;

    start_up();
    build_typical();
    load_image();
    check_status();

    // unmapped addresses and match slots past PATCH_SLOTS
    refused = '{17'h11100, 17'h11104, 17'h111F8, 17'h111FC, 17'h11314, 17'h11318, 17'h113FC, 17'h11400,
                17'h11FFC, 17'h18000, 17'h1FFFC};
    refused.push_back(MATCH_BASE + 17'(8 * model.patch_slots));
    refused.push_back(MATCH_BASE + 17'(8 * model.patch_slots + 4));
    foreach (refused[i]) begin
      axi_read(refused[i]);
      axi_write(refused[i], axi_rnd.next());
    end

    // partial strobes change nothing
    axi_write(CTRL_ADDR, 32'h3, 4'h1);
    axi_write(CTRL_ADDR, 32'h3, 4'h0);
    axi_write(MATCH_BASE + 17'h8, 32'h8000_0001, 4'hE);
    axi_write(OVR_BASE + 17'h10, 32'h8000_0123, 4'h7);
    axi_write(17'h20, 32'h1234_5678, 4'h8);
    axi_read(CTRL_ADDR);
    axi_read(MATCH_BASE + 17'h8);

    // bits with no meaning read 0, and address bits 1:0 are ignored
    axi_write(MATCH_BASE + 17'(8 * 4), 32'hFFFF_FFFF);
    axi_write(MATCH_BASE + 17'(8 * 4 + 4), 32'hFFFF_FFFF);
    axi_write(OVR_BASE + 17'(8 * 6), 32'hFFFF_FFFF);
    axi_write(OVR_BASE + 17'(8 * 6 + 4), 32'hFFFF_FFFF);
    axi_read(MATCH_BASE + 17'(8 * 4));
    axi_read(MATCH_BASE + 17'(8 * 4 + 5));
    axi_read(OVR_BASE + 17'(8 * 6 + 2));
    axi_read(OVR_BASE + 17'(8 * 6 + 7));
    axi_write(CONFIG_ADDR, axi_rnd.next());
    axi_read(CONFIG_ADDR | 17'h3);
    axi_write(MATCH_BASE + 17'(8 * 4 + 1), 32'h0);
    axi_write(OVR_BASE + 17'(8 * 6 + 3), 32'h0);
    axi_read(MATCH_BASE + 17'(8 * 4));
    axi_read(OVR_BASE + 17'(8 * 6));

    // reads come from the memory, and a refused write leaves the staging line alone
    line = 300;
    for (int w = 0; w < 8; w++)
      axi_write(17'(32 * line + 4 * w), axi_rnd.next());
    axi_read(17'(32 * line + 8));
    for (int w = 0; w < 4; w++)
      axi_write(17'(32 * line + 4 * w), axi_rnd.next());
    axi_read(17'(32 * line + 4));
    axi_write(17'(32 * line + 16), axi_rnd.next(), 4'h3);
    for (int w = 5; w < 8; w++)
      axi_write(17'(32 * line + 4 * w), axi_rnd.next());
    for (int w = 0; w < 8; w++)
      axi_read(17'(32 * line + 4 * w));

    // the staging line is shared by both memories
    spare = 301;
    for (int w = 0; w < 7; w++)
      axi_write(17'(32 * spare + 4 * w), axi_rnd.next());
    axi_write(PATCH_BASE + 17'(32 * 9 + 28), axi_rnd.next());
    for (int w = 0; w < 8; w++)
      axi_read(PATCH_BASE + 17'(32 * 9 + 4 * w));
    axi_read(17'(32 * spare));

    // Word 7 writes the staging line as it stands. A line written from word 5 on keeps
    // words 0 to 4 of the line before it, whatever other registers were accessed between.
    for (int w = 0; w < 8; w++)
      axi_write(17'(32 * 302 + 4 * w), axi_rnd.next());
    axi_read(CONFIG_ADDR);
    axi_read(17'(32 * 302 + 16));
    axi_write(MATCH_BASE + 17'h10, {1'b0, 20'(axi_rnd.next()), 11'(axi_rnd.next())});
    axi_write(OVR_BASE + 17'h10, {1'b0, 19'(axi_rnd.next()), 12'(axi_rnd.next())});
    axi_write(STATUS_ADDR, 32'h700);
    axi_write(17'(32 * 303 + 16), axi_rnd.next(), 4'h7);
    for (int w = 5; w < 8; w++)
      axi_write(17'(32 * 303 + 4 * w), axi_rnd.next());
    for (int w = 0; w < 8; w++)
      axi_read(17'(32 * 303 + 4 * w));
    axi_read(MATCH_BASE + 17'h10);
    for (int w = 6; w < 8; w++)
      axi_write(PATCH_BASE + 17'(32 * 13 + 4 * w), axi_rnd.next());
    for (int w = 0; w < 8; w++)
      axi_read(PATCH_BASE + 17'(32 * 13 + 4 * w));

    // LOCK: store writes refused, reads and patch writes go on, and writing 0 does nothing
    axi_write(CTRL_ADDR, 32'h2);
    axi_read(CTRL_ADDR);
    axi_write(17'(32 * line + 28), axi_rnd.next());
    axi_read(17'(32 * line + 28));
    for (int w = 0; w < 8; w++)
      axi_write(PATCH_BASE + 17'(32 * 9 + 4 * w), axi_rnd.next());
    axi_read(PATCH_BASE + 17'(32 * 9 + 12));
    axi_write(CTRL_ADDR, 32'h0);
    axi_read(STATUS_ADDR);

    // a flush, the core's warm reset, leaves LOCK set
    flush_at[cycle + 2] = 1;
    cycles(10);
    axi_write(17'(32 * line + 28), axi_rnd.next());
    axi_read(CTRL_ADDR);

    // running: memories and match registers refuse, register reads go on
    set_run(1);
    axi_read(17'(32 * line));
    axi_write(17'(32 * line), axi_rnd.next());
    axi_read(PATCH_BASE + 17'(32 * 9));
    axi_write(PATCH_BASE + 17'(32 * 9), axi_rnd.next());
    set_match(7, 12, 3, 1);
    set_override(7, 12'h123, 14'h55, 1);
    axi_read(MATCH_BASE + 17'(8 * 4));
    axi_read(OVR_BASE + 17'(8 * 6 + 4));
    axi_read(STATUS_ADDR);
    for (int i = 0; i < 12; i++)
      send(make_packet(any_typical_key()));
    wait_idle();

    // stopped while work waits for credits: the sequencer is not idle
    set_alloc(ALLOC_HOLD);
    send(make_packet(long_keys[0]));
    send(make_packet(long_keys[1]));
    send(make_packet(typical_keys[1]));
    wait_stalled();
    set_run(0);
    axi_read(STATUS_ADDR);
    axi_read(17'(32 * line));
    axi_write(PATCH_BASE + 17'(32 * 9), axi_rnd.next());
    set_match(8, 40, 4, 1);
    set_alloc(ALLOC_PROMPT);
    wait_idle();
    axi_read(STATUS_ADDR);
    axi_read(17'(32 * line));

    // a write and a read waiting together, to different registers
    fork
      axi_write(OVR_BASE + 17'(8 * 10), {1'b1, 19'b0, 12'h345});
      axi_read(MATCH_BASE + 17'(8 * 4));
    join
    fork
      axi_write(MATCH_BASE + 17'(8 * 11 + 4), 32'h21);
      axi_read(OVR_BASE + 17'(8 * 10));
    join
    axi_write(OVR_BASE + 17'(8 * 10), 32'h0);
    axi_write(MATCH_BASE + 17'(8 * 4), 32'h0);
    axi_write(OVR_BASE + 17'(8 * 6), 32'h0);

    // a cold reset clears LOCK and RUN and keeps the stores
    @(core_middle);
    assert_core_reset();
    cycles(8);
    @(core_middle);
    release_core_reset();
    axi_read(CTRL_ADDR);
    cycles(10);
    check_status();
    axi_read(17'(32 * line + 8));
    axi_write(17'(32 * line + 28), axi_rnd.next());
    axi_read(17'(32 * line + 28));
    set_run(1);
    for (int i = 0; i < 6; i++)
      send(make_packet(any_typical_key()));
  endtask

  // core reset alone

  task automatic test_core_reset();
    int override_flow;
    int patched;
    int loops;
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;
    longint first;
    longint last;

    start_up();
    build_typical();

    // an override and a patch that the reset disables
    override_flow = image.allocate(1);
    image.put(0, override_flow, image.fin());
    image.put(0, pla_line(80), image.fin());
    patched = image.allocate(1);
    image.put(0, patched, image.fin());
    image.put(1, 12, image.fin());
    entry_jump(84, store_address(patched, 2));

    // a return with an empty stack, a counter left at 1, and a loop on it
    image.put(0, 0, image.fin());
    image.put(0, pla_line(88), image.ret());
    image.put(0, pla_line(96), image.ldi(0, 1));
    image.put(0, pla_line(96) + 1, image.fin());
    loops = image.allocate(3);
    image.put(0, loops, image.loop(0, store_address(loops + 2, 1)));
    image.put(0, loops + 1, image.fin());
    image.put(0, loops + 2, image.fin());
    entry_jump(92, store_address(loops, 0));

    load_image();
    set_override(0, pla_key(80, 3), store_address(override_flow, 1), 1);
    set_match(4, patched, 12, 1);
    axi_write(CTRL_ADDR, 32'h3);
    cycles(30);
    send(make_packet(pla_key(96, 0)));
    send(make_packet(pla_key(80, 3)));
    send(make_packet(pla_key(84, 0)));
    send(make_packet(pla_key(92, 0)));
    wait_idle();

    // Reset between clock edges while a macro-op is offered, with credits out and
    // an AXI read in flight.
    set_alloc(ALLOC_PROMPT, 6);
    for (int i = 0; i < 30; i++)
      send(make_packet(any_typical_key()));
    while (outstanding < 12 || decode_queue.size() < 2)
      @(core_tick);
    axi_response_hold = 12;
    fork
      axi_read_raw(CTRL_ADDR, data, response, aborted);
      begin
        forever begin
          @(axi_sample);
          if (s_axi_arvalid && s_axi_arready)
            break;
        end
        forever begin
          @(core_middle);
          if (dec_valid && dec_ready)
            break;
        end
        assert_core_reset();
        alloc_garbage = 1;
        while (cycle < core_reset_cycle + 16)
          @(core_tick);
        @(core_middle);
        release_core_reset();

        // Credits driven up to cycle R4 - 1 reach the core logic by R4, while it is still in reset.
        while (cycle < core_release_cycle + 3)
          @(core_tick);
        alloc_garbage = 0;
      end
    join
    if (!fits_reset(0, raw_accepted + 1, raw_accepted + 1, raw_shown - 1, response, data, RESP_OKAY,
                    raw_accepted + 1 > reset_edge_open(0) ? 32'h0 : 32'h3))
      fail($sformatf("AXI read taken at the edge of cycle %0d and shown at %0d, across a core reset from %0d to %0d: response %b data %h",
                     raw_accepted + 1, raw_shown - 1, core_reset_cycle, core_release_cycle, response, data));
    axi_response_hold = 0;

    // the first access after the reset waits and completes
    axi_read(CTRL_ADDR);
    cycles(10);
    check_status();
    axi_read(MATCH_BASE + 17'(8 * 4));
    axi_read(OVR_BASE);

    // LOCK is clear, so the store takes writes again
    image.replace(0, patched, image.store[patched]);
    load_image();
    axi_read(17'(32 * patched + 12));

    // a full allocation queue from leading the reset is forgotten
    set_alloc(ALLOC_HOLD);
    set_run(1);
    send(make_packet(long_keys[0]));
    send(make_packet(long_keys[1]));
    wait_stalled();
    check_long_credit_stall();
    set_alloc(ALLOC_PROMPT);
    wait_idle();

    // PLA instead of the override, store instead of the patch, return to 0, loop on a cleared counter
    send(make_packet(pla_key(80, 3)));
    send(make_packet(pla_key(84, 0)));
    send(make_packet(pla_key(88, 0)));
    send(make_packet(pla_key(92, 0)));
    wait_idle();
    check_status();

    // a second reset while a write waits in the slave, with a macro-op offered across the release
    set_run(0);
    wait_idle();
    fork
      axi_write_raw(MATCH_BASE + 17'(8 * 6), 32'h8000_004D, 4'hF, response, aborted);
      begin
        forever begin
          @(axi_sample);
          if (s_axi_awvalid && s_axi_awready)
            break;
        end
        @(core_middle);
        assert_core_reset();
        send(make_packet(any_typical_key()));
        cycles(8);
        @(core_middle);
        release_core_reset();
      end
    join
    first = (raw_accepted < raw_data_accepted ? raw_accepted : raw_data_accepted) + 1;
    last = (raw_accepted < raw_data_accepted ? raw_data_accepted : raw_accepted) + 1;
    if (aborted || !fits_reset(1, first, last, raw_shown - 1, response, 0, RESP_OKAY, 0))
      fail($sformatf("AXI write with halves taken at the edges of cycles %0d and %0d and shown at %0d, across a core reset from %0d to %0d: response %b",
                     first, last, raw_shown - 1, core_reset_cycle, core_release_cycle, response));
    axi_read(STATUS_ADDR);
    cycles(10);
    axi_read(MATCH_BASE + 17'(8 * 6));
    set_run(1);

    // The sign-off bench allows twelve runs, so the port sweep runs here too.
    wait_idle();
    core_reset_port_sweep();
  endtask

  // core reset at the AXI port

  typedef struct {
    int closed;
    int taken_at_a;
    int answered_at_a;
    int refused;
    int carried;
    int split;
  } port_counts_t;

  bit port_traffic;
  bit port_master_done;
  int port_lag;
  longint port_ar [$];
  longint port_aw [$];
  longint port_w [$];
  longint port_r [$];
  logic [1:0] port_r_response [$];
  logic [31:0] port_r_data [$];
  longint port_b [$];
  logic [1:0] port_b_response [$];
  logic [2:0] port_readies [longint];
  logic [3:0] port_slots [longint];
  port_counts_t port_total;

  always @(core_sample)
    if (port_recording)
      port_slots[cycle] = alloc_valid;

  // The master keeps a CONFIG read and a PERR_COUNT write on offer and offers the next as soon
  // as one is taken, with bready and rready high. Once told to stop, each valid stays up until
  // its handshake, as AXI requires, and the write channels until they pair. With a lag, the data
  // of a write waits that many AXI cycles after its address is taken, and the next read as long
  // after the last read's response, so that the slave sits empty on W and AR at times.
  task automatic port_master();
    int steps;
    bit ar_on;
    bit aw_on;
    bit w_on;
    port_master_done = 0;
    ar_on = 1;
    aw_on = 1;
    w_on = 1;
    steps = 0;
    @(axi_drive);
    s_axi_araddr = CONFIG_ADDR;
    s_axi_awaddr = PERR_COUNT_ADDR;
    s_axi_wdata = axi_rnd.next();
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1;
    s_axi_rready = 1;
    while (ar_on || aw_on || w_on || port_r.size() < port_ar.size() || port_b.size() < port_aw.size()) begin
      longint clock_edge;
      if (port_lag > 0) begin
        w_on = port_aw.size() > port_w.size() && cycle + 2 >= port_aw[port_w.size()] + 2 * port_lag;
        ar_on |= port_traffic && port_r.size() == port_ar.size() &&
                 (port_r.size() == 0 || cycle + 2 >= port_r[$] + 2 * port_lag);
      end
      s_axi_arvalid = ar_on;
      s_axi_awvalid = aw_on;
      s_axi_wvalid = w_on;
      @(axi_sample);
      clock_edge = cycle + 1;
      port_readies[clock_edge] = {s_axi_awready, s_axi_wready, s_axi_arready};
      if (s_axi_rvalid) begin
        port_r.push_back(cycle - 1);
        port_r_response.push_back(s_axi_rresp);
        port_r_data.push_back(s_axi_rdata);
      end
      if (s_axi_bvalid) begin
        port_b.push_back(cycle - 1);
        port_b_response.push_back(s_axi_bresp);
      end
      if (s_axi_arvalid && s_axi_arready) begin
        port_ar.push_back(clock_edge);
        ar_on = port_traffic && port_lag == 0;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        port_aw.push_back(clock_edge);
        aw_on = port_traffic || port_aw.size() < port_w.size();
      end
      if (s_axi_wvalid && s_axi_wready) begin
        port_w.push_back(clock_edge);
        w_on = port_traffic || port_w.size() < port_aw.size();
      end
      steps++;
      if (steps > 2000)
        fail($sformatf("core reset port traffic still open after %0d AXI cycles: %0d reads and %0d responses, %0d addresses, %0d data and %0d responses",
                       steps, port_ar.size(), port_r.size(), port_aw.size(), port_w.size(), port_b.size()));
      @(axi_drive);
      if (port_w.size() > 0 && port_w[$] == clock_edge)
        s_axi_wdata = axi_rnd.next();
    end
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    port_master_done = 1;
  endtask

  function automatic string edge_list(longint edges [$]);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, $sformatf(" %0d", edges[i])};
    return text;
  endfunction

  function automatic string port_edges(string channel, longint edges [$], longint low, longint high);
    string text;
    text = "";
    foreach (edges[i])
      if (edges[i] > low && edges[i] <= high)
        text = {text, $sformatf(", %s at cycle %0d", channel, edges[i])};
    return text;
  endfunction

  // Everything that the last reset did wrong under one reading of its edges, and what it met.
  function automatic void port_problems(bit late_assert, bit late_release, output string problems [$],
                                        output port_counts_t counts);
    longint c1;
    longint a;
    longint take;
    longint r4;
    longint opened;
    string handshakes;
    logic [31:0] config_value;
    int writes;
    bit read_after;
    bit write_after;
    c1 = core_reset_cycle + 1 + longint'(late_assert);
    a = axi_edge_after(c1);
    take = a + 2;
    r4 = core_release_cycle + 4 + longint'(late_release);
    opened = reset_edge_open(late_release);
    config_value = {16'b0, 8'(ALLOC_CREDITS), 8'(model.patch_slots)};
    problems.delete();
    counts = '{default: 0};

    // handshakes and readies while the port is closed
    handshakes = {port_edges("AR", port_ar, a, opened), port_edges("AW", port_aw, a, opened),
                  port_edges("W", port_w, a, opened)};
    foreach (port_ar[i])
      counts.closed += int'(port_ar[i] > a && port_ar[i] <= opened);
    foreach (port_aw[i])
      counts.closed += int'(port_aw[i] > a && port_aw[i] <= opened);
    foreach (port_w[i])
      counts.closed += int'(port_w[i] > a && port_w[i] <= opened);
    if (counts.closed > 0)
      problems.push_back($sformatf("handshakes after A (cycle %0d) before the port opened (cycle %0d): %0d, %s",
                                   a, opened, counts.closed, handshakes.substr(2, handshakes.len() - 1)));
    for (longint clock_edge = a + 2; clock_edge <= opened; clock_edge += 2)
      if (!port_readies.exists(clock_edge))
        problems.push_back($sformatf("readies not recorded for the edge of cycle %0d", clock_edge));
      else if (port_readies[clock_edge] !== 3'b000)
        problems.push_back($sformatf("ready aw/w/ar=%b before the edge of cycle %0d", port_readies[clock_edge],
                                     clock_edge));

    // slots from the edge that takes the reset to R4
    for (longint k = take; k <= r4; k++)
      if (!port_slots.exists(k))
        problems.push_back($sformatf("alloc_valid not recorded in cycle %0d", k));
      else if (port_slots[k] !== 4'b0)
        problems.push_back($sformatf("alloc_valid=%b in cycle %0d, after the core logic took the reset at %0d",
                                     port_slots[k], k, take));

    // responses, in the order of their requests
    if (port_r.size() != port_ar.size())
      problems.push_back($sformatf("%0d reads taken and %0d answered", port_ar.size(), port_r.size()));
    read_after = 0;
    foreach (port_r[i])
      if (i < port_ar.size()) begin
        outcome_t outcome;
        outcome = reset_outcome(0, port_ar[i], port_ar[i], port_r[i], late_assert, late_release);
        if (outcome != OUTCOME_CLOSED && !outcome_fits(outcome, 1, port_r_response[i], port_r_data[i], RESP_OKAY,
                                                       config_value))
          problems.push_back($sformatf("CONFIG read taken at cycle %0d, answered at %0d: %s %h, expected %s",
                                       port_ar[i], port_r[i], response_name(port_r_response[i]), port_r_data[i],
                                       outcome_text(outcome, RESP_OKAY)));
        counts.taken_at_a += int'(port_ar[i] == a);
        counts.answered_at_a += int'(port_r[i] == a);
        counts.refused += int'(port_r[i] >= a && port_r_response[i] == RESP_SLVERR);
        read_after |= port_ar[i] > opened;
      end
    writes = port_aw.size() < port_w.size() ? port_aw.size() : port_w.size();
    if (port_aw.size() != port_w.size() || port_b.size() != writes)
      problems.push_back($sformatf("%0d write addresses and %0d data taken, %0d answered", port_aw.size(),
                                   port_w.size(), port_b.size()));
    write_after = 0;
    foreach (port_b[i])
      if (i < writes) begin
        outcome_t outcome;
        longint first;
        longint last;
        first = port_aw[i] < port_w[i] ? port_aw[i] : port_w[i];
        last = port_aw[i] < port_w[i] ? port_w[i] : port_aw[i];
        outcome = reset_outcome(1, first, last, port_b[i], late_assert, late_release);
        if (outcome != OUTCOME_CLOSED && !outcome_fits(outcome, 0, port_b_response[i], 0, RESP_OKAY, 0))
          problems.push_back($sformatf("PERR_COUNT write taken at cycles %0d (AW) and %0d (W), answered at %0d: %s, expected %s",
                                       port_aw[i], port_w[i], port_b[i], response_name(port_b_response[i]),
                                       outcome_text(outcome, RESP_OKAY)));
        counts.taken_at_a += int'(port_aw[i] == a) + int'(port_w[i] == a);
        counts.answered_at_a += int'(port_b[i] == a);
        counts.refused += int'(port_b[i] >= a && port_b_response[i] == RESP_SLVERR);
        counts.carried += int'(port_b[i] >= a && last <= a && port_b_response[i] == RESP_OKAY);
        counts.split += int'(first <= a && last > opened);
        write_after |= first > opened;
      end

    // The master offers both all along, so the first of each after the release waited for the readies.
    if (!read_after)
      problems.push_back($sformatf("no read taken after the port opened at cycle %0d", opened));
    if (!write_after)
      problems.push_back($sformatf("no whole write taken after the port opened at cycle %0d", opened));
  endfunction

  // one reset under traffic
  task automatic port_reset(int index, bit odd, int offset_ps, int hold, int settle, int lag);
    longint seen;
    string problems [$];
    string reading;
    port_counts_t counts;
    bit passed;

    // RUN, LOCK and an override enable for the reset to clear, and flows running into it
    set_override(index % OVERRIDES, 12'hA00 + 12'(index), store_address(pla_line(0), index % 4), 1);
    axi_write(CTRL_ADDR, 32'h3);
    for (int i = 0; i < 3; i++)
      send(make_packet(long_keys[i % 2]));
    seen = windows;
    while (windows == seen || decode_queue.size() > 0)
      @(core_tick);

    // traffic
    port_ar.delete();
    port_aw.delete();
    port_w.delete();
    port_r.delete();
    port_r_response.delete();
    port_r_data.delete();
    port_b.delete();
    port_b_response.delete();
    port_readies.delete();
    port_slots.delete();
    port_lag = lag;
    port_traffic = 1;
    port_recording = 1;
    fork
      port_master();
    join_none
    repeat (settle)
      @(axi_sample);

    // the reset
    @(core_tick);
    if (cycle[0] == odd)
      @(core_tick);
    #(period_ps - period_ps * 15 / 16 + offset_ps);
    assert_core_reset();
    #(hold * period_ps);
    release_core_reset();

    while (cycle < reset_edge_open(1) + 16)
      @(core_tick);
    port_traffic = 0;
    while (!port_master_done)
      @(core_tick);
    port_recording = 0;
    if (trace) begin
      $display("reads taken%s, answered%s", edge_list(port_ar), edge_list(port_r));
      $display("addresses taken%s, data taken%s, answered%s", edge_list(port_aw), edge_list(port_w),
               edge_list(port_b));
    end

    // any reading of the edges that fits passes
    passed = 0;
    for (int late_assert = 0; late_assert <= int'(core_reset_near) && !passed; late_assert++)
      for (int late_release = 0; late_release <= int'(core_release_near) && !passed; late_release++) begin
        string found [$];
        port_counts_t met;
        port_problems(late_assert[0], late_release[0], found, met);
        if (found.size() == 0 || (late_assert == 0 && late_release == 0)) begin
          problems = found;
          counts = met;
          reading = $sformatf("C1 %0d, A %0d, R1 %0d, open %0d", core_reset_cycle + 1 + late_assert,
                              reset_edge_a(late_assert[0]), core_release_cycle + 1 + late_release,
                              reset_edge_open(late_release[0]));
        end
        passed = found.size() == 0;
      end
    $display("core reset %0d: %0d ps into cycle %0d, held %0d; %s; handshakes after A %0d; at A %0d taken, %0d answered; %0d SLVERR, %0d writes OKAY from A on, %0d split writes",
             index, offset_ps, core_reset_cycle, hold, reading, counts.closed, counts.taken_at_a, counts.answered_at_a,
             counts.refused, counts.carried, counts.split);
    if (!passed) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      fail($sformatf("core reset %0d (%0d ps into cycle %0d; %s): %s", index, offset_ps, core_reset_cycle, reading,
                     problems[0]));
    end
    port_total.taken_at_a += counts.taken_at_a;
    port_total.answered_at_a += counts.answered_at_a;
    port_total.refused += counts.refused;
    port_total.carried += counts.carried;
    port_total.split += counts.split;

    // the core logic was reset
    axi_read(CTRL_ADDR);
    axi_read(STATUS_ADDR);
    axi_read(OVR_BASE + 17'(8 * (index % OVERRIDES)));
    axi_read(PERR_COUNT_ADDR);
  endtask

  task automatic test_core_reset_port();
    start_up();
    build_typical();
    load_image();
    core_reset_port_sweep();
  endtask

  // Core resets at every phase while AR, AW and W are always offered
  task automatic core_reset_port_sweep();
    int offsets [4];
    int index;
    port_total = '{default: 0};

    // just after the edge, a third in, just after the middle, and 20 ps before the next edge
    offsets = '{15, period_ps / 3, period_ps / 2 + 20, period_ps - 20};
    index = 0;
    for (int settle = 0; settle < 8; settle++)
      for (int odd = 0; odd < 2; odd++)
        foreach (offsets[i])
          port_reset(index++, odd[0], offsets[i], 8, settle, 0);
    port_reset(index++, 1, offsets[1], 21, 0, 0);
    port_reset(index++, 0, offsets[3], 40, 1, 0);

    // Write data late after its address, so that a reset can part them, and reads late after
    // the last response, so that the slave holds no read at times.
    for (int lag = 1; lag <= 3; lag += 2)
      for (int settle = 0; settle < 6; settle++)
        for (int odd = 0; odd < 2; odd++)
          port_reset(index++, odd[0], offsets[(settle + odd) % 4], 8, settle, lag);

    $display("core resets at the port: %0d; at A %0d taken, %0d answered; %0d SLVERR, %0d writes OKAY from A on, %0d split writes",
             index, port_total.taken_at_a, port_total.answered_at_a, port_total.refused, port_total.carried,
             port_total.split);
    if (port_total.taken_at_a == 0 || port_total.answered_at_a == 0 || port_total.refused == 0 ||
        port_total.carried == 0 || port_total.split == 0)
      $fatal(1, "core_reset_port: a case never met, so its check never ran");
  endtask

  // AXI reset alone

  task automatic axi_reset_pulse(int delay);
    repeat (delay)
      @(axi_sample);
    @(core_middle);
    axi_rst_n = 0;
    if (trace)
      $display("cycle %0d: axi_rst_n asserted", cycle);
    // at least eight core cycles
    repeat (rnd.range(4, 6))
      @(axi_sample);
    @(core_middle);
    axi_rst_n = 1;
    axi_release_cycle = cycle;
  endtask

  // An AXI reset in each core cycle after the slave takes a request, with the sequencer
  // stopped so that store accesses are allowed. A request that the core has taken completes
  // there, and its response must never show after the reset. A cut store write leaves its
  // staging word unknown.
  task automatic axi_reset_sweep();
    axi_write(STATUS_ADDR, 32'h700);
    for (int kind = 0; kind < 4; kind++)
      for (int delay = 0; delay < 14; delay++) begin
        logic [1:0] response;
        logic [31:0] data;
        bit aborted;
        fork
          case (kind)
            0: axi_read_raw(17'(32 * 300 + 4 * (delay % 8)), data, response, aborted);
            1: axi_write_raw(STATUS_ADDR, 32'h700, 4'hF, response, aborted);
            2: axi_read_raw(PATCH_BASE + 17'(32 * 3 + 4 * (delay % 8)), data, response, aborted);
            default:
              axi_write_raw(17'(32 * 301 + 4 * (delay % 7)), axi_rnd.next(), 4'hF, response, aborted);
          endcase
          begin
            bit address_seen;
            bit data_seen;
            address_seen = 0;
            data_seen = kind % 2 == 0;
            while (!(address_seen && data_seen)) begin
              @(axi_sample);
              address_seen |= kind % 2 ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready;
              data_seen |= s_axi_wvalid && s_axi_wready;
            end
            repeat (delay)
              @(core_middle);
            @(core_middle);
            axi_rst_n = 0;
            repeat (4)
              @(axi_sample);
            @(core_middle);
            axi_rst_n = 1;
            axi_release_cycle = cycle;
          end
        join
        if (!aborted && response != RESP_OKAY)
          fail($sformatf("AXI transfer %0d cut by an AXI reset after %0d cycles: response %b", kind, delay,
                         response));
        if (kind == 3)
          model.staging_known[delay % 7] = 0;
        axi_read(STATUS_ADDR);
      end
  endtask

  task automatic test_axi_reset();
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;
    int line;

    start_up();
    build_typical();
    load_image();
    set_run(1);
    model.status_ignore = 32'h4;

    // both ports busy, resets at every stage of a transfer
    for (int i = 0; i < 60; i++)
      send(make_packet(any_typical_key()), rnd.chance(20) ? rnd.range(1, 20) : 0);
    for (int round = 0; round < 14; round++) begin
      for (int i = 0; i < round % 3; i++)
        axi_read(CONFIG_ADDR);
      fork
        begin
          case (round % 4)
            0: axi_write_raw(CTRL_ADDR, 32'h1, 4'hF, response, aborted);
            1: axi_read_raw(MATCH_BASE + 17'(8 * 4), data, response, aborted);
            2: axi_write_raw(STATUS_ADDR, 32'h0, 4'hF, response, aborted);
            default: axi_read_raw(CONFIG_ADDR, data, response, aborted);
          endcase
          if (!aborted && response != RESP_OKAY)
            fail($sformatf("AXI transfer leading an AXI reset: response %b", response));
        end
        axi_reset_pulse(rnd.below(6));
      join
      axi_read(CTRL_ADDR);
      axi_read(CONFIG_ADDR);
    end
    wait_idle();

    // stopped: a write to an override cut off by the reset either took effect or not
    set_run(0);
    wait_idle();
    model.status_ignore = 0;
    for (int round = 0; round < 6; round++) begin
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] mask;
      value = {1'b1, 19'b0, 12'(axi_rnd.next())};
      fork
        axi_write_raw(OVR_BASE + 17'(8 * 7), value, 4'hF, response, aborted);
        axi_reset_pulse(round);
      join
      axi_read_raw(OVR_BASE + 17'(8 * 7), data, response, aborted);
      void'(model.read(OVR_BASE + 17'(8 * 7), 1, expected, mask));
      if (data == value)
        void'(model.write(OVR_BASE + 17'(8 * 7), value, 4'hF, 1));
      else if (((data ^ expected) & mask) != 0 || response != RESP_OKAY)
        fail($sformatf("override after an AXI reset reads %h, expected %h or %h", data, expected, value));
    end
    axi_write(OVR_BASE + 17'(8 * 7), 32'h0);

    axi_reset_sweep();

    // a line load cut by the reset, then loaded again and read back
    line = 400;
    for (int w = 0; w < 4; w++)
      axi_write(17'(32 * line + 4 * w), axi_rnd.next());
    fork
      axi_write_raw(17'(32 * line + 16), 32'h5A5A_5A5A, 4'hF, response, aborted);
      axi_reset_pulse(1);
    join
    image.put(0, line, image.seq());
    load_image();
    for (int w = 0; w < 8; w++)
      axi_read(17'(32 * line + 4 * w));
    check_status();
    set_run(1);
    for (int i = 0; i < 10; i++)
      send(make_packet(any_typical_key()));
  endtask

  // random mixed traffic

  int match_next;

  // A flow that always ends: jumps and branches go forward to lines outside loop bodies,
  // and every loop loads its own counter on the line leading its body. Store lines may
  // be patched by code that jumps further on.
  task automatic random_flow(bit space, int base, int count, int subroutines [$]);
    int kind [];
    int counter;
    int i;
    kind = new[count];
    foreach (kind[j])
      kind[j] = 0;
    i = 0;
    while (i < count - 1) begin
      if (i + 3 < count && rnd.chance(18)) begin
        kind[i] = 1;
        kind[i + 1] = 2;
        kind[i + 2] = 3;
        i += 3;
      end else begin
        i++;
      end
    end

    for (int j = 0; j < count; j++) begin
      uaddr_t forward;
      int choice;
      int target;
      int lines [$];
      for (int t = j + 1; t < count; t++)
        if (kind[t] <= 1)
          lines.push_back(t);
      target = lines.size() > 0 ? lines[rnd.below(lines.size())] : count - 1;
      forward = space ? patch_address(base + target, rnd.below(4)) : store_address(base + target, rnd.below(4));
      choice = rnd.below(100);
      if (j == count - 1) begin
        image.put(space, base + j, image.fin());
      end else if (kind[j] == 1) begin
        counter = rnd.below(4);
        image.put(space, base + j, rnd.chance(50) ? image.ldi(counter, 16'(rnd.range(1, 3))) : image.ldm(counter));
      end else if (kind[j] == 2) begin
        image.put(space, base + j, image.seq());
      end else if (kind[j] == 3) begin
        image.put(space, base + j, image.loop(counter, space ? patch_address(base + j - 1, rnd.below(4)) :
                                                                store_address(base + j - 1, rnd.below(4))));
      end else if (choice < 12) begin
        image.put(space, base + j, image.br(rnd.below(8), forward));
      end else if (choice < 22) begin
        image.put(space, base + j, image.brn(rnd.below(8), forward));
      end else if (choice < 30) begin
        image.put(space, base + j, image.jmp(forward));
      end else if (choice < 40 && subroutines.size() > 0) begin
        image.put(space, base + j, image.call(store_address(subroutines[rnd.below(subroutines.size())], rnd.below(4))));
      end else if (choice < 43) begin
        image.put(space, base + j, image.fin());
      end else if (choice < 50) begin
        image.put(space, base + j, image.ldi(rnd.below(4), 16'(rnd.next())));
      end else begin
        image.put(space, base + j, image.seq());
      end

      // patch code for this line, back to a later line
      if (!space && kind[j] == 0 && j > 0 && j < count - 1 && match_next < model.patch_slots && rnd.chance(12)) begin
        int code;
        code = image.allocate_patch(2);
        image.put(1, code, image.seq());
        image.put(1, code + 1, image.jmp(forward));
        set_match(match_next++, base + j, code, 1);
      end
    end
  endtask

  bit traffic_done;

  task automatic random_events();
    while (!traffic_done) begin
      int choice;
      cycles(rnd.range(40, 240));
      choice = rnd.below(100);
      if (choice < 35)
        flush_at[cycle + 2] = 1;
      else if (choice < 55)
        set_alloc(ALLOC_THROTTLE, rnd.range(1, 3), rnd.range(20, 80));
      else if (choice < 65)
        set_alloc(ALLOC_HOLD);
      else
        set_alloc(ALLOC_PROMPT, rnd.range(1, 2));
    end
    set_alloc(ALLOC_PROMPT);
  endtask

  task automatic test_random();
    int subroutines [$];
    logic [11:0] keys [$];
    start_up();
    match_next = 0;

    for (int i = 0; i < 3; i++) begin
      int length;
      int base;
      length = rnd.range(0, 2);
      base = image.allocate(length + 1);
      for (int j = 0; j < length; j++)
        image.put(0, base + j, image.seq());
      image.put(0, base + length, image.ret());
      subroutines.push_back(base);
    end

    for (int i = 0; i < 9; i++) begin
      int count;
      int base;
      bit space;
      logic [11:0] key;
      space = i >= 7;
      count = space ? rnd.range(4, 6) : rnd.range(6, 12);
      base = space ? image.allocate_patch(count) : image.allocate(count);
      random_flow(space, base, count, subroutines);
      key = 12'h200 | 12'(16 * i) | 12'(rnd.below(16));
      set_override(i, key, space ? patch_address(base, rnd.below(4)) : store_address(base, rnd.below(4)), 1);
      keys.push_back(key);
      if (i < 3) begin
        entry_jump(64 + 8 * i, space ? patch_address(base, 0) : store_address(base, rnd.below(4)));
        keys.push_back(pla_key(64 + 8 * i, rnd.below(16)));
      end
    end

    load_image();
    set_run(1);
    cycles(30);
    model.status_ignore = 32'h304;

    traffic_done = 0;
    fork
      random_events();
      begin
        for (int i = 0; i < 400; i++) begin
          send(make_packet(keys[rnd.below(keys.size())]), rnd.chance(70) ? 0 : rnd.range(1, 16));
          if (rnd.chance(10))
            axi_read(rnd.chance(50) ? STATUS_ADDR : MATCH_BASE + 17'(8 * rnd.below(MATCH_SLOTS)));
          if (decode_queue.size() > 6)
            while (decode_queue.size() > 2)
              @(core_tick);

          // stop, move a patch, and go on
          if (i == 200) begin
            while (decode_queue.size() > 0)
              @(core_tick);
            set_run(0);
            wait_idle();
            if (match_next > 0)
              set_match(0, model.match_line[0], model.match_target[0], !model.match_enable[0]);
            set_run(1);
          end
        end
        wait_idle(40000);
        traffic_done = 1;
      end
    join
  endtask

  task automatic run_test();
    $display("test %s, seed %0d, core_clk period %0d ps", test_name, seed, period_ps);
    case (test_name)
      "workload": test_workload();
      "branches": test_branches();
      "windows": test_windows();
      "patches": test_patches();
      "flush": test_flush();
      "credits": test_credits();
      "parity": test_parity();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "core_reset_port": test_core_reset_port();
      "axi_reset": test_axi_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    model = new;
    rnd = new(seed);
    condition_rnd = new(seed + 101);
    alloc_rnd = new(seed + 202);
    axi_rnd = new(seed + 303);
    image = new(rnd);
    checking = 0;
    axi_random_delays = 1;
    axi_response_hold = 0;
    decode_waited = 0;
    decode_taken = 0;
    last_accept_cycle = NEVER;
    accepted_count = 0;
    condition_mode = 0;
    condition_fixed = 0;
    alloc_mode = ALLOC_PROMPT;
    alloc_delay = 1;
    alloc_rate = 50;
    alloc_eligible = 0;
    outstanding = 0;
    outstanding_peak = 0;
    alloc_garbage = 0;
    expect_valid = 0;
    expect_either = 0;
    last_end = NEVER;
    last_slot_cycle = NEVER;
    last_flush_cycle = NEVER;
    recover_until = NEVER;
    relax_until = 0;
    exact_timing = 1;
    flush_previous = 0;
    delivered = 0;
    windows = 0;
    run_zero = 1;
    run_zero_since = 0;
    run_one = 0;
    run_one_since = 0;
    core_reset_cycle = 0;
    core_release_cycle = NEVER;
    axi_release_cycle = NEVER;
    core_reset_near = 0;
    core_release_near = 0;
    port_traffic = 0;
    port_recording = 0;
    branch_cycle = NEVER;
    straight_uops = 0;
    straight_cycles = 0;
    redirect_worst = 0;
    dispatch_worst = 0;
    dispatch_count = 0;
    redirect_count = 0;
    axi_writes_accepted = 0;
    axi_reads_accepted = 0;
    axi_b_seen = 0;
    axi_r_seen = 0;
    b_pending = 0;
    r_pending = 0;
    run_test();
  end

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_limit))
      watchdog_limit = 60000;
    @(core_tick);
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: still running after %0d cycles", watchdog_limit));
  end

endmodule
