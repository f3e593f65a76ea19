// Directed bench: a disable written while requests are in progress
// Cases (plusarg +case=NAME):
//   A  DISCARD one cycle after the first write address of a dirty victim's write-back, with slow writes
//   B  as A, then new keys and a zero root written at once, as a careless driver would, and again once
//      STATUS.ENABLED reads 0
//   C  DISCARD 30 cycles after four lookups that miss and wait in the pending queue, with slow reads
//   D  as C, but FLUSH, then ENABLE = 0 after FLUSH_DONE
//   E  one lookup of an updated ID at each of 16 offsets around a DISCARD write, the keys loaded anew each time
// Rules checked (Visalia-ICC interface, sections "Control" and "Flush"):
//   every accepted request is answered once, never with status 2 or 3, and a lookup returns its context;
//   every context and node written after the CTRL write's OKAY verifies under the keys loaded before it,
//   and none verifies under the cleared (all-zero) keys or under keys loaded after it;
//   no host read is issued once STATUS.ENABLED reads 0; no error is counted or logged.
// All bench processes act at the falling edge of clk: they set the design's inputs for the coming rising edge,
// then count a handshake at that edge from those inputs and the design's outputs, which are registers.

`timescale 1ns/1ps

module disable_tb;
  import vi_tb_crypto::*;

  parameter int ENGINES = 1;

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERR_COUNT = 12'h014;
  localparam logic [11:0] REG_ERR_INFO = 12'h018;
  localparam logic [11:0] REG_AES_KEY0 = 12'h040;
  localparam logic [11:0] REG_HASH_KEY_LO = 12'h050;
  localparam logic [11:0] REG_CTX_BASE_LO = 12'h060;
  localparam logic [11:0] REG_MAC_BASE_LO = 12'h068;
  localparam logic [11:0] REG_TREE_BASE_LO = 12'h070;
  localparam logic [11:0] REG_ROOT0_LO = 12'h080;
  localparam logic [31:0] STATUS_ENABLED = 32'h01;
  localparam logic [31:0] STATUS_FLUSH_DONE = 32'h04;
  localparam logic [31:0] STATUS_IDLE = 32'h20;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Host memory map of this bench
  localparam logic [63:0] CTX_BASE = 64'h0000_0010_0000_0000;
  localparam logic [63:0] MAC_BASE = 64'h0000_0020_0000_0000;
  localparam logic [63:0] TREE_BASE = 64'h0000_0030_0000_0000;
  localparam logic [63:0] CTX_SPAN = 64'd64 << 20;
  localparam logic [63:0] MAC_SPAN = 64'd8 << 20;
  localparam logic [63:0] TREE_SPAN = 64'h92_4900;

  // Counter ranges searched when a written item is verified
  localparam int CONTEXT_COUNTER_MAX = 8;
  localparam int NODE_COUNTER_MAX = 32;

  // Clocks: lite_clk rises with every second rising edge of clk
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      lite_clk = !lite_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Design ports
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic req_op = 1'b0;
  logic [19:0] req_id = '0;
  logic [511:0] req_data = '0;
  logic rsp_valid;
  logic [19:0] rsp_id;
  logic [1:0] rsp_status;
  logic [511:0] rsp_data;
  logic [3:0] awid;
  logic [63:0] awaddr;
  logic [7:0] awlen;
  logic [2:0] awsize;
  logic [1:0] awburst;
  logic awvalid;
  logic awready = 1'b1;
  logic [255:0] wdata;
  logic [31:0] wstrb;
  logic wlast;
  logic wvalid;
  logic wready = 1'b1;
  logic [1:0] bresp = OKAY;
  logic bvalid = 1'b0;
  logic bready;
  logic [3:0] arid;
  logic [63:0] araddr;
  logic [7:0] arlen;
  logic [2:0] arsize;
  logic [1:0] arburst;
  logic arvalid;
  logic arready = 1'b1;
  logic [255:0] rdata = '0;
  logic [1:0] rresp = OKAY;
  logic rlast = 1'b0;
  logic rvalid = 1'b0;
  logic rready;
  logic [11:0] l_awaddr = '0;
  logic l_awvalid = 1'b0;
  logic l_awready;
  logic [31:0] l_wdata = '0;
  logic [3:0] l_wstrb = '0;
  logic l_wvalid = 1'b0;
  logic l_wready;
  logic [1:0] l_bresp;
  logic l_bvalid;
  logic l_bready = 1'b0;
  logic [11:0] l_araddr = '0;
  logic l_arvalid = 1'b0;
  logic l_arready;
  logic [31:0] l_rdata;
  logic [1:0] l_rresp;
  logic l_rvalid;
  logic l_rready = 1'b0;
  logic irq;
  logic [7:0] scan_out;

  visalia_icc #(.AES_ENGINES(ENGINES)) dut (
    .clk(clk), .rst_n(rst_n), .lite_clk(lite_clk), .lite_rst_n(lite_rst_n),
    .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_id(req_id), .req_data(req_data),
    .rsp_valid(rsp_valid), .rsp_id(rsp_id), .rsp_status(rsp_status), .rsp_data(rsp_data),
    .m_axi_awid(awid), .m_axi_awaddr(awaddr), .m_axi_awlen(awlen), .m_axi_awsize(awsize),
    .m_axi_awburst(awburst), .m_axi_awvalid(awvalid), .m_axi_awready(awready),
    .m_axi_wdata(wdata), .m_axi_wstrb(wstrb), .m_axi_wlast(wlast), .m_axi_wvalid(wvalid),
    .m_axi_wready(wready),
    .m_axi_bid(4'h0), .m_axi_bresp(bresp), .m_axi_bvalid(bvalid), .m_axi_bready(bready),
    .m_axi_arid(arid), .m_axi_araddr(araddr), .m_axi_arlen(arlen), .m_axi_arsize(arsize),
    .m_axi_arburst(arburst), .m_axi_arvalid(arvalid), .m_axi_arready(arready),
    .m_axi_rid(4'h0), .m_axi_rdata(rdata), .m_axi_rresp(rresp), .m_axi_rlast(rlast), .m_axi_rvalid(rvalid),
    .m_axi_rready(rready),
    .s_axil_awaddr(l_awaddr), .s_axil_awvalid(l_awvalid), .s_axil_awready(l_awready),
    .s_axil_wdata(l_wdata), .s_axil_wstrb(l_wstrb), .s_axil_wvalid(l_wvalid), .s_axil_wready(l_wready),
    .s_axil_bresp(l_bresp), .s_axil_bvalid(l_bvalid), .s_axil_bready(l_bready),
    .s_axil_araddr(l_araddr), .s_axil_arvalid(l_arvalid), .s_axil_arready(l_arready),
    .s_axil_rdata(l_rdata), .s_axil_rresp(l_rresp), .s_axil_rvalid(l_rvalid), .s_axil_rready(l_rready),
    .irq(irq)
  );

  // Result
  int errors = 0;
  string case_name = "A";

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Host memory: 32-byte lines; reads after read_latency cycles; writes answered write_latency cycles after
  // their last beat; WREADY high in wready_percent of cycles
  // ---------------------------------------------------------------------------------------------------------
  int read_latency = 2;
  int write_latency = 2;
  int wready_percent = 100;
  logic [255:0] lines [logic [58:0]];

  typedef struct {
    logic [63:0] address;
    int beats;
    int beat;
    longint ready_cycle;
  } read_t;
  read_t reads [$];

  typedef struct {
    logic [63:0] address;
    int beats;
  } write_address_t;
  write_address_t write_addresses [$];

  typedef struct {
    logic [63:0] address;
    logic [31:0] strobe;
    longint aw_cycle;
  } write_record_t;
  write_record_t write_log [$];
  longint read_cycles [$];
  longint aw_cycles [$];

  longint b_ready_cycles [$];
  int beat_count = 0;
  logic [255:0] beat_data [2];
  logic [31:0] beat_strobe [2];
  longint aw_cycle_of [$];

  function automatic logic [255:0] peek_line(logic [63:0] address);
    return lines.exists(address[63:5]) ? lines[address[63:5]] : '0;
  endfunction

  function automatic logic [511:0] peek_block(logic [63:0] address);
    return {peek_line(address + 64'd32), peek_line(address)};
  endfunction

  function automatic bit memory_idle();
    return reads.size() == 0 && write_addresses.size() == 0 && b_ready_cycles.size() == 0 && beat_count == 0
        && !rvalid && !bvalid;
  endfunction

  always @(negedge clk) begin
    // Read address: taken at the coming edge
    if (arvalid && arready) begin
      read_t r;
      r.address = araddr;
      r.beats = int'(arlen) + 1;
      r.beat = 0;
      r.ready_cycle = cycle + longint'(read_latency);
      reads.push_back(r);
      read_cycles.push_back(cycle);
    end
    // Read data: offer the head's beat, which the coming edge takes if rready is high
    if (reads.size() > 0 && cycle >= reads[0].ready_cycle) begin
      rvalid = 1'b1;
      rdata = peek_line(reads[0].address + 64'(32 * reads[0].beat));
      rlast = reads[0].beat == reads[0].beats - 1;
    end else begin
      rvalid = 1'b0;
    end
    if (rvalid && rready) begin
      reads[0].beat++;
      if (reads[0].beat == reads[0].beats) begin
        void'(reads.pop_front());
      end
    end

    // Write address and data
    if (awvalid && awready) begin
      write_address_t w;
      w.address = awaddr;
      w.beats = int'(awlen) + 1;
      write_addresses.push_back(w);
      aw_cycles.push_back(cycle);
      aw_cycle_of.push_back(cycle);
    end
    wready = int'($urandom % 100) < wready_percent;
    if (wvalid && wready) begin
      if (beat_count > 1) begin
        fail("more than two write beats in one burst");
      end else begin
        beat_data[beat_count] = wdata;
        beat_strobe[beat_count] = wstrb;
        beat_count++;
      end
      if (wlast) begin
        if (write_addresses.size() == 0) begin
          fail("write data before its address");
        end else begin
          write_record_t record;
          if (write_addresses[0].beats != beat_count) begin
            fail($sformatf("write of %0d beats carried %0d", write_addresses[0].beats, beat_count));
          end
          for (int b = 0; b < beat_count; b++) begin
            logic [63:0] line_address;
            logic [255:0] line;
            line_address = write_addresses[0].address + 64'(32 * b);
            line = peek_line(line_address);
            for (int k = 0; k < 32; k++) begin
              if (beat_strobe[b][k]) begin
                line[8*k +: 8] = beat_data[b][8*k +: 8];
              end
            end
            lines[line_address[63:5]] = line;
          end
          record.address = write_addresses[0].address;
          record.strobe = beat_strobe[0];
          record.aw_cycle = aw_cycle_of.pop_front();
          write_log.push_back(record);
          void'(write_addresses.pop_front());
          b_ready_cycles.push_back(cycle + longint'(write_latency));
        end
        beat_count = 0;
      end
    end

    // Write responses: offer the head's, which the coming edge takes if bready is high
    bvalid = b_ready_cycles.size() > 0 && cycle >= b_ready_cycles[0];
    if (bvalid && bready) begin
      void'(b_ready_cycles.pop_front());
    end
  end

  // ---------------------------------------------------------------------------------------------------------
  // Requests and responses: a lookup expects the context of the last update of its ID accepted before it
  // ---------------------------------------------------------------------------------------------------------
  typedef struct {
    logic op;
    logic [19:0] id;
    logic [511:0] data;
  } request_t;
  request_t to_send [$];

  typedef struct {
    logic op;
    logic [511:0] expected;
    longint accept_cycle;
  } open_t;
  open_t open_requests [int][$];
  logic [511:0] model [int];
  int accepted = 0;
  int answered = 0;
  int status_count [4];

  // A request queued by the driver itself at a given cycle (case E)
  longint delayed_cycle = -1;
  request_t delayed_request;

  function automatic void push(logic op, logic [19:0] id, logic [511:0] data);
    request_t r;
    r.op = op;
    r.id = id;
    r.data = data;
    to_send.push_back(r);
  endfunction

  function automatic int open_count();
    int n = 0;
    foreach (open_requests[id]) begin
      n += open_requests[id].size();
    end
    return n;
  endfunction

  always @(negedge clk) begin
    if (cycle == delayed_cycle) begin
      to_send.push_back(delayed_request);
    end
    // Offer the head of the queue; it is accepted at the coming edge if req_ready is high
    if (to_send.size() > 0) begin
      req_valid = 1'b1;
      req_op = to_send[0].op;
      req_id = to_send[0].id;
      req_data = to_send[0].data;
    end else begin
      req_valid = 1'b0;
    end
    if (req_valid && req_ready) begin
      open_t o;
      int id;
      id = int'(req_id);
      o.op = req_op;
      o.expected = model.exists(id) ? model[id] : '0;
      o.accept_cycle = cycle;
      if (req_op) begin
        model[id] = req_data;
      end
      open_requests[id].push_back(o);
      void'(to_send.pop_front());
      accepted++;
    end

    // A response in this cycle
    if (rsp_valid) begin
      int id;
      id = int'(rsp_id);
      answered++;
      status_count[rsp_status]++;
      if (!open_requests.exists(id) || open_requests[id].size() == 0) begin
        fail($sformatf("response for ID %05h with no open request", rsp_id));
      end else begin
        open_t o;
        o = open_requests[id].pop_front();
        if (rsp_status >= 2'd2) begin
          fail($sformatf("ID %05h answered with status %0d", rsp_id, rsp_status));
        end else if (!o.op && rsp_data != o.expected) begin
          fail($sformatf("lookup of ID %05h returned another context", rsp_id));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------
  // AXI4-Lite master: one transfer at a time, driven before each rising edge of lite_clk
  // ---------------------------------------------------------------------------------------------------------
  localparam int LITE_TIMEOUT = 2000;

  task automatic lite_edge();
    do begin
      @(negedge clk);
    end while (lite_clk != 1'b0);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    int waited;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    waited = 0;
    lite_edge();
    l_awaddr = address;
    l_awvalid = 1'b1;
    l_wdata = data;
    l_wstrb = 4'hF;
    l_wvalid = 1'b1;
    while (!(aw_taken && w_taken)) begin
      bit aw_now;
      bit w_now;
      aw_now = l_awvalid && l_awready;
      w_now = l_wvalid && l_wready;
      lite_edge();
      if (aw_now) begin
        l_awvalid = 1'b0;
        aw_taken = 1'b1;
      end
      if (w_now) begin
        l_wvalid = 1'b0;
        w_taken = 1'b1;
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("register write 0x%03h not taken", address));
        response = 2'bxx;
        return;
      end
    end
    l_bready = 1'b1;
    b_taken = 1'b0;
    while (!b_taken) begin
      b_taken = l_bvalid && l_bready;
      response = l_bresp;
      lite_edge();
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("register write 0x%03h not answered", address));
        response = 2'bxx;
        return;
      end
    end
    l_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_taken;
    bit r_taken;
    int waited;
    waited = 0;
    lite_edge();
    l_araddr = address;
    l_arvalid = 1'b1;
    ar_taken = 1'b0;
    while (!ar_taken) begin
      ar_taken = l_arvalid && l_arready;
      lite_edge();
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("register read 0x%03h not taken", address));
        return;
      end
    end
    l_arvalid = 1'b0;
    l_rready = 1'b1;
    r_taken = 1'b0;
    while (!r_taken) begin
      r_taken = l_rvalid && l_rready;
      data = l_rdata;
      response = l_rresp;
      lite_edge();
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("register read 0x%03h not answered", address));
        return;
      end
    end
    l_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [1:0] response;
    lite_write(address, data, response);
    if (response !== expected) begin
      fail($sformatf("%s: write 0x%08h to 0x%03h answered %0d, expected %0d", what, data, address, response,
                     expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of 0x%03h answered %0d", address, response));
    end
  endtask

  // Poll STATUS until (STATUS & mask) == value; returns the cycle of the read that saw it
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input longint limit,
                             input string what, output longint seen_cycle);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value) begin
        seen_cycle = cycle;
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS 0x%02h after %0d cycles", what, status, limit));
        seen_cycle = cycle;
        return;
      end
    end
  endtask

  // Wait until the block, the bench's queue and the memory are idle
  task automatic wait_idle(input string what);
    longint seen;
    longint start;
    start = cycle;
    while (to_send.size() > 0 || open_count() > 0) begin
      @(negedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("%s: %0d requests not answered", what, open_count()));
        return;
      end
    end
    poll_status(STATUS_IDLE, STATUS_IDLE, 400000, what, seen);
    while (!memory_idle()) begin
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Keys, IDs and set-up
  // ---------------------------------------------------------------------------------------------------------
  logic [127:0] key_old;
  logic [63:0] hash_old;
  logic [127:0] key_new;
  logic [63:0] hash_new;
  bit new_keys_loaded = 1'b0;
  bit used_id [int];

  function automatic logic [511:0] random_block();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // A fresh ID under root counter root, in set set_index
  function automatic logic [19:0] fresh_id(int root, int set_index);
    logic [19:0] id;
    do begin
      id = {2'(root), 11'($urandom), 7'(set_index)};
    end while (used_id.exists(int'(id)));
    used_id[int'(id)] = 1'b1;
    return id;
  endfunction

  task automatic load_keys(input logic [127:0] key, input logic [63:0] hash_key, input string what);
    for (int w = 0; w < 4; w++) begin
      write_expect(REG_AES_KEY0 + 12'(4 * w), key[127 - 32 * w -: 32], OKAY, what);
    end
    write_expect(REG_HASH_KEY_LO, hash_key[31:0], OKAY, what);
    write_expect(REG_HASH_KEY_LO + 12'h4, hash_key[63:32], OKAY, what);
    for (int w = 0; w < 8; w++) begin
      write_expect(REG_ROOT0_LO + 12'(4 * w), 32'h0, OKAY, what);
    end
  endtask

  task automatic start_block();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    key_old = {$urandom, $urandom, $urandom, $urandom};
    hash_old = {$urandom, $urandom} | 64'h1;
    key_new = {$urandom, $urandom, $urandom, $urandom};
    hash_new = {$urandom, $urandom} | 64'h1;
    write_expect(REG_CTX_BASE_LO, CTX_BASE[31:0], OKAY, "bases");
    write_expect(REG_CTX_BASE_LO + 12'h4, CTX_BASE[63:32], OKAY, "bases");
    write_expect(REG_MAC_BASE_LO, MAC_BASE[31:0], OKAY, "bases");
    write_expect(REG_MAC_BASE_LO + 12'h4, MAC_BASE[63:32], OKAY, "bases");
    write_expect(REG_TREE_BASE_LO, TREE_BASE[31:0], OKAY, "bases");
    write_expect(REG_TREE_BASE_LO + 12'h4, TREE_BASE[63:32], OKAY, "bases");
    load_keys(key_old, hash_old, "keys K and KH");
    write_expect(REG_CTRL, 32'h1, OKAY, "enable");
  endtask

  // Update each ID, then evict it by four lookups of fresh IDs in its set
  task automatic update_and_evict(input logic [19:0] ids [$]);
    bit set_done [int];
    foreach (ids[i]) begin
      push(1'b1, ids[i], random_block());
    end
    foreach (ids[i]) begin
      int s = int'(ids[i][6:0]);
      if (!set_done.exists(s)) begin
        set_done[s] = 1'b1;
        for (int k = 0; k < 4; k++) begin
          push(1'b0, fresh_id(int'($urandom % 3), s), '0);
        end
      end
    end
    wait_idle("update and evict");
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Verification of what was written after the CTRL write's OKAY
  // ---------------------------------------------------------------------------------------------------------
  function automatic bit context_verifies(logic [127:0] key, logic [63:0] hash_key, int id);
    logic [63:0] address;
    logic [63:0] mac_address;
    logic [255:0] mac_line;
    logic [63:0] mac;
    logic [511:0] ciphertext;
    address = CTX_BASE + 64'(64 * id);
    mac_address = MAC_BASE + 64'(8 * id);
    mac_line = peek_line(mac_address);
    mac = mac_line[8 * int'(mac_address[4:0]) +: 64];
    ciphertext = peek_block(address);
    for (int c = 1; c <= CONTEXT_COUNTER_MAX; c++) begin
      if (context_mac(key, hash_key, address, 56'(c), ciphertext) == mac) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit node_verifies(logic [127:0] key, logic [63:0] hash_key, logic [63:0] address);
    logic [511:0] node;
    node = peek_block(address);
    for (int c = 1; c <= NODE_COUNTER_MAX; c++) begin
      if (node_mac(key, hash_key, address, 56'(c), node) == node[511:448]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Returns the number of items written after after_cycle
  function automatic int check_written(longint after_cycle, logic [19:0] victim, logic [511:0] victim_plain);
    bit context_seen [int];
    bit node_seen [logic [63:0]];
    int items;
    items = 0;
    foreach (write_log[i]) begin
      logic [63:0] a = write_log[i].address;
      if (write_log[i].aw_cycle <= after_cycle) begin
        continue;
      end
      if (a >= CTX_BASE && a < CTX_BASE + CTX_SPAN) begin
        context_seen[int'((a - CTX_BASE) >> 6)] = 1'b1;
      end else if (a >= MAC_BASE && a < MAC_BASE + MAC_SPAN) begin
        int lane = 0;
        while (lane < 32 && !write_log[i].strobe[lane]) begin
          lane++;
        end
        context_seen[int'((a + 64'(lane) - MAC_BASE) >> 3)] = 1'b1;
      end else if (a >= TREE_BASE && a < TREE_BASE + TREE_SPAN) begin
        node_seen[a] = 1'b1;
      end else begin
        fail($sformatf("write to 0x%016h outside the three regions", a));
      end
    end
    foreach (context_seen[id]) begin
      items++;
      if (!context_verifies(key_old, hash_old, id)) begin
        fail($sformatf("context %05h written after the DISCARD does not verify under K and KH", id));
      end
      if (context_verifies('0, '0, id)) begin
        fail($sformatf("context %05h written after the DISCARD verifies under the all-zero keys", id));
      end
      if (new_keys_loaded && context_verifies(key_new, hash_new, id)) begin
        fail($sformatf("context %05h of the old tree written under the keys loaded after the DISCARD", id));
      end
      if (id == int'(victim)) begin
        for (int c = 1; c <= CONTEXT_COUNTER_MAX; c++) begin
          logic [63:0] address = CTX_BASE + 64'(64 * id);
          if ((peek_block(address) ^ keystream('0, address, 56'(c))) == victim_plain) begin
            fail($sformatf("victim %05h readable under the all-zero key, counter %0d", id, c));
          end
          if (new_keys_loaded && (peek_block(address) ^ keystream(key_new, address, 56'(c))) == victim_plain) begin
            fail($sformatf("victim %05h written under the new key, counter %0d", id, c));
          end
        end
      end
    end
    foreach (node_seen[a]) begin
      items++;
      if (!node_verifies(key_old, hash_old, a)) begin
        fail($sformatf("node 0x%016h written after the DISCARD does not verify under K and KH", a));
      end
      if (node_verifies('0, '0, a)) begin
        fail($sformatf("node 0x%016h written after the DISCARD verifies under the all-zero keys", a));
      end
      if (new_keys_loaded && node_verifies(key_new, hash_new, a)) begin
        fail($sformatf("node 0x%016h of the old tree written under the keys loaded after the DISCARD", a));
      end
    end
    return items;
  endfunction

  // Error registers: nothing counted, logged or flagged
  task automatic check_no_error();
    logic [31:0] value;
    read_register(REG_ERR_COUNT, value);
    if (value != 0) fail($sformatf("ERR_COUNT %0d", value));
    read_register(REG_ERR_INFO, value);
    if (value[31]) fail($sformatf("ERR_INFO 0x%08h: an error was logged", value));
    read_register(REG_IRQ_STATUS, value);
    if (value[1]) fail("IRQ_STATUS.ERROR set");
  endtask

  // No host read issued from from_cycle on, over the next cycles
  task automatic check_no_read_after(input longint from_cycle, input string what);
    repeat (1000) @(negedge clk);
    foreach (read_cycles[i]) begin
      if (read_cycles[i] >= from_cycle) begin
        fail($sformatf("%s: host read at cycle %0d, after STATUS.ENABLED read 0 at %0d", what, read_cycles[i],
                       from_cycle));
      end
    end
  endtask

  task automatic check_all_answered();
    wait_idle("end");
    if (open_count() != 0) fail($sformatf("%0d accepted requests not answered", open_count()));
    if (answered != accepted) fail($sformatf("%0d accepted, %0d answered", accepted, answered));
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Cases A and B
  // ---------------------------------------------------------------------------------------------------------
  task automatic case_victim(input bit load_new_keys);
    logic [19:0] ids [$];
    int sets [$];
    int victim_set;
    logic [19:0] victim;
    logic [511:0] victim_plain;
    logic [19:0] trigger;
    longint start;
    longint ok_cycle;
    longint disabled_cycle;
    int accepted_before;
    int written;
    int early_okay;
    logic [1:0] response;

    start_block();
    // Ten sets of four IDs under root counters 0 to 2, each updated and evicted
    while (sets.size() < 11) begin
      int s = int'($urandom % 128);
      bit known = 1'b0;
      foreach (sets[i]) if (sets[i] == s) known = 1'b1;
      if (!known) sets.push_back(s);
    end
    victim_set = sets.pop_back();
    foreach (sets[i]) begin
      for (int k = 0; k < 4; k++) begin
        ids.push_back(fresh_id(int'($urandom % 3), sets[i]));
      end
    end
    update_and_evict(ids);

    // The victim V under root counter 3, then three lookups that make it the set's tree-PLRU victim
    victim = fresh_id(3, victim_set);
    victim_plain = random_block();
    push(1'b1, victim, victim_plain);
    for (int k = 0; k < 3; k++) begin
      push(1'b0, fresh_id(int'($urandom % 3), victim_set), '0);
    end
    wait_idle("victim installed");

    // Slow writes; a lookup that misses in V's set starts V's write-back
    write_latency = 300;
    wready_percent = 3;
    aw_cycles.delete();
    trigger = fresh_id(int'($urandom % 3), victim_set);
    accepted_before = accepted;
    push(1'b0, trigger, '0);
    start = cycle;
    while (accepted == accepted_before || aw_cycles.size() == 0) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fail("no write address after the lookup in the victim's set");
        return;
      end
    end
    $display("first write address at cycle %0d, %0d cycles after the lookup was offered", aw_cycles[0],
             aw_cycles[0] - start);

    // DISCARD at the next register cycle
    write_expect(REG_CTRL, 32'h8, OKAY, "DISCARD");
    ok_cycle = cycle;
    early_okay = 0;
    if (load_new_keys) begin
      // A driver that does not wait: each protected write must be refused while the disable waits
      for (int w = 0; w < 4; w++) begin
        lite_write(REG_AES_KEY0 + 12'(4 * w), key_new[127 - 32 * w -: 32], response);
        if (response == OKAY) early_okay++;
      end
      lite_write(REG_HASH_KEY_LO, hash_new[31:0], response);
      if (response == OKAY) early_okay++;
      lite_write(REG_HASH_KEY_LO + 12'h4, hash_new[63:32], response);
      if (response == OKAY) early_okay++;
      for (int w = 0; w < 8; w++) begin
        lite_write(REG_ROOT0_LO + 12'(4 * w), 32'h0, response);
        if (response == OKAY) early_okay++;
      end
      if (early_okay != 0) begin
        new_keys_loaded = 1'b1;
      end
    end
    poll_status(STATUS_ENABLED, 32'h0, 400000, "DISCARD acts", disabled_cycle);
    if (load_new_keys) begin
      // The driver loads the new keys once ENABLED reads 0
      load_keys(key_new, hash_new, "new keys once disabled");
      new_keys_loaded = 1'b1;
      write_expect(REG_CTRL, 32'h1, OKAY, "enable under the new keys");
    end
    check_all_answered();
    written = check_written(ok_cycle, victim, victim_plain);
    check_no_error();
    $display("DISCARD answered at cycle %0d, ENABLED read 0 at cycle %0d; %0d items written after the OKAY;"
             , ok_cycle, disabled_cycle, written);
    if (load_new_keys) begin
      $display("protected writes answered OKAY before ENABLED read 0: %0d of 14", early_okay);
      if (early_okay != 0) fail($sformatf("%0d protected writes accepted while the disable waited", early_okay));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Cases C and D
  // ---------------------------------------------------------------------------------------------------------
  task automatic case_queue(input bit flush_first);
    logic [19:0] ids [$];
    int sets [$];
    longint start;
    longint ok_cycle;
    longint disabled_cycle;
    longint done_cycle;
    int accepted_before;

    start_block();
    while (sets.size() < 6) begin
      int s = int'($urandom % 128);
      bit known = 1'b0;
      foreach (sets[i]) if (sets[i] == s) known = 1'b1;
      if (!known) sets.push_back(s);
    end
    foreach (sets[i]) begin
      ids.push_back(fresh_id(int'($urandom % 4), sets[i]));
    end
    update_and_evict(ids);

    // Slow reads; four lookups of evicted IDs back to back
    read_latency = 40;
    accepted_before = accepted;
    for (int k = 0; k < 4; k++) begin
      push(1'b0, ids[k], '0);
    end
    start = cycle;
    while (accepted < accepted_before + 4) begin
      @(negedge clk);
      if (cycle - start > 10000) begin
        fail("the four lookups were not accepted");
        return;
      end
    end
    repeat (30) @(negedge clk);
    if (open_count() != 4) begin
      $display("note: %0d of the four lookups still open when the disable was written", open_count());
    end
    if (flush_first) begin
      write_expect(REG_CTRL, 32'h3, OKAY, "FLUSH");
      poll_status(STATUS_FLUSH_DONE, STATUS_FLUSH_DONE, 400000, "flush done", done_cycle);
      write_expect(REG_CTRL, 32'h0, OKAY, "disable after FLUSH_DONE");
    end else begin
      write_expect(REG_CTRL, 32'h8, OKAY, "DISCARD");
    end
    ok_cycle = cycle;
    poll_status(STATUS_ENABLED, 32'h0, 400000, "disable acts", disabled_cycle);
    check_no_read_after(disabled_cycle, "after the disable");
    check_all_answered();
    void'(check_written(ok_cycle, '1, '0));
    check_no_error();
    $display("disable answered at cycle %0d, ENABLED read 0 at cycle %0d; responses: %0d status 0, %0d status 1,"
             , ok_cycle, disabled_cycle, status_count[0], status_count[1]);
    $display("  %0d status 2, %0d status 3", status_count[2], status_count[3]);
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // ---------------------------------------------------------------------------------------------------------
  // Case E: one lookup of a cached, updated ID offered at each of 16 offsets around the DISCARD write. A
  // lookup that the port takes before it closes is served before the disable acts, with its context.
  // ---------------------------------------------------------------------------------------------------------
  localparam int OFFSETS = 16;

  task automatic case_offsets();
    int taken;
    start_block();
    taken = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      logic [19:0] id;
      int accepted_before;
      longint ok_cycle;
      longint disabled_cycle;
      longint start;
      logic [1:0] response;
      if (offset > 0) begin
        key_old = {$urandom, $urandom, $urandom, $urandom};
        hash_old = {$urandom, $urandom} | 64'h1;
        load_keys(key_old, hash_old, "keys after a DISCARD");
        write_expect(REG_CTRL, 32'h1, OKAY, "enable again");
      end
      id = fresh_id(int'($urandom % 4), int'($urandom % 128));
      push(1'b1, id, random_block());
      wait_idle("update before the offset lookup");
      // The DISCARD is offered at the next register cycle, two clk cycles on; the lookup enters the queue
      // offset cycles from now
      lite_edge();
      accepted_before = accepted;
      delayed_request.op = 1'b0;
      delayed_request.id = id;
      delayed_request.data = '0;
      delayed_cycle = cycle + longint'(offset);
      lite_write(REG_CTRL, 32'h8, response);
      if (response !== OKAY) fail($sformatf("offset %0d: DISCARD answered %0d", offset, response));
      ok_cycle = cycle;
      poll_status(STATUS_ENABLED, 32'h0, 400000, "DISCARD acts", disabled_cycle);
      // A lookup that the closed port did not take is withdrawn
      repeat (2) @(negedge clk);
      to_send.delete();
      start = cycle;
      while (open_count() > 0 && cycle - start < 100000) begin
        @(negedge clk);
      end
      if (accepted > accepted_before) taken++;
      $display("offset %0d: lookup %s, DISCARD answered at cycle %0d, ENABLED read 0 at cycle %0d", offset,
               accepted > accepted_before ? "taken" : "not taken", ok_cycle, disabled_cycle);
      // The cache was invalidated and the root cleared: every context now reads as zeros
      model.delete();
    end
    if (taken == 0 || taken == OFFSETS) begin
      fail($sformatf("%0d of %0d offset lookups taken: the offsets did not reach the edge of the disable", taken,
                     OFFSETS));
    end
    check_all_answered();
    check_no_error();
  endtask

  task automatic finish();
    $display("case %s, AES_ENGINES %0d: %0d requests accepted, %0d answered, %0d errors", case_name, ENGINES,
             accepted, answered, errors);
    if (errors == 0) begin
      $display("DISABLE PASS");
    end else begin
      $display("DISABLE FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      "A": case_victim(1'b0);
      "B": case_victim(1'b1);
      "C": case_queue(1'b0);
      "D": case_queue(1'b1);
      "E": case_offsets();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    finish();
  end

  // Watchdog: a run that does not end counts as a failure
  initial begin
    #5ms;
    fail($sformatf("time-out: %0d to send, %0d open, memory: %0d reads, %0d write addresses, %0d write responses, %0d beats, bvalid %0d bready %0d, head %0d",
                   to_send.size(), open_count(), reads.size(), write_addresses.size(), b_ready_cycles.size(), beat_count, bvalid, bready, b_ready_cycles.size() > 0 ? b_ready_cycles[0] : -1));
    finish();
  end

endmodule
