// Register interface unit bench

`timescale 1ps/100fs

module regs_tb;

  // Register offsets
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ERR_COUNT    = 12'h014;
  localparam logic [11:0] ERR_INFO     = 12'h018;
  localparam logic [11:0] ERR_ADDR_LO  = 12'h020;
  localparam logic [11:0] ERR_ADDR_HI  = 12'h024;
  localparam logic [11:0] AES_KEY0     = 12'h040;
  localparam logic [11:0] AES_KEY1     = 12'h044;
  localparam logic [11:0] AES_KEY2     = 12'h048;
  localparam logic [11:0] AES_KEY3     = 12'h04C;
  localparam logic [11:0] HASH_KEY_LO  = 12'h050;
  localparam logic [11:0] HASH_KEY_HI  = 12'h054;
  localparam logic [11:0] CTX_BASE_LO  = 12'h060;
  localparam logic [11:0] CTX_BASE_HI  = 12'h064;
  localparam logic [11:0] MAC_BASE_LO  = 12'h068;
  localparam logic [11:0] MAC_BASE_HI  = 12'h06C;
  localparam logic [11:0] TREE_BASE_LO = 12'h070;
  localparam logic [11:0] TREE_BASE_HI = 12'h074;
  localparam logic [11:0] ROOT0_LO     = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5649_0001;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // CTRL bits
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;
  localparam logic [31:0] RESUME = 32'h4;
  localparam logic [31:0] DISCARD = 32'h8;

  // STATUS bits
  localparam logic [31:0] ENABLED = 32'h01;
  localparam logic [31:0] FLUSH_BUSY = 32'h02;
  localparam logic [31:0] FLUSH_DONE = 32'h04;
  localparam logic [31:0] FLUSH_FAILED = 32'h08;
  localparam logic [31:0] HOLD = 32'h10;
  localparam logic [31:0] IDLE = 32'h20;

  // Protected registers: keys, bases and root counters
  localparam int DATA_COUNT = 20;
  localparam logic [11:0] DATA_ADDRESSES [DATA_COUNT] = '{
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054,
    12'h060, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074,
    12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098, 12'h09C
  };

  // Every mapped register
  localparam int MAPPED_COUNT = 29;
  localparam logic [11:0] MAPPED_ADDRESSES [MAPPED_COUNT] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054,
    12'h060, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074,
    12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098, 12'h09C
  };

  // Unmapped offsets, unaligned ones included
  localparam int UNMAPPED_COUNT = 12;
  localparam logic [11:0] UNMAPPED_ADDRESSES [UNMAPPED_COUNT] = '{
    12'h01C, 12'h028, 12'h03C, 12'h058, 12'h05C, 12'h078, 12'h07C, 12'h0A0, 12'h100, 12'hFFC, 12'h001, 12'h006
  };

  // Read-only registers
  localparam int READ_ONLY_COUNT = 6;
  localparam logic [11:0] READ_ONLY_ADDRESSES [READ_ONLY_COUNT] = '{
    12'h000, 12'h008, 12'h014, 12'h018, 12'h020, 12'h024
  };

  // Clocks: lite_clk toggles at every rising edge of clk, so its rising edges align with every second one
  bit   running = 1'b1;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    while (running) begin
      #471.7;
      clk = 1'b1;
      lite_clk = !lite_clk;
      #471.7;
      clk = 1'b0;
    end
  end

  // Edge index: read at a rising edge it gives that edge's number; lite_clk rises at the even ones
  int clk_edge = 0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
  end

  // Resets and the top's reset flag
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic rst_active;

  always @(posedge clk) begin
    rst_active <= !rst_n;
  end

  // AXI4-Lite
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        irq;

  // Handshake between the units
  logic        lreq;
  logic        lwrite;
  logic [11:0] laddr;
  logic [31:0] lwdata;
  logic [3:0]  lwstrb;
  logic        lack;
  logic [31:0] lrdata;
  logic        lerr;
  logic        irq_level;

  // Register outputs
  logic         enable;
  logic         hold;
  logic         flush_start;
  logic         invalidate;
  logic [127:0] aes_key;
  logic [63:0]  hash_key;
  logic [63:0]  ctx_base;
  logic [63:0]  mac_base;
  logic [63:0]  tree_base;
  logic [223:0] root_counters;

  // Stand-in sequencer and pipeline
  logic        root_write = 1'b0;
  logic [1:0]  root_index = '0;
  logic [55:0] root_value = '0;
  logic        flush_busy = 1'b0;
  logic        flush_end = 1'b0;
  logic        flush_ok = 1'b0;
  logic        error_valid = 1'b0;
  logic [2:0]  error_kind = '0;
  logic [63:0] error_addr = '0;
  logic        seq_idle;
  logic        pipe_idle = 1'b1;
  logic        seq_work = 1'b0;

  assign seq_idle = !flush_busy && !seq_work;

  vi_lite u_lite (
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .rst_n          (rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .lreq           (lreq),
    .lwrite         (lwrite),
    .laddr          (laddr),
    .lwdata         (lwdata),
    .lwstrb         (lwstrb),
    .lack           (lack),
    .lrdata         (lrdata),
    .lerr           (lerr),
    .irq_level      (irq_level)
  );

  vi_regs u_regs (
    .clk           (clk),
    .rst_active    (rst_active),
    .scan_en       (1'b0),
    .lreq          (lreq),
    .lwrite        (lwrite),
    .laddr         (laddr),
    .lwdata        (lwdata),
    .lwstrb        (lwstrb),
    .lack          (lack),
    .lrdata        (lrdata),
    .lerr          (lerr),
    .irq_level     (irq_level),
    .enable        (enable),
    .hold          (hold),
    .flush_start   (flush_start),
    .invalidate    (invalidate),
    .aes_key       (aes_key),
    .hash_key      (hash_key),
    .ctx_base      (ctx_base),
    .mac_base      (mac_base),
    .tree_base     (tree_base),
    .root_counters (root_counters),
    .root_write    (root_write),
    .root_index    (root_index),
    .root_value    (root_value),
    .flush_busy    (flush_busy),
    .flush_end     (flush_end),
    .flush_ok      (flush_ok),
    .error_valid   (error_valid),
    .error_kind    (error_kind),
    .error_addr    (error_addr),
    .seq_idle      (seq_idle),
    .pipe_idle     (pipe_idle)
  );

  // Check counters
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (clk edge %0d)", what, clk_edge);
    end
  endfunction

  // Stand-in sequencer: a flush runs from flush_start until the bench asks it to end, and writes one
  // root counter on the way
  bit          flush_finish = 1'b0;
  bit          flush_result = 1'b1;
  logic [1:0]  flush_root_index = '0;
  logic [55:0] flush_root_value = '0;
  int          flush_age = 0;

  always @(posedge clk) begin
    if (rst_active) begin
      flush_busy <= 1'b0;
      flush_end <= 1'b0;
      flush_ok <= 1'b0;
      root_write <= 1'b0;
      flush_age <= 0;
    end else begin
      flush_end <= 1'b0;
      root_write <= 1'b0;
      if (flush_start) begin
        flush_busy <= 1'b1;
        flush_age <= 0;
      end else if (flush_busy) begin
        flush_age <= flush_age + 1;
        if (flush_age == 3) begin
          root_write <= 1'b1;
          root_index <= flush_root_index;
          root_value <= flush_root_value;
        end
        if (flush_finish && flush_age > 3) begin
          flush_busy <= 1'b0;
          flush_end <= 1'b1;
          flush_ok <= flush_result;
        end
      end
    end
  end

  // Monitors run from the end of the power-up reset; each counts its violations
  bit checking = 1'b0;
  int lite_reset_violations = 0;
  int core_reset_violations = 0;
  int response_violations = 0;
  int handshake_violations = 0;
  int invalidate_violations = 0;
  int flush_start_violations = 0;
  int invalidate_count = 0;
  int flush_start_count = 0;
  int lack_rises = 0;

  function automatic void violation(inout int count, input string what);
    count++;
    if (count <= 3) begin
      $display("VIOLATION %s (clk edge %0d)", what, clk_edge);
    end
  endfunction

  // Monitor: every s_axil output and irq are 0 once the channel logic has seen lite_rst_n low
  logic lite_reset_applied = 1'b0;

  always @(posedge lite_clk) begin
    if (lite_reset_applied) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || s_axil_bresp != 2'b00 || s_axil_rresp != 2'b00 || s_axil_rdata != 32'h0 || irq) begin
        violation(lite_reset_violations, "s_axil output or irq not 0 in lite reset");
      end
    end
    lite_reset_applied <= !lite_rst_n;
  end

  // Monitor: no ready is raised at a lite_clk edge that sees rst_n low
  logic core_reset_applied = 1'b0;

  always @(posedge lite_clk) begin
    if (core_reset_applied && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      violation(core_reset_violations, "ready raised while rst_n low");
    end
    core_reset_applied <= !rst_n;
  end

  // Monitor: a response stays valid and unchanged until it is taken
  logic        write_response_waiting = 1'b0;
  logic        read_response_waiting = 1'b0;
  logic [1:0]  bresp_last = '0;
  logic [1:0]  rresp_last = '0;
  logic [31:0] rdata_last = '0;

  always @(posedge lite_clk) begin
    if (checking && write_response_waiting && !(s_axil_bvalid && s_axil_bresp == bresp_last)) begin
      violation(response_violations, "write response dropped or changed before bready");
    end
    if (checking && read_response_waiting && !(s_axil_rvalid && s_axil_rresp == rresp_last && s_axil_rdata == rdata_last)) begin
      violation(response_violations, "read response dropped or changed before rready");
    end
    write_response_waiting <= s_axil_bvalid && !s_axil_bready && lite_rst_n;
    read_response_waiting <= s_axil_rvalid && !s_axil_rready && lite_rst_n;
    bresp_last <= s_axil_bresp;
    rresp_last <= s_axil_rresp;
    rdata_last <= s_axil_rdata;
  end

  // Monitor: four-phase request and acknowledge between the units, seen on clk
  logic        lreq_last = 1'b0;
  logic        lack_last = 1'b0;
  logic        rst_active_last = 1'b1;
  logic [48:0] request_last = '0;
  logic [32:0] answer_last = '0;

  always @(posedge clk) begin
    if (checking) begin
      if (lreq && !lreq_last && lack_last) begin
        violation(handshake_violations, "lreq raised while lack high");
      end
      if (lreq && lreq_last && {lwrite, laddr, lwdata, lwstrb} != request_last) begin
        violation(handshake_violations, "request fields changed while lreq high");
      end
      if (lack && !lack_last && !lreq_last) begin
        violation(handshake_violations, "lack raised without lreq");
      end
      if (!lack && lack_last && lreq_last && !rst_active_last) begin
        violation(handshake_violations, "lack dropped while lreq high");
      end
      if (lack && lack_last && {lerr, lrdata} != answer_last) begin
        violation(handshake_violations, "answer changed while lack high");
      end
      if (lack && !lack_last) begin
        lack_rises++;
      end
    end
    lreq_last <= lreq;
    lack_last <= lack;
    rst_active_last <= rst_active;
    request_last <= {lwrite, laddr, lwdata, lwstrb};
    answer_last <= {lerr, lrdata};
  end

  // Monitor: invalidate is a single pulse, only with the pipeline and the sequencer idle and enable low;
  // flush_start is a single pulse
  logic seq_idle_last = 1'b1;
  logic pipe_idle_last = 1'b1;
  logic invalidate_last = 1'b0;
  logic flush_start_last = 1'b0;

  always @(posedge clk) begin
    if (checking && invalidate) begin
      invalidate_count++;
      if (!(seq_idle_last && pipe_idle_last) || invalidate_last || enable) begin
        violation(invalidate_violations, "invalidate not a pulse while idle and disabled");
      end
    end
    if (checking && flush_start) begin
      flush_start_count++;
      if (flush_start_last) begin
        violation(flush_start_violations, "flush_start longer than one cycle");
      end
    end
    seq_idle_last <= seq_idle;
    pipe_idle_last <= pipe_idle;
    invalidate_last <= invalidate;
    flush_start_last <= flush_start;
  end

  // Register model
  logic [31:0] stored [int];
  logic        model_disable_waiting = 1'b0;
  logic        model_enabled;
  logic        model_hold;
  logic        model_done;
  logic        model_failed;
  logic [1:0]  model_irq_status;
  logic [31:0] model_error_count;
  logic [2:0]  model_error_kind;
  logic        model_error_logged;
  logic [63:0] model_error_addr;

  function automatic void model_reset();
    for (int i = 0; i < DATA_COUNT; i++) begin
      stored[int'(DATA_ADDRESSES[i])] = 32'h0;
    end
    stored[int'(IRQ_ENABLE)] = 32'h0;
    model_enabled = 1'b0;
    model_hold = 1'b0;
    model_done = 1'b0;
    model_failed = 1'b0;
    model_irq_status = 2'b00;
    model_error_count = 32'h0;
    model_error_kind = 3'h0;
    model_error_logged = 1'b0;
    model_error_addr = 64'h0;
  endfunction

  function automatic logic [31:0] write_mask(input logic [11:0] address);
    if (address == CTX_BASE_LO || address == TREE_BASE_LO) begin
      return 32'hFFFF_FFC0;
    end
    if (address == MAC_BASE_LO) begin
      return 32'hFFFF_FFF8;
    end
    if (address >= ROOT0_LO && address[2]) begin
      return 32'h00FF_FFFF;
    end
    if (address == IRQ_ENABLE) begin
      return 32'h3;
    end
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit is_key(input logic [11:0] address);
    return address >= AES_KEY0 && address <= HASH_KEY_HI;
  endfunction

  function automatic logic [31:0] expected_status();
    return {26'h0, pipe_idle && seq_idle, model_hold, model_failed, model_done, flush_busy, model_enabled};
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    case (address)
      ID: return ID_VALUE;
      CTRL: return {31'h0, model_enabled};
      STATUS: return expected_status();
      IRQ_STATUS: return {30'h0, model_irq_status};
      ERR_COUNT: return model_error_count;
      ERR_INFO: return {model_error_logged, 28'h0, model_error_kind};
      ERR_ADDR_LO: return model_error_addr[31:0];
      ERR_ADDR_HI: return model_error_addr[63:32];
      default: return is_key(address) ? 32'h0 : stored[int'(address)];
    endcase
  endfunction

  function automatic logic [55:0] model_root(input int j);
    return {stored[int'(ROOT0_LO) + 8 * j + 4][23:0], stored[int'(ROOT0_LO) + 8 * j]};
  endfunction

  // A discarding disable clears both keys and the root
  task automatic model_discard();
    for (int a = int'(AES_KEY0); a <= int'(HASH_KEY_HI); a += 4) begin
      stored[a] = 32'h0;
    end
    for (int a = int'(ROOT0_LO); a < int'(ROOT0_LO) + 32; a += 4) begin
      stored[a] = 32'h0;
    end
  endtask

  // AXI4-Lite master: offers each channel after its delay in lite_clk cycles and keeps it until taken;
  // it is reset with lite_rst_n and then drops the transfer
  typedef struct {
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    int          start_edge;
    int          address_edge;
    int          data_edge;
    int          read_edge;
    int          write_response_edge;
    int          read_response_edge;
    int          write_response_raised;
    int          read_response_raised;
    bit          abandoned;
  } transfer_t;

  int response_stall = 0;

  task automatic lite_transfer(
    input  bit          wait_edge,
    input  bit          do_write,
    input  bit          do_read,
    input  logic [11:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  logic [11:0] read_address,
    input  int          address_delay,
    input  int          data_delay,
    input  int          read_delay,
    output transfer_t   result
  );
    int          cycle = 0;
    int          stall = 0;
    int          edge_index;
    bit          address_done = !do_write;
    bit          data_done = !do_write;
    bit          read_done = !do_read;
    bit          write_answered = !do_write;
    bit          read_answered = !do_read;
    bit          reset_seen;
    bit          address_handshake;
    bit          data_handshake;
    bit          read_handshake;
    bit          write_valid;
    bit          read_valid;
    bit          write_handshake;
    bit          read_data_handshake;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    result = '{write_response: 2'b11, read_response: 2'b11, read_data: 32'hDEAD_DEAD, abandoned: 1'b0, default: -1};
    if (wait_edge) begin
      @(posedge lite_clk);
    end
    result.start_edge = clk_edge;
    #1;
    forever begin

      // Offer channels due in this cycle
      if (!address_done && !s_axil_awvalid && cycle >= address_delay) begin
        s_axil_awaddr = write_address;
        s_axil_awvalid = 1'b1;
      end
      if (!data_done && !s_axil_wvalid && cycle >= data_delay) begin
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
        s_axil_wvalid = 1'b1;
      end
      if (!read_done && !s_axil_arvalid && cycle >= read_delay) begin
        s_axil_araddr = read_address;
        s_axil_arvalid = 1'b1;
      end
      s_axil_bready = response_stall == 0 || stall >= response_stall;
      s_axil_rready = response_stall == 0 || stall >= response_stall;

      // Sample at the edge, act just after it
      @(posedge lite_clk);
      cycle++;
      edge_index = clk_edge;
      reset_seen = !lite_rst_n;
      address_handshake = s_axil_awvalid && s_axil_awready;
      data_handshake = s_axil_wvalid && s_axil_wready;
      read_handshake = s_axil_arvalid && s_axil_arready;
      write_valid = s_axil_bvalid;
      read_valid = s_axil_rvalid;
      write_handshake = s_axil_bvalid && s_axil_bready;
      read_data_handshake = s_axil_rvalid && s_axil_rready;
      write_response = s_axil_bresp;
      read_response = s_axil_rresp;
      read_data = s_axil_rdata;
      #1;

      // Drop the transfer with the interface reset
      if (reset_seen) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        result.abandoned = 1'b1;
        return;
      end

      // Handshakes at this edge
      if (address_handshake) begin
        address_done = 1'b1;
        result.address_edge = edge_index;
        s_axil_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_done = 1'b1;
        result.data_edge = edge_index;
        s_axil_wvalid = 1'b0;
      end
      if (read_handshake) begin
        read_done = 1'b1;
        result.read_edge = edge_index;
        s_axil_arvalid = 1'b0;
      end
      if (write_valid && result.write_response_raised < 0) begin
        result.write_response_raised = edge_index - 2;
      end
      if (read_valid && result.read_response_raised < 0) begin
        result.read_response_raised = edge_index - 2;
      end
      if (write_valid || read_valid) begin
        stall++;
      end
      if (write_handshake) begin
        write_answered = 1'b1;
        result.write_response = write_response;
        result.write_response_edge = edge_index;
        stall = 0;
      end
      if (read_data_handshake) begin
        read_answered = 1'b1;
        result.read_response = read_response;
        result.read_data = read_data;
        result.read_response_edge = edge_index;
        stall = 0;
      end
      if (address_done && data_done && read_done && write_answered && read_answered) begin
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        return;
      end
      if (cycle > 400) begin
        check(1'b0, "AXI4-Lite transfer timed out");
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        result.abandoned = 1'b1;
        return;
      end
    end
  endtask

  // Write and read helpers; order 0 offers address and data together, 1 the address two cycles ahead,
  // 2 the data two cycles ahead
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order, output logic [1:0] response);
    transfer_t result;
    lite_transfer(1'b1, 1'b1, 1'b0, address, data, strobe, 12'h0, order == 2 ? 2 : 0, order == 1 ? 2 : 0, 0, result);
    response = result.write_response;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    transfer_t result;
    lite_transfer(1'b1, 1'b0, 1'b1, 12'h0, 32'h0, 4'h0, address, 0, 0, 0, result);
    data = result.read_data;
    response = result.read_response;
  endtask

  int write_order = 0;

  // Write expected to succeed; the model follows
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    lite_write(address, data, 4'hF, write_order, response);
    write_order = (write_order + 1) % 3;
    check(response == OKAY, $sformatf("write 0x%03h = 0x%08h answered OKAY (got %0d)", address, data, response));
    if (stored.exists(int'(address))) begin
      stored[int'(address)] = data & write_mask(address);
    end
  endtask

  // Write expected to be refused
  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input string what);
    logic [1:0] response;
    lite_write(address, data, strobe, write_order, response);
    write_order = (write_order + 1) % 3;
    check(response == SLVERR, $sformatf("%s: write 0x%03h = 0x%08h strobes %b answered SLVERR (got %0d)", what, address, data, strobe, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    check(response == OKAY && data == expected, $sformatf("%s: read 0x%03h = 0x%08h (%0d), expected 0x%08h", what, address, data, response, expected));
  endtask

  task automatic control_write(input logic [31:0] value, input logic [1:0] expected, input string what);
    logic [1:0] response;
    lite_write(CTRL, value, 4'hF, write_order, response);
    write_order = (write_order + 1) % 3;
    check(response == expected, $sformatf("%s: CTRL = 0x%01h answered %0d (got %0d)", what, value, expected, response));
  endtask

  task automatic status_expect(input logic [31:0] expected, input string what);
    read_expect(STATUS, expected, what);
  endtask

  // Register outputs against the model
  task automatic check_outputs(input string when);
    logic [223:0] roots;
    for (int j = 0; j < 4; j++) begin
      roots[56 * j +: 56] = model_root(j);
    end
    check(aes_key == {stored[int'(AES_KEY0)], stored[int'(AES_KEY1)], stored[int'(AES_KEY2)], stored[int'(AES_KEY3)]}, {when, ": aes_key"});
    check(hash_key == {stored[int'(HASH_KEY_HI)], stored[int'(HASH_KEY_LO)]}, {when, ": hash_key"});
    check(ctx_base == {stored[int'(CTX_BASE_HI)], stored[int'(CTX_BASE_LO)]}, {when, ": ctx_base"});
    check(mac_base == {stored[int'(MAC_BASE_HI)], stored[int'(MAC_BASE_LO)]}, {when, ": mac_base"});
    check(tree_base == {stored[int'(TREE_BASE_HI)], stored[int'(TREE_BASE_LO)]}, {when, ": tree_base"});
    check(root_counters == roots, {when, ": root_counters"});
    check(enable == (model_enabled && !model_disable_waiting) && hold == model_hold, {when, ": enable and hold"});
  endtask

  // Every mapped register and every output against the model
  task automatic check_all_registers(input string when);
    logic [31:0] data;
    logic [1:0]  response;
    for (int i = 0; i < MAPPED_COUNT; i++) begin
      lite_read(MAPPED_ADDRESSES[i], data, response);
      check(response == OKAY && data == expected_read(MAPPED_ADDRESSES[i]), $sformatf("%s: read 0x%03h = 0x%08h (%0d), expected 0x%08h", when, MAPPED_ADDRESSES[i], data, response, expected_read(MAPPED_ADDRESSES[i])));
    end
    check_outputs(when);
  endtask

  // One sequencer error report
  task automatic inject_error(input logic [2:0] kind, input logic [63:0] address);
    @(posedge clk);
    #1;
    error_valid = 1'b1;
    error_kind = kind;
    error_addr = address;
    @(posedge clk);
    #1;
    error_valid = 1'b0;
    if (model_error_count != 32'hFFFF_FFFF) begin
      model_error_count++;
    end
    model_error_kind = kind;
    model_error_logged = 1'b1;
    model_error_addr = address;
    model_irq_status[1] = 1'b1;
  endtask

  // Random values in every data register, the interrupt enable and the error log (block disabled)
  task automatic randomize_registers();
    inject_error(3'(1 + $urandom_range(3)), {$urandom, $urandom});
    for (int i = 0; i < DATA_COUNT; i++) begin
      write_register(DATA_ADDRESSES[i], $urandom);
    end
    write_register(IRQ_ENABLE, $urandom);
  endtask

  // Flush through the stand-in sequencer
  task automatic run_flush(input bit outcome, input logic [1:0] index, input logic [55:0] value);
    flush_result = outcome;
    flush_root_index = index;
    flush_root_value = value;
    control_write(ENABLE | FLUSH, OKAY, "flush start");
    model_hold = 1'b1;
    model_done = 1'b0;
    model_failed = 1'b0;
    status_expect(ENABLED | FLUSH_BUSY | HOLD, "flush running");
  endtask

  task automatic end_flush(input bit outcome, input logic [1:0] index, input logic [55:0] value);
    flush_finish = 1'b1;
    wait (flush_end);
    @(posedge clk);
    #1;
    flush_finish = 1'b0;
    stored[int'(ROOT0_LO) + 8 * index] = value[31:0];
    stored[int'(ROOT0_LO) + 8 * index + 4] = {8'h0, value[55:32]};
    model_done = outcome;
    model_failed = !outcome;
    model_irq_status[0] = 1'b1;
  endtask

  // Test groups

  task automatic test_reset_values();
    $display("regs_tb: reset values after both resets from a random state");
    check_all_registers("reset value");
    check(!flush_start && !invalidate && !lack && !irq, "reset value: flush_start, invalidate, lack, irq");
    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
      logic [31:0] data;
      logic [1:0]  response;
      lite_read(UNMAPPED_ADDRESSES[i], data, response);
      check(response == SLVERR && data == 32'h0, $sformatf("unmapped read 0x%03h: SLVERR and 0 (got %0d, 0x%08h)", UNMAPPED_ADDRESSES[i], response, data));
    end
  endtask

  task automatic test_read_write();
    transfer_t result;
    $display("regs_tb: read and write of every register");
    for (int i = 0; i < DATA_COUNT; i++) begin
      write_register(DATA_ADDRESSES[i], 32'hFFFF_FFFF);
      read_expect(DATA_ADDRESSES[i], expected_read(DATA_ADDRESSES[i]), "all ones");
      write_register(DATA_ADDRESSES[i], 32'h0);
      read_expect(DATA_ADDRESSES[i], 32'h0, "all zeros");
    end
    for (int i = 0; i < DATA_COUNT; i++) begin
      write_register(DATA_ADDRESSES[i], 32'h1357_9BDF ^ (32'h0101_0101 * i) ^ {i[7:0], 24'h0});
    end
    check_all_registers("distinct values");
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE bits 1:0");
    write_register(IRQ_ENABLE, 32'h0);

    // Write and read offered together: the write goes first
    lite_transfer(1'b1, 1'b1, 1'b1, CTX_BASE_HI, 32'hA5C3_0F96, 4'hF, CTX_BASE_HI, 0, 0, 0, result);
    check(result.write_response == OKAY && result.read_response == OKAY && result.read_data == 32'hA5C3_0F96, "read and write together: read returns the written value");
    check(result.address_edge < result.read_edge && result.write_response_edge <= result.read_edge, "read and write together: write taken and answered first");
    stored[int'(CTX_BASE_HI)] = 32'hA5C3_0F96;

    // A stalled response stays valid and unchanged
    response_stall = 5;
    write_register(CTX_BASE_LO, 32'h1234_5678);
    read_expect(CTX_BASE_LO, 32'h1234_5640, "read with stalled rready");
    response_stall = 0;
  endtask

  task automatic test_refusals();
    logic [3:0] strobes [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
    $display("regs_tb: refused writes");
    foreach (strobes[i]) begin
      write_refused(CTX_BASE_HI, 32'h0BAD_0000 | i, strobes[i], "partial strobes");
    end
    write_refused(CTRL, ENABLE, 4'h7, "partial strobes on CTRL");
    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
      write_refused(UNMAPPED_ADDRESSES[i], 32'hFFFF_FFFF, 4'hF, "unmapped");
    end
    for (int i = 0; i < READ_ONLY_COUNT; i++) begin
      write_refused(READ_ONLY_ADDRESSES[i], 32'hFFFF_FFFF, 4'hF, "read-only");
    end
    check_all_registers("after refused writes");

    // Enable needs a hash key that is not zero
    write_register(HASH_KEY_LO, 32'h0);
    write_register(HASH_KEY_HI, 32'h0);
    control_write(ENABLE, SLVERR, "enable with zero hash key");
    control_write(ENABLE | FLUSH | RESUME, SLVERR, "FLUSH and RESUME together while disabled");
    control_write(32'h0, OKAY, "disable while disabled");
    control_write(FLUSH, OKAY, "FLUSH while disabled is ignored");
    check(flush_start_count == 0, "no flush start while disabled");
    status_expect(IDLE, "still disabled");
    write_register(HASH_KEY_HI, 32'h0000_0100);
    control_write(ENABLE, OKAY, "enable with hash key bits 63:32 only");
    model_enabled = 1'b1;
    status_expect(ENABLED | IDLE, "enabled");

    // Protected while enabled
    for (int i = 0; i < DATA_COUNT; i++) begin
      write_refused(DATA_ADDRESSES[i], 32'hDEAD_BEEF, 4'hF, "protected while enabled");
    end
    check_all_registers("protected registers kept");

    // Enabled without a flush
    control_write(ENABLE, OKAY, "ENABLE alone");
    control_write(ENABLE | RESUME, OKAY, "RESUME with no flush done");
    control_write(ENABLE | DISCARD, OKAY, "DISCARD with ENABLE is ignored");
    control_write(ENABLE | FLUSH | RESUME, SLVERR, "FLUSH and RESUME together while enabled");
    control_write(32'h0, SLVERR, "disable without flush");
    control_write(FLUSH, SLVERR, "FLUSH with ENABLE 0 and no flush done");
    status_expect(ENABLED | IDLE, "nothing changed");
    check(flush_start_count == 0 && invalidate_count == 0, "no flush start and no invalidate");
  endtask

  task automatic test_flush();
    int starts;
    $display("regs_tb: flush, resume and disable");
    starts = flush_start_count;
    run_flush(1'b1, 2'd1, 56'hAB_CDEF_0123_4567);
    check(flush_start_count == starts + 1 && hold, "flush start: one flush_start pulse and hold");
    control_write(ENABLE | FLUSH, SLVERR, "flush while busy");
    control_write(ENABLE | RESUME, SLVERR, "resume while busy");
    control_write(32'h0, SLVERR, "disable while busy");
    control_write(DISCARD, SLVERR, "discard while busy");
    control_write(ENABLE | FLUSH | RESUME, SLVERR, "FLUSH and RESUME together while busy");
    end_flush(1'b1, 2'd1, 56'hAB_CDEF_0123_4567);
    status_expect(ENABLED | FLUSH_DONE | HOLD | IDLE, "flush done");
    check_all_registers("after flush done");
    check(flush_start_count == starts + 1, "one flush_start for one flush");

    // Resume clears the flush outcome and the hold
    control_write(ENABLE | RESUME, OKAY, "resume after done");
    model_hold = 1'b0;
    model_done = 1'b0;
    status_expect(ENABLED | IDLE, "traffic resumed");
    check(!hold, "hold output low after resume");

    // Failed flush, resume, failed again, flush again, disable after done
    run_flush(1'b0, 2'd3, 56'h11_2233_4455_6677);
    end_flush(1'b0, 2'd3, 56'h11_2233_4455_6677);
    status_expect(ENABLED | FLUSH_FAILED | HOLD | IDLE, "flush failed");
    control_write(32'h0, SLVERR, "disable after failed flush");
    control_write(ENABLE | RESUME, OKAY, "resume after failed flush");
    model_hold = 1'b0;
    model_failed = 1'b0;
    status_expect(ENABLED | IDLE, "resumed after failure");
    run_flush(1'b0, 2'd0, 56'h00_0000_0000_0001);
    end_flush(1'b0, 2'd0, 56'h00_0000_0000_0001);
    run_flush(1'b1, 2'd2, 56'hFF_FFFF_FFFF_FFFF);
    end_flush(1'b1, 2'd2, 56'hFF_FFFF_FFFF_FFFF);
    status_expect(ENABLED | FLUSH_DONE | HOLD | IDLE, "flush again after failure");
    check_all_registers("root counters from the sequencer");
    starts = invalidate_count;
    control_write(32'h0, OKAY, "disable after flush done");
    model_enabled = 1'b0;
    model_hold = 1'b0;
    model_done = 1'b0;
    repeat (4) @(posedge lite_clk);
    check(invalidate_count == starts + 1, "disable after done: one invalidate");
    status_expect(IDLE, "disabled");
    check(!enable && !hold, "enable and hold outputs low");

    // A new enable needs a new flush before a disable
    control_write(ENABLE, OKAY, "enable again");
    model_enabled = 1'b1;
    control_write(32'h0, SLVERR, "disable needs a new flush");

    // Discard while the pipeline is busy: the disable waits for the pipeline and the sequencer to be idle. Until
    // it acts at the invalidate pulse, ENABLED reads 1, the keys and root are kept, the protected registers and
    // every CTRL write are refused, and the enable output that opens the request port is low.
    pipe_idle = 1'b0;
    seq_work = 1'b1;
    starts = invalidate_count;
    control_write(DISCARD, OKAY, "discard while the pipeline is busy");
    model_disable_waiting = 1'b1;
    status_expect(ENABLED, "disable waiting, not idle");
    check(!enable, "enable output low at once");
    check_all_registers("keys and root kept while the disable waits");
    write_refused(HASH_KEY_LO, 32'h5A5A_0001, 4'hF, "protected while the disable waits");
    control_write(ENABLE, SLVERR, "ENABLE while the disable waits");
    control_write(DISCARD, SLVERR, "DISCARD while the disable waits");
    control_write(ENABLE | FLUSH, SLVERR, "FLUSH while the disable waits");
    repeat (10) @(posedge lite_clk);
    check(invalidate_count == starts && !enable, "no invalidate while both are busy");
    #1;
    seq_work = 1'b0;
    repeat (10) @(posedge lite_clk);
    check(invalidate_count == starts && !enable, "no invalidate while the pipeline is busy");
    status_expect(ENABLED, "disable still waiting");
    check_all_registers("keys and root still kept");
    #1;
    pipe_idle = 1'b1;
    repeat (4) @(posedge lite_clk);
    check(invalidate_count == starts + 1 && !enable, "one invalidate once idle");
    model_disable_waiting = 1'b0;
    model_enabled = 1'b0;
    model_discard();
    status_expect(IDLE, "disabled after the invalidate");
    check_all_registers("keys and root cleared by discard");
    control_write(ENABLE, SLVERR, "enable after discard needs a new hash key");
    write_register(HASH_KEY_LO, 32'h5A5A_0001);
    control_write(ENABLE, OKAY, "enable after the discard");
    model_enabled = 1'b1;
    repeat (2) @(posedge lite_clk);
    check(enable, "enable output high after the new enable");
    status_expect(ENABLED | IDLE, "enabled after the discard");

    // Discard after a failed flush
    run_flush(1'b0, 2'd0, 56'h00_0000_0000_0002);
    end_flush(1'b0, 2'd0, 56'h00_0000_0000_0002);
    control_write(ENABLE | DISCARD, OKAY, "DISCARD with ENABLE after failure is ignored");
    starts = invalidate_count;
    control_write(DISCARD, OKAY, "discard after failed flush");
    model_enabled = 1'b0;
    model_hold = 1'b0;
    model_failed = 1'b0;
    model_discard();
    repeat (4) @(posedge lite_clk);
    check(invalidate_count == starts + 1, "discard: one invalidate");
    status_expect(IDLE, "disabled after discard");
    check_all_registers("after discard");
  endtask

  task automatic test_interrupts();
    logic [1:0] response;
    $display("regs_tb: interrupt status, enable and irq");
    read_expect(IRQ_STATUS, 32'h1, "FLUSH_END set by the flushes");
    repeat (2) @(posedge lite_clk);
    check(!irq, "irq low with IRQ_ENABLE 0");
    write_register(IRQ_ENABLE, 32'h1);
    repeat (2) @(posedge lite_clk);
    check(irq, "irq high with FLUSH_END enabled");
    write_register(IRQ_STATUS, 32'h0);
    read_expect(IRQ_STATUS, 32'h1, "W1C: writing 0 keeps the bit");
    write_register(IRQ_STATUS, 32'h2);
    read_expect(IRQ_STATUS, 32'h1, "W1C: writing the other bit keeps it");
    lite_write(IRQ_STATUS, 32'h1, 4'h3, 0, response);
    check(response == SLVERR, "W1C with partial strobes refused");
    read_expect(IRQ_STATUS, 32'h1, "W1C refused: bit kept");
    write_register(IRQ_STATUS, 32'hFFFF_FFFF);
    model_irq_status = 2'b00;
    read_expect(IRQ_STATUS, 32'h0, "W1C clears");
    repeat (2) @(posedge lite_clk);
    check(!irq, "irq low after clear");
    inject_error(3'd2, 64'h0000_0001_0000_0040);
    read_expect(IRQ_STATUS, 32'h2, "ERROR set by an error");
    repeat (2) @(posedge lite_clk);
    check(!irq, "irq low with ERROR not enabled");
    write_register(IRQ_ENABLE, 32'h3);
    repeat (2) @(posedge lite_clk);
    check(irq, "irq high with ERROR enabled");
    write_register(IRQ_STATUS, 32'h2);
    model_irq_status = 2'b00;
    repeat (2) @(posedge lite_clk);
    check(!irq, "irq low after ERROR cleared");
  endtask

  task automatic test_error_log();
    $display("regs_tb: error log");
    inject_error(3'd1, 64'h8000_0000_0000_1000);
    check_all_registers("after context MAC error");
    inject_error(3'd3, 64'h0000_0000_00AB_CDC0);
    inject_error(3'd4, 64'hFFFF_FFFF_FFFF_FFC0);
    check_all_registers("after write error");

    // Saturation: the count is preset close to the limit, since 2^32 errors take too long
    @(negedge clk);
    force u_regs.error_count = 32'hFFFF_FFFD;
    @(negedge clk);
    release u_regs.error_count;
    model_error_count = 32'hFFFF_FFFD;
    inject_error(3'd2, 64'h1);
    inject_error(3'd2, 64'h2);
    inject_error(3'd2, 64'h3);
    inject_error(3'd1, 64'h4);
    check(model_error_count == 32'hFFFF_FFFF, "model saturates");
    check_all_registers("ERR_COUNT saturates");
    write_register(IRQ_STATUS, 32'h3);
    model_irq_status = 2'b00;
  endtask

  // First transfer after a reset: a write offered in the cycle after edge first_edge (the first
  // lite_clk edge out of every reset) is taken at the next edge
  task automatic first_access(input int first_edge, input string what);
    transfer_t result;
    logic [31:0] value;
    value = $urandom;
    lite_transfer(1'b0, 1'b1, 1'b0, CTX_BASE_HI, value, 4'hF, 12'h0, 0, 0, 0, result);
    check(result.write_response == OKAY, {what, ": first write answered OKAY"});
    check(result.address_edge == first_edge + 2 && result.data_edge == first_edge + 2, $sformatf("%s: first write taken at edge %0d (address %0d, data %0d)", what, first_edge + 2, result.address_edge, result.data_edge));
    stored[int'(CTX_BASE_HI)] = value;
    read_expect(CTX_BASE_HI, value, {what, ": first write took effect"});
  endtask

  // lite_rst_n alone while the core takes a write: the core keeps every value and performs the write
  task automatic test_lite_reset_alone();
    transfer_t result;
    $display("regs_tb: lite_rst_n alone in the middle of a transfer");
    randomize_registers();
    write_register(IRQ_ENABLE, 32'h2);
    fork
      lite_transfer(1'b1, 1'b1, 1'b0, CTX_BASE_HI, 32'h600D_CAFE, 4'hF, 12'h0, 0, 0, 0, result);
      begin
        wait (lreq);
        @(posedge lite_clk);
        #1;
        lite_rst_n = 1'b0;
        repeat (3) @(posedge lite_clk);
        inject_error(3'd4, 64'h0000_0042_0000_0080);
        @(posedge lite_clk);
        repeat (4) @(posedge lite_clk);
        #1;
        lite_rst_n = 1'b1;
      end
    join
    check(result.abandoned, "lite reset: transfer dropped by the master");
    @(posedge lite_clk);
    check(!irq, "lite reset: irq cleared");
    stored[int'(CTX_BASE_HI)] = 32'h600D_CAFE;
    first_access(clk_edge, "after lite_rst_n alone");
    repeat (2) @(posedge lite_clk);
    check(irq, "lite reset: irq follows the kept status");
    check_all_registers("after lite_rst_n alone");
    write_register(IRQ_STATUS, 32'h3);
    model_irq_status = 2'b00;
  endtask

  // rst_n alone while the core takes a write: SLVERR, every register resets, a write waits through the
  // reset and is taken at the first edge after it
  task automatic test_core_reset_alone();
    transfer_t result;
    transfer_t waiting;
    int        high_edge;
    int        first_edge;
    $display("regs_tb: rst_n alone in the middle of a transfer");
    randomize_registers();
    write_register(HASH_KEY_LO, 32'h1);
    control_write(ENABLE, OKAY, "enable before the core reset");
    model_enabled = 1'b1;
    run_flush(1'b1, 2'd2, 56'h12_3456_789A_BCDE);
    end_flush(1'b1, 2'd2, 56'h12_3456_789A_BCDE);
    fork
      begin
        lite_transfer(1'b1, 1'b1, 1'b0, IRQ_ENABLE, 32'h3, 4'hF, 12'h0, 0, 0, 0, result);
        lite_transfer(1'b1, 1'b1, 1'b0, CTX_BASE_HI, 32'hFEED_F00D, 4'hF, 12'h0, 0, 0, 0, waiting);
      end
      begin
        wait (lreq);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        high_edge = clk_edge + 1;
        #1;
        rst_n = 1'b1;
      end
    join
    check(result.write_response == SLVERR, "core reset: open write answered SLVERR");
    model_reset();

    // The second write was offered during the reset and is taken at the first edge out of it
    first_edge = high_edge + high_edge % 2;
    check(waiting.start_edge < high_edge, "core reset: second write offered during the reset");
    check(waiting.address_edge == first_edge + 2, $sformatf("core reset: write waiting through the reset taken at edge %0d (got %0d)", first_edge + 2, waiting.address_edge));
    stored[int'(CTX_BASE_HI)] = 32'hFEED_F00D;
    check(waiting.write_response == OKAY, "core reset: first write after reset OKAY");
    check_all_registers("after rst_n alone");
  endtask

  // Each reset kind started in each cycle of one transfer: 0 rst_n alone, 1 lite_rst_n alone, 2 both, at
  // their minimum lengths; the transfer is a write, or a read for rst_n alone
  task automatic reset_sweep(input int kind, input bit write_transfer, input int first_offset, input int last_offset);
    int answered_before = 0;
    int answered_error = 0;
    int taken_after = 0;
    int dropped_taken = 0;
    int dropped_untaken = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      transfer_t   result;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          core_reset_edge;
      int          core_high_edge;
      int          lite_reset_edge;
      int          lack_count;
      int          ready_edge;
      int          raised;
      bit          taken;
      string       what;

      what = $sformatf("reset kind %0d, %s, offset %0d", kind, write_transfer ? "write" : "read", offset);
      randomize_registers();
      old_value = stored[int'(CTX_BASE_HI)];
      new_value = ~old_value;
      lack_count = lack_rises;
      core_reset_edge = 1 << 30;
      core_high_edge = 1 << 30;
      lite_reset_edge = 1 << 30;
      fork
        begin
          repeat (2) @(posedge lite_clk);
          lite_transfer(1'b1, write_transfer, !write_transfer, CTX_BASE_HI, new_value, 4'hF, CTX_BASE_HI, 0, 0, 0, result);
        end
        begin
          // Just after an edge, clk_edge is the number of the next one
          repeat (6 + offset) @(posedge clk);
          #1;
          fork
            if (kind != 1) begin
              core_reset_edge = clk_edge;
              rst_n = 1'b0;
              repeat (16) @(posedge clk);
              core_high_edge = clk_edge + 1;
              #1;
              rst_n = 1'b1;
            end
            if (kind != 0) begin
              if (clk_edge % 2 == 0) begin
                @(posedge clk);
                #1;
              end
              lite_reset_edge = clk_edge + 1;
              lite_rst_n = 1'b0;
              repeat (8) @(posedge lite_clk);
              #1;
              lite_rst_n = 1'b1;
            end
          join
        end
      join

      // Settle, then nothing may be left open and no dropped answer may appear
      for (int i = 0; i < 4; i++) begin
        @(posedge lite_clk);
        check(!s_axil_bvalid && !s_axil_rvalid && !lreq && !lack, {what, ": channels idle after the resets"});
      end

      // Outcome of the transfer
      taken = lack_rises != lack_count;
      raised = write_transfer ? result.write_response_raised : result.read_response_raised;
      ready_edge = (write_transfer ? (result.address_edge < result.data_edge ? result.address_edge : result.data_edge) : result.read_edge) - 2;
      if (kind == 0) begin
        check(!result.abandoned, {what, ": transfer completed"});
        if (ready_edge >= core_high_edge) begin
          check(!write_transfer || (result.write_response == OKAY), {what, ": write taken after the reset answered OKAY"});
          check(write_transfer || (result.read_response == OKAY && result.read_data == 32'h0), {what, ": read taken after the reset returns the reset value"});
          model_reset();
          if (write_transfer) begin
            stored[int'(CTX_BASE_HI)] = new_value;
          end
          taken_after++;
        end else if (raised < core_reset_edge) begin
          check(!write_transfer || result.write_response == OKAY, {what, ": write answered before the reset OKAY"});
          check(write_transfer || (result.read_response == OKAY && result.read_data == old_value), {what, ": read answered before the reset returns the value"});
          model_reset();
          answered_before++;
        end else begin
          check(!write_transfer || result.write_response == SLVERR, $sformatf("%s: write open at the reset answered SLVERR (got %0d)", what, result.write_response));
          check(write_transfer || (result.read_response == SLVERR && result.read_data == 32'h0), {what, ": read open at the reset answered SLVERR with 0"});
          model_reset();
          answered_error++;
        end
      end else if (kind == 1) begin
        if (!result.abandoned) begin
          check(result.write_response == OKAY && result.write_response_edge < lite_reset_edge, {what, ": write answered before the lite reset OKAY"});
          stored[int'(CTX_BASE_HI)] = new_value;
          answered_before++;
        end else begin
          stored[int'(CTX_BASE_HI)] = taken ? new_value : old_value;
          dropped_taken += int'(taken);
          dropped_untaken += int'(!taken);
          check(!taken || result.data_edge >= 0, {what, ": core took only a received write"});
        end
      end else begin
        if (!result.abandoned) begin
          check(result.write_response == (raised < core_reset_edge ? OKAY : SLVERR), {what, ": write answered before the lite reset"});
          answered_before += int'(raised < core_reset_edge);
          answered_error += int'(raised >= core_reset_edge);
        end else begin
          dropped_taken += int'(taken);
          dropped_untaken += int'(!taken);
        end
        model_reset();
      end
      check_all_registers(what);
    end
    $display("regs_tb:   %0d answered before the reset, %0d answered SLVERR, %0d taken after it, %0d dropped after the core took them, %0d dropped before",
             answered_before, answered_error, taken_after, dropped_taken, dropped_untaken);
  endtask

  // Main sequence
  initial begin
    int dry_length;
    transfer_t result;

    // Power-up: both resets at their minimum lengths from a random state
    fork
      begin
        repeat (16) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge lite_clk);
        #1;
        lite_rst_n = 1'b1;
      end
    join
    @(posedge lite_clk);
    checking = 1'b1;
    check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid && !irq, "power-up: AXI4-Lite outputs 0 in reset");
    check(!enable && !hold && !flush_start && !invalidate && !lack && aes_key == 0 && hash_key == 0 && root_counters == 0, "power-up: core outputs 0 after reset");
    model_reset();
    first_access(clk_edge, "after power-up");
    test_reset_values();
    test_read_write();
    test_refusals();
    test_flush();
    test_interrupts();
    test_error_log();
    test_lite_reset_alone();
    test_core_reset_alone();

    // Transfer length without a reset sets the sweep range
    lite_transfer(1'b1, 1'b1, 1'b0, CTX_BASE_HI, 32'h0, 4'hF, 12'h0, 0, 0, 0, result);
    dry_length = result.write_response_edge - result.start_edge;
    stored[int'(CTX_BASE_HI)] = 32'h0;
    $display("regs_tb: a write takes %0d clk cycles from offer to response", dry_length);
    $display("regs_tb: rst_n alone in each cycle of a write");
    reset_sweep(0, 1'b1, -6, dry_length + 2);
    $display("regs_tb: rst_n alone in each cycle of a read");
    reset_sweep(0, 1'b0, -6, dry_length + 4);
    $display("regs_tb: lite_rst_n alone in each cycle of a write");
    reset_sweep(1, 1'b1, -6, dry_length + 2);
    $display("regs_tb: both resets in each cycle of a write");
    reset_sweep(2, 1'b1, -6, dry_length + 2);

    // Monitors
    check(lite_reset_violations == 0, "monitor: outputs 0 in lite reset");
    check(core_reset_violations == 0, "monitor: no ready while rst_n low");
    check(response_violations == 0, "monitor: responses held until taken");
    check(handshake_violations == 0, "monitor: four-phase handshake");
    check(invalidate_violations == 0, "monitor: invalidate pulses");
    check(flush_start_violations == 0, "monitor: flush_start pulses");
    running = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
  end

  // Watchdog
  initial begin
    repeat (2_000_000) @(posedge clk);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
