// AXI4-Lite slave of the register block, in the axi_clk domain.
// The channel registers hold one write address, one write data and one read address, and a
// complete transfer is passed to the core half as a four-phase request that stays high, with
// its address and data held, until the core half acknowledges it. The link register falls
// when the core domain closes the port for a core reset, and rises once the core logic is out of
// it. While it is low the readies stay low, no request is raised, and every transfer held in the
// slave is answered here with SLVERR.
module useq_csr_axi (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        close_link,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // handshake with the core half
  output logic        link,
  output logic        request,
  output logic        request_write,
  output logic [16:2] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic        link_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic        ar_full_q;
  logic [16:2] aw_address_q;
  logic [31:0] w_data_q;
  logic [16:2] ar_address_q;
  logic        write_error_q;
  logic        read_error_q;
  logic        request_q;
  logic        request_write_q;
  logic        bvalid_q;
  logic        bresp_error_q;
  logic        rvalid_q;
  logic        rresp_error_q;
  logic [31:0] rdata_q;

  logic        link_next;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_held;
  logic        write_done;
  logic        read_done;
  logic        write_answer;
  logic        read_answer;
  logic        request_free;
  logic        write_issue;
  logic        read_issue;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  // channel handshakes
  assign aw_accept = s_axi_awvalid & awready_q;
  assign w_accept = s_axi_wvalid & wready_q;
  assign ar_accept = s_axi_arvalid & arready_q;

  // answers from the core half, or refusals made here
  assign write_held = aw_full_q & w_full_q;
  assign write_done = request_q & request_write_q & acknowledge;
  assign read_done = request_q & ~request_write_q & acknowledge;
  assign write_answer = write_done | (write_held & write_error_q & ~bvalid_q);
  assign read_answer = read_done | (ar_full_q & read_error_q & ~rvalid_q);

  // next request, the write first when both wait
  assign request_free = link_q & ~request_q & ~acknowledge;
  assign write_issue = request_free & write_held & ~write_error_q & ~bvalid_q;
  assign read_issue = request_free & ar_full_q & ~read_error_q & ~rvalid_q & ~write_issue;

  // channel occupancy
  assign link_next = ~close_link;
  assign aw_full_next = aw_accept | (aw_full_q & ~write_answer);
  assign w_full_next = w_accept | (w_full_q & ~write_answer);
  assign ar_full_next = ar_accept | (ar_full_q & ~read_answer);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      link_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      ar_full_q <= 1'b0;
    end else begin
      link_q <= link_next;
      awready_q <= link_next & ~aw_full_next;
      wready_q <= link_next & ~w_full_next;
      arready_q <= link_next & ~ar_full_next;
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
      ar_full_q <= ar_full_next;
    end
  end

  // A transfer that was held while the core was in reset, or whose strobes are not all set,
  // is marked here and answered with SLVERR without reaching the core.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_error_q <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      write_error_q <= (w_accept & (s_axi_wstrb != 4'hF)) | (~write_answer & (write_error_q | (~link_q & (aw_full_q | w_full_q))));
      read_error_q <= ~read_answer & (read_error_q | (~link_q & ar_full_q));
    end
  end

  // channel data
  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      aw_address_q <= s_axi_awaddr[16:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_accept) begin
      w_data_q <= s_axi_wdata;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_accept) begin
      ar_address_q <= s_axi_araddr[16:2];
    end
  end

  // four-phase request
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request_q <= 1'b0;
    end else if (request_q) begin
      request_q <= link_next & ~acknowledge;
    end else begin
      request_q <= link_next & (write_issue | read_issue);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!request_q) begin
      request_write_q <= write_issue;
    end
  end

  // write response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      bvalid_q <= 1'b0;
    end else begin
      bvalid_q <= write_answer | (bvalid_q & ~s_axi_bready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      bresp_error_q <= 1'b0;
    end else if (write_answer) begin
      bresp_error_q <= ~write_done | response_error;
    end
  end

  // read response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= read_answer | (rvalid_q & ~s_axi_rready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      rresp_error_q <= 1'b0;
    end else if (read_answer) begin
      rresp_error_q <= ~read_done | response_error;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_answer) begin
      rdata_q <= {32{read_done}} & response_data;
    end
  end

  // Ready and valid outputs come straight from registers. The master shares axi_rst_n, and the
  // channel registers clear at the first edge after it asserts, so nothing is taken then.
  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_rvalid = rvalid_q;

  // SLVERR is the only error response
  assign s_axi_bresp = {bresp_error_q, 1'b0};
  assign s_axi_rresp = {rresp_error_q, 1'b0};
  assign s_axi_rdata = rdata_q;

  assign link = link_q;
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_write_q ? aw_address_q : ar_address_q;
  assign request_data = w_data_q;

endmodule
