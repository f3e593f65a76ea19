// Visalia-ICC connection-context cache

module visalia_icc #(
  parameter int AES_ENGINES = 1
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Packet pipeline requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_op,
  input  logic [19:0]  req_id,
  input  logic [511:0] req_data,

  // Packet pipeline responses
  output logic         rsp_valid,
  output logic [19:0]  rsp_id,
  output logic [1:0]   rsp_status,
  output logic [511:0] rsp_data,

  // NoC master, write address
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // NoC master, write data
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // NoC master, write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // NoC master, read address
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // NoC master, read data
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Register interface, write
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,

  // Register interface, read
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq
);

  // Registered reset flag
  // It resets every register but the port handshake flops, to keep the reset port off the register paths.
  logic rst_active;

  always_ff @(posedge clk) begin
    rst_active <= !rst_n;
  end

  // Scan outputs are driven by the chains after stitching
  assign scan_out = '0;

  // Registers to sequencer and pipeline
  logic           enable;
  logic           hold;
  logic           flush_start;
  logic           invalidate;
  logic           pipe_invalidate;
  logic [127:0]   aes_key;
  logic [63:0]    hash_key;
  logic [63:0]    ctx_base;
  logic [63:0]    mac_base;
  logic [63:0]    tree_base;
  logic [223:0]   root_counters;

  // Sequencer to registers
  logic           root_write;
  logic [1:0]     root_index;
  logic [55:0]    root_value;
  logic           flush_busy;
  logic           flush_end;
  logic           flush_ok;
  logic           error_valid;
  logic [2:0]     error_kind;
  logic [63:0]    error_addr;
  logic           seq_idle;

  // Pipeline to sequencer
  logic           pipe_idle;
  logic           dirty_any;
  logic [8:0]     dirty_slot;
  logic           op_start;
  logic [19:0]    op_id;
  logic           op_update;
  logic [511:0]   op_data;
  logic [1:0]     op_way;
  logic           op_victim_valid;
  logic           op_victim_dirty;
  logic [12:0]    op_victim_tag;
  logic [511:0]   op_line;
  logic           slot_rsp_valid;
  logic [511:0]   slot_line;
  logic [12:0]    slot_tag;
  logic           slot_valid;
  logic           slot_dirty;

  // Sequencer commands to pipeline
  logic           cmd_valid;
  logic           cmd_ready;
  logic [2:0]     cmd_kind;
  logic [8:0]     cmd_slot;
  logic [12:0]    cmd_tag;
  logic           cmd_dirty;
  logic           cmd_write_data;
  logic [1:0]     cmd_status;
  logic [511:0]   cmd_line;

  // Register interface handshake
  logic           lreq;
  logic           lwrite;
  logic [11:0]    laddr;
  logic [31:0]    lwdata;
  logic [3:0]     lwstrb;
  logic           lack;
  logic [31:0]    lrdata;
  logic           lerr;
  logic           irq_level;

  // Hit pipeline
  vi_req_pipe u_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_active      (rst_active),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_id          (req_id),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
    .enable          (enable),
    .hold            (hold),
    .invalidate      (pipe_invalidate),
    .pipe_idle       (pipe_idle),
    .dirty_any       (dirty_any),
    .dirty_slot      (dirty_slot),
    .op_start        (op_start),
    .op_id           (op_id),
    .op_update       (op_update),
    .op_data         (op_data),
    .op_way          (op_way),
    .op_victim_valid (op_victim_valid),
    .op_victim_dirty (op_victim_dirty),
    .op_victim_tag   (op_victim_tag),
    .op_line         (op_line),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_kind        (cmd_kind),
    .cmd_slot        (cmd_slot),
    .cmd_tag         (cmd_tag),
    .cmd_dirty       (cmd_dirty),
    .cmd_write_data  (cmd_write_data),
    .cmd_status      (cmd_status),
    .cmd_line        (cmd_line),
    .slot_rsp_valid  (slot_rsp_valid),
    .slot_line       (slot_line),
    .slot_tag        (slot_tag),
    .slot_valid      (slot_valid),
    .slot_dirty      (slot_dirty)
  );

  // Sequencer with counter cache, crypto and NoC master
  vi_seq #(
    .AES_ENGINES (AES_ENGINES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_active      (rst_active),
    .scan_en         (scan_en),
    .enable          (enable),
    .aes_key         (aes_key),
    .hash_key        (hash_key),
    .ctx_base        (ctx_base),
    .mac_base        (mac_base),
    .tree_base       (tree_base),
    .root_counters   (root_counters),
    .flush_start     (flush_start),
    .invalidate      (invalidate),
    .pipe_invalidate (pipe_invalidate),
    .root_write      (root_write),
    .root_index      (root_index),
    .root_value      (root_value),
    .flush_busy      (flush_busy),
    .flush_end       (flush_end),
    .flush_ok        (flush_ok),
    .error_valid     (error_valid),
    .error_kind      (error_kind),
    .error_addr      (error_addr),
    .seq_idle        (seq_idle),
    .pipe_idle       (pipe_idle),
    .dirty_any       (dirty_any),
    .dirty_slot      (dirty_slot),
    .op_start        (op_start),
    .op_id           (op_id),
    .op_update       (op_update),
    .op_data         (op_data),
    .op_way          (op_way),
    .op_victim_valid (op_victim_valid),
    .op_victim_dirty (op_victim_dirty),
    .op_victim_tag   (op_victim_tag),
    .op_line         (op_line),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_kind        (cmd_kind),
    .cmd_slot        (cmd_slot),
    .cmd_tag         (cmd_tag),
    .cmd_dirty       (cmd_dirty),
    .cmd_write_data  (cmd_write_data),
    .cmd_status      (cmd_status),
    .cmd_line        (cmd_line),
    .slot_rsp_valid  (slot_rsp_valid),
    .slot_line       (slot_line),
    .slot_tag        (slot_tag),
    .slot_valid      (slot_valid),
    .slot_dirty      (slot_dirty),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready)
  );

  // Register file on the core clock
  vi_regs u_regs (
    .clk           (clk),
    .rst_active    (rst_active),
    .scan_en       (scan_en),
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

  // AXI4-Lite channels on the register clock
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

endmodule
