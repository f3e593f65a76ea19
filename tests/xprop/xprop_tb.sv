// Four-state reset bench
`timescale 1ns/100fs

module xprop_tb;

  localparam realtime PERIOD = 0.9434;
  localparam realtime DRIVE = 0.2;
  localparam int WINDOW = 200;
  localparam logic [11:0] ADDR_CTX_BASE_LO = 12'h060;
  localparam logic [31:0] WRITE_VALUE = 32'hA5C3_5A40;

  // Clocks: lite_clk is clk divided by two, rising edges aligned
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial forever begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  initial begin
    #(PERIOD / 2);
    forever begin
      lite_clk = 1'b1;
      #(PERIOD) lite_clk = 1'b0;
      #(PERIOD);
    end
  end

  // Inputs at defined values; the register master drives its channels
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;

  // Outputs
  wire [7:0]   scan_out;
  wire         req_ready;
  wire         rsp_valid;
  wire [19:0]  rsp_id;
  wire [1:0]   rsp_status;
  wire [511:0] rsp_data;
  wire [3:0]   m_axi_awid;
  wire [63:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_awvalid;
  wire [255:0] m_axi_wdata;
  wire [31:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire [3:0]   m_axi_arid;
  wire [63:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;

  visalia_icc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_op         (1'b0),
    .req_id         (20'd0),
    .req_data       (512'd0),
    .rsp_valid      (rsp_valid),
    .rsp_id         (rsp_id),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq)
  );

  // A value is known when no bit is X or Z
  function automatic logic known(input logic [1023:0] value);
    return (^value) !== 1'bx;
  endfunction

  // Checks, each with its count of failing cycles and the first of them
  localparam int CHECKS = 25;
  string name [CHECKS];
  int bad [CHECKS];
  realtime first [CHECKS];

  task automatic judge(input int index, input logic ok);
    if (!ok) begin
      if (bad[index] == 0) first[index] = $realtime;
      bad[index]++;
    end
  endtask

  initial begin
    name[0] = "req_ready known";
    name[1] = "rsp_valid known";
    name[2] = "m_axi_awvalid known";
    name[3] = "m_axi_wvalid known";
    name[4] = "m_axi_wlast known";
    name[5] = "m_axi_bready known";
    name[6] = "m_axi_arvalid known";
    name[7] = "m_axi_rready known";
    name[8] = "s_axil_awready known";
    name[9] = "s_axil_wready known";
    name[10] = "s_axil_bvalid known";
    name[11] = "s_axil_arready known";
    name[12] = "s_axil_rvalid known";
    name[13] = "irq known";
    name[14] = "scan_out known";
    name[15] = "rsp_id, rsp_status, rsp_data known while rsp_valid";
    name[16] = "m_axi_aw* known while m_axi_awvalid";
    name[17] = "m_axi_wdata, m_axi_wstrb known while m_axi_wvalid";
    name[18] = "m_axi_ar* known while m_axi_arvalid";
    name[19] = "s_axil_bresp known while s_axil_bvalid";
    name[20] = "s_axil_rdata, s_axil_rresp known while s_axil_rvalid";
    name[21] = "every output known while a valid is 1";
    name[22] = "register write answered OKAY";
    name[23] = "register read answered OKAY";
    name[24] = "register read returns the written value";
    for (int index = 0; index < CHECKS; index++) bad[index] = 0;
  end

  // Reset lengths: the interface's minimum unless a plusarg shortens one; +x_input writes X data
  int rst_cycles = 16;
  int lite_rst_cycles = 8;
  logic x_input = 1'b0;

  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("lite_rst_cycles=%d", lite_rst_cycles));
    x_input = $test$plusargs("x_input");
    $timeformat(-9, 3, " ns", 10);
    $display("rst_n low for %0d clk cycles, lite_rst_n low for %0d lite_clk cycles", rst_cycles, lite_rst_cycles);
    fork
      begin
        repeat (rst_cycles) @(posedge clk);
        #(DRIVE) rst_n = 1'b1;
      end
      begin
        repeat (lite_rst_cycles) @(posedge lite_clk);
        #(DRIVE) lite_rst_n = 1'b1;
      end
    join
    $display("%t: both resets high", $realtime);
  end

  // Check every output in the middle of each clk cycle, for WINDOW cycles after the resets
  logic any_valid;
  logic idle_x [6];
  int valid_cycles [6];
  string group [6];

  initial begin
    group[0] = "rsp_*";
    group[1] = "m_axi_aw*";
    group[2] = "m_axi_w*";
    group[3] = "m_axi_ar*";
    group[4] = "s_axil_bresp";
    group[5] = "s_axil_r*";
    for (int index = 0; index < 6; index++) begin
      idle_x[index] = 1'b0;
      valid_cycles[index] = 0;
    end
  end

  initial begin
    wait (rst_n && lite_rst_n);
    repeat (WINDOW) begin
      @(negedge clk);
      judge(0, known(req_ready));
      judge(1, known(rsp_valid));
      judge(2, known(m_axi_awvalid));
      judge(3, known(m_axi_wvalid));
      judge(4, known(m_axi_wlast));
      judge(5, known(m_axi_bready));
      judge(6, known(m_axi_arvalid));
      judge(7, known(m_axi_rready));
      judge(8, known(s_axil_awready));
      judge(9, known(s_axil_wready));
      judge(10, known(s_axil_bvalid));
      judge(11, known(s_axil_arready));
      judge(12, known(s_axil_rvalid));
      judge(13, known(irq));
      judge(14, known(scan_out));
      judge(15, rsp_valid !== 1'b1 || known({rsp_id, rsp_status, rsp_data}));
      judge(16, m_axi_awvalid !== 1'b1 || known({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}));
      judge(17, m_axi_wvalid !== 1'b1 || known({m_axi_wdata, m_axi_wstrb}));
      judge(18, m_axi_arvalid !== 1'b1 || known({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}));
      judge(19, s_axil_bvalid !== 1'b1 || known(s_axil_bresp));
      judge(20, s_axil_rvalid !== 1'b1 || known({s_axil_rdata, s_axil_rresp}));
      if (!known({rsp_id, rsp_status, rsp_data})) idle_x[0] = 1'b1;
      if (!known({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst})) idle_x[1] = 1'b1;
      if (!known({m_axi_wdata, m_axi_wstrb})) idle_x[2] = 1'b1;
      if (!known({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst})) idle_x[3] = 1'b1;
      if (!known(s_axil_bresp)) idle_x[4] = 1'b1;
      if (!known({s_axil_rdata, s_axil_rresp})) idle_x[5] = 1'b1;
      valid_cycles[0] += rsp_valid === 1'b1;
      valid_cycles[1] += m_axi_awvalid === 1'b1;
      valid_cycles[2] += m_axi_wvalid === 1'b1;
      valid_cycles[3] += m_axi_arvalid === 1'b1;
      valid_cycles[4] += s_axil_bvalid === 1'b1;
      valid_cycles[5] += s_axil_rvalid === 1'b1;
      any_valid = rsp_valid === 1'b1 || m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1 || m_axi_arvalid === 1'b1 ||
                  s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1;
      judge(21, !any_valid || (known({rsp_id, rsp_status, rsp_data}) && known({m_axi_awid, m_axi_awaddr, m_axi_awlen,
            m_axi_awsize, m_axi_awburst, m_axi_wstrb, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize,
            m_axi_arburst}) && known(m_axi_wdata) && known({s_axil_bresp, s_axil_rdata, s_axil_rresp})));
    end
  end

  // Register master: wait one lite_clk edge, then drive
  task automatic lite_step();
    @(posedge lite_clk);
    #(DRIVE);
  endtask

  logic [1:0] write_response = 2'bxx;
  logic [1:0] read_response = 2'bxx;
  logic [31:0] read_data = 'x;
  logic write_done = 1'b0;
  logic read_done = 1'b0;
  logic address_fire;
  logic data_fire;

  // Write CTX_BASE_LO in the first lite_clk cycle after the resets, then read it back
  initial begin
    wait (rst_n && lite_rst_n);
    lite_step();
    $display("%t: register write offered", $realtime);
    s_axil_awaddr = ADDR_CTX_BASE_LO;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = x_input ? 'x : WRITE_VALUE;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      lite_step();
      if (address_fire) s_axil_awvalid = 1'b0;
      if (data_fire) s_axil_wvalid = 1'b0;
    end
    while (s_axil_bvalid !== 1'b1) lite_step();
    write_response = s_axil_bresp;
    write_done = 1'b1;
    $display("%t: write response %b", $realtime, write_response);
    lite_step();

    s_axil_araddr = ADDR_CTX_BASE_LO;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid) begin
      address_fire = s_axil_arready === 1'b1;
      lite_step();
      if (address_fire) s_axil_arvalid = 1'b0;
    end
    while (s_axil_rvalid !== 1'b1) lite_step();
    read_response = s_axil_rresp;
    read_data = s_axil_rdata;
    read_done = 1'b1;
    $display("%t: read response %b, data %h", $realtime, read_response, read_data);
  end

  // Report after the window
  int passed;
  int failed;

  initial begin
    wait (rst_n && lite_rst_n);
    #(PERIOD * (WINDOW + 2));
    judge(22, write_done && write_response === 2'b00);
    judge(23, read_done && read_response === 2'b00);
    judge(24, read_done && read_data === WRITE_VALUE);
    for (int index = 0; index < 6; index++) begin
      if (idle_x[index]) $display("note: %s is X in some cycles", group[index]);
    end
    passed = 0;
    failed = 0;
    for (int index = 0; index < CHECKS; index++) begin
      if (bad[index] == 0 && index >= 15 && index < 21) begin
        $display("%s: PASS (valid in %0d cycles)", name[index], valid_cycles[index - 15]);
        passed++;
      end else if (bad[index] == 0) begin
        $display("%s: PASS", name[index]);
        passed++;
      end else if (index < 22) begin
        $display("%s: FAIL (%0d of %0d cycles, first at %.3f ns)", name[index], bad[index], WINDOW, first[index]);
        failed++;
      end else begin
        $display("%s: FAIL", name[index]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state reset test failed");
    $finish;
  end

endmodule
