// AXI4-Lite register channels

module vi_lite (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        rst_n,

  // AXI4-Lite write
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,

  // AXI4-Lite read
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        irq,

  // Request to the core registers
  output logic        lreq,
  output logic        lwrite,
  output logic [11:0] laddr,
  output logic [31:0] lwdata,
  output logic [3:0]  lwstrb,
  input  logic        lack,
  input  logic [31:0] lrdata,
  input  logic        lerr,
  input  logic        irq_level
);

  // lite_clk is clk divided by two with aligned rising edges, and the SDC times the two clocks as one
  // synchronous pair. The handshake therefore needs no synchronizers: lreq, lack and the held fields
  // are plain flops, each sampled directly in the other domain.

  logic address_taken;
  logic data_taken;
  logic read_taken;
  logic abort;
  logic write_error;
  logic read_error;

  // Handshakes at this edge
  logic address_handshake;
  logic data_handshake;
  logic read_handshake;
  logic write_response_handshake;
  logic read_response_handshake;

  assign address_handshake = s_axil_awvalid && s_axil_awready;
  assign data_handshake = s_axil_wvalid && s_axil_wready;
  assign read_handshake = s_axil_arvalid && s_axil_arready;
  assign write_response_handshake = s_axil_bvalid && s_axil_bready;
  assign read_response_handshake = s_axil_rvalid && s_axil_rready;

  // Transfer state after this edge
  logic address_taken_next;
  logic data_taken_next;
  logic read_taken_next;
  logic idle_next;

  assign address_taken_next = (address_taken || address_handshake) && !write_response_handshake;
  assign data_taken_next = (data_taken || data_handshake) && !write_response_handshake;
  assign read_taken_next = (read_taken || read_handshake) && !read_response_handshake;
  assign idle_next = !address_taken_next && !data_taken_next && !read_taken_next;

  // Channel readiness
  // The write channels wait ready while idle, and a read is taken only when no write is offered, so a
  // read and a write offered together are taken write first and never at one edge.
  logic write_offered;
  logic take_read;
  logic address_ready_next;
  logic data_ready_next;

  assign write_offered = s_axil_awvalid || s_axil_wvalid;
  assign take_read = rst_n && idle_next && s_axil_arvalid && !write_offered;
  assign address_ready_next = rst_n && !address_taken_next && !read_taken_next && !take_read;
  assign data_ready_next = rst_n && !data_taken_next && !read_taken_next && !take_read;

  // Core request and answer
  logic received;
  logic responding;
  logic abort_next;
  logic start_request;
  logic finish;
  logic finish_error;

  assign received = (address_taken && data_taken) || read_taken;
  assign responding = s_axil_bvalid || s_axil_rvalid;
  assign abort_next = abort || (!rst_n && !idle_next);
  assign start_request = rst_n && received && !abort && !lreq && !lack && !responding;
  assign finish = received && !responding && (abort_next || (lreq && lack));
  assign finish_error = abort_next || lerr;

  // Channel readiness flops
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= address_ready_next;
      s_axil_wready <= data_ready_next;
      s_axil_arready <= take_read;
    end
  end

  // Transfer flags
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      read_taken <= 1'b0;
      abort <= 1'b0;
    end else begin
      address_taken <= address_taken_next;
      data_taken <= data_taken_next;
      read_taken <= read_taken_next;
      abort <= abort_next && !idle_next;
    end
  end

  // Captured address and data
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      laddr <= '0;
      lwdata <= '0;
      lwstrb <= '0;
    end else begin
      if (address_handshake) begin
        laddr <= s_axil_awaddr;
      end else if (read_handshake) begin
        laddr <= s_axil_araddr;
      end
      if (data_handshake) begin
        lwdata <= s_axil_wdata;
        lwstrb <= s_axil_wstrb;
      end
    end
  end

  // Request to the core
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lreq <= 1'b0;
      lwrite <= 1'b0;
    end else if (finish || abort_next) begin
      lreq <= 1'b0;
    end else if (start_request) begin
      lreq <= 1'b1;
      lwrite <= address_taken;
    end
  end

  // Write response
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_response_handshake) begin
      s_axil_bvalid <= 1'b0;
    end else if (finish && address_taken) begin
      s_axil_bvalid <= 1'b1;
      write_error <= finish_error;
    end
  end

  // Read response
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axil_rdata <= '0;
    end else if (read_response_handshake) begin
      s_axil_rvalid <= 1'b0;
    end else if (finish && read_taken) begin
      s_axil_rvalid <= 1'b1;
      read_error <= finish_error;
      s_axil_rdata <= abort_next ? 32'h0 : lrdata;
    end
  end

  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};

  // Interrupt
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
