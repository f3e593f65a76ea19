// Sequencer unit bench

`timescale 1ns / 1ps

module vi_seq_tb;

  import vi_seq_tb_pkg::*;

  parameter int AES_ENGINES = 2;

  localparam logic [2:0] CMD_INSTALL = 3'd1;
  localparam logic [2:0] CMD_END_OK = 3'd2;
  localparam logic [2:0] CMD_END_ERROR = 3'd3;
  localparam logic [2:0] CMD_READ_SLOT = 3'd4;
  localparam logic [2:0] CMD_CLEAN_SLOT = 3'd5;

  // Configuration; the low words of the bases make every address sum carry into bit 32
  localparam logic [127:0] AES_KEY = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [63:0]  HASH_KEY = 64'h9e3779b97f4a7c15;
  localparam logic [63:0]  CTX_BASE = 64'h000000ff_fffff000;
  localparam logic [63:0]  MAC_BASE = 64'h00000123_fffffff8;
  localparam logic [63:0]  TREE_BASE = 64'h00000200_fff00000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic rst_active;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    rst_active <= !rst_n;
    cycle <= cycle + 1;
  end

  // Sequencer ports
  logic         op_start;
  logic [19:0]  op_id;
  logic         op_update;
  logic [511:0] op_data;
  logic [1:0]   op_way;
  logic         op_victim_valid;
  logic         op_victim_dirty;
  logic [12:0]  op_victim_tag;
  logic [511:0] op_line;
  logic         cmd_valid;
  logic [2:0]   cmd_kind;
  logic [8:0]   cmd_slot;
  logic [12:0]  cmd_tag;
  logic         cmd_dirty;
  logic         cmd_write_data;
  logic [1:0]   cmd_status;
  logic [511:0] cmd_line;
  logic         cmd_ready;
  logic         slot_rsp_valid;
  logic [511:0] slot_line;
  logic [12:0]  slot_tag;
  logic         slot_valid;
  logic         slot_dirty;
  logic         pipe_idle;
  logic         dirty_any;
  logic [8:0]   dirty_slot;
  logic         pipe_invalidate;
  logic [223:0] root_counters;
  logic         flush_start;
  logic         invalidate;
  logic         root_write;
  logic [1:0]   root_index;
  logic [55:0]  root_value;
  logic         flush_busy;
  logic         flush_end;
  logic         flush_ok;
  logic         error_valid;
  logic [2:0]   error_kind;
  logic [63:0]  error_addr;
  logic         seq_idle;

  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  vi_seq #(
    .AES_ENGINES (AES_ENGINES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_active      (rst_active),
    .scan_en         (1'b0),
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
    .cmd_kind        (cmd_kind),
    .cmd_slot        (cmd_slot),
    .cmd_tag         (cmd_tag),
    .cmd_dirty       (cmd_dirty),
    .cmd_write_data  (cmd_write_data),
    .cmd_status      (cmd_status),
    .cmd_line        (cmd_line),
    .cmd_ready       (cmd_ready),
    .slot_rsp_valid  (slot_rsp_valid),
    .slot_line       (slot_line),
    .slot_tag        (slot_tag),
    .slot_valid      (slot_valid),
    .slot_dirty      (slot_dirty),
    .pipe_idle       (pipe_idle),
    .dirty_any       (dirty_any),
    .dirty_slot      (dirty_slot),
    .pipe_invalidate (pipe_invalidate),
    .enable          (1'b1),
    .aes_key         (AES_KEY),
    .hash_key        (HASH_KEY),
    .ctx_base        (CTX_BASE),
    .mac_base        (MAC_BASE),
    .tree_base       (TREE_BASE),
    .root_counters   (root_counters),
    .flush_start     (flush_start),
    .invalidate      (invalidate),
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
    .m_axi_bid       (4'd0),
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
    .m_axi_rid       (4'd0),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Address map
  function automatic logic [63:0] context_address(logic [19:0] id);
    return CTX_BASE + {38'd0, id, 6'd0};
  endfunction

  function automatic logic [63:0] mac_address(logic [19:0] id);
    return MAC_BASE + {41'd0, id, 3'd0};
  endfunction

  function automatic logic [63:0] level_offset(int level);
    case (level)
      1: return 64'h000000;
      2: return 64'h800000;
      3: return 64'h900000;
      4: return 64'h920000;
      5: return 64'h924000;
      default: return 64'h924800;
    endcase
  endfunction

  function automatic logic [63:0] node_address(int level, int index);
    return TREE_BASE + level_offset(level) + 64'(index) * 64;
  endfunction

  // Host memory, 32-byte lines; a line never written reads as a pattern of its address
  logic [255:0] memory [logic [58:0]];
  bit           read_error_lines [logic [58:0]];
  bit           write_error_lines [logic [58:0]];
  bit           fail_node_writes = 1'b0;

  function automatic logic [255:0] memory_line(logic [58:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return {8{line[31:0] ^ 32'h5a0f3c96}};
  endfunction

  function automatic logic [511:0] memory_block(logic [63:0] addr);
    return {memory_line(addr[63:5] + 59'd1), memory_line(addr[63:5])};
  endfunction

  // Reference state: host writes per address, context data held by the pipe
  int           write_counts [logic [63:0]];
  logic [511:0] golden [logic [19:0]];
  logic [511:0] last_ciphertext [logic [19:0]];
  logic [55:0]  root [4];
  int           reads_in_op;
  int           writes_in_op;
  int           context_reads_in_op;
  int           write_checks;

  function automatic int write_count(logic [63:0] addr);
    return write_counts.exists(addr) ? write_counts[addr] : 0;
  endfunction

  function automatic logic [511:0] golden_data(logic [19:0] id);
    return golden.exists(id) ? golden[id] : 512'd0;
  endfunction

  assign root_counters = {root[3], root[2], root[1], root[0]};

  // Check a context, MAC or node write as it is formed
  function automatic void check_write(logic [63:0] addr, logic [511:0] data, logic [63:0] strobes);
    logic [63:0] offset;
    if ((addr >= CTX_BASE) && (addr < CTX_BASE + 64'h4000000)) begin
      logic [19:0] id = 20'((addr - CTX_BASE) >> 6);
      int count;
      write_counts[addr] = write_count(addr) + 1;
      count = write_counts[addr];
      last_ciphertext[id] = data;
      check((data ^ keystream(AES_KEY, addr, 56'(count))) == golden_data(id),
            $sformatf("context %h written with counter %0d decrypts to its data", id, count));
      write_checks++;
    end else if ((addr >= MAC_BASE - 64'd24) && (addr < MAC_BASE + 64'h800000)) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (strobes[8*lane +: 8] == 8'hff) begin
          logic [63:0] mac_addr = {addr[63:5], 5'd0} + 64'(8 * lane);
          logic [19:0] id = 20'((mac_addr - MAC_BASE) >> 3);
          logic [63:0] caddr = context_address(id);
          check(data[64*lane +: 64] == context_mac(AES_KEY, HASH_KEY, caddr,
                                                   56'(write_count(caddr)), last_ciphertext[id]),
                $sformatf("MAC of context %h verifies", id));
          write_checks++;
        end
      end
      check(strobes[63:32] == 32'd0 && $countones(strobes[31:0]) == 8,
            "MAC write strobes eight lanes");
    end else begin
      int level = 0;
      int index;
      int count;
      offset = addr - TREE_BASE;
      for (int k = 1; k <= 6; k++) begin
        if (offset >= level_offset(k)) begin
          level = k;
        end
      end
      index = int'((offset - level_offset(level)) >> 6);
      check((level != 0) && (offset < 64'h924900), $sformatf("write to %h is in the tree", addr));
      write_counts[addr] = write_count(addr) + 1;
      count = write_counts[addr];
      for (int c = 0; c < 8; c++) begin
        logic [63:0] child = (level == 1) ? context_address(20'(8 * index + c)) :
                             node_address(level - 1, 8 * index + c);
        check(data[56*c +: 56] == 56'(write_count(child)),
              $sformatf("node (%0d, %0d) counter %0d counts the writes of its child",
                        level, index, c));
      end
      check(data[511:448] == node_mac(AES_KEY, HASH_KEY, addr, 56'(count), data),
            $sformatf("node (%0d, %0d) written with counter %0d verifies", level, index, count));
      write_checks++;
    end
  endfunction

  // NoC memory model: random latency, in-order responses, data lands with the response
  typedef struct {
    logic [63:0] addr;
    int          beats;
    longint      due;
  } read_t;

  typedef struct {
    logic [63:0]  addr;
    logic [511:0] data;
    logic [63:0]  strobes;
    int           beats;
    longint       due;
  } write_t;

  read_t        read_queue [$];
  logic [63:0]  aw_queue [$];
  int           aw_beats [$];
  logic [511:0] w_data;
  logic [63:0]  w_strobes;
  int           w_count;
  logic [511:0] w_done_data [$];
  logic [63:0]  w_done_strobes [$];
  write_t       b_queue [$];
  int           read_beat;
  int           max_latency = 40;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rdata <= '0;
      m_axi_rresp <= '0;
      m_axi_rlast <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_bresp <= '0;
      read_queue.delete();
      aw_queue.delete();
      aw_beats.delete();
      w_done_data.delete();
      w_done_strobes.delete();
      b_queue.delete();
      w_count = 0;
      read_beat = 0;
    end else begin

      // Read address
      if (m_axi_arvalid && m_axi_arready) begin
        read_t request;
        request.addr = m_axi_araddr;
        request.beats = int'(m_axi_arlen) + 1;
        request.due = cycle + longint'($urandom_range(max_latency, 2));
        read_queue.push_back(request);
        reads_in_op++;
        if ((m_axi_araddr >= CTX_BASE) && (m_axi_araddr < CTX_BASE + 64'h4000000)) begin
          context_reads_in_op++;
        end
        check((m_axi_arsize == 3'b101) && (m_axi_arburst == 2'b01) && (m_axi_arid == 4'd0),
              "read uses ID 0, INCR, 32 bytes");
      end
      m_axi_arready <= $urandom_range(3, 0) != 0;

      // Read data
      if (m_axi_rvalid && m_axi_rready) begin
        read_beat++;
        if (read_beat == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end
      end
      if ((!m_axi_rvalid || m_axi_rready) && (read_queue.size() != 0) &&
          (read_queue[0].due <= cycle) && ($urandom_range(3, 0) != 0)) begin
        logic [58:0] line;
        line = read_queue[0].addr[63:5] + 59'(read_beat);
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= memory_line(line);
        m_axi_rresp <= read_error_lines.exists(line) ? 2'b10 : 2'b00;
        m_axi_rlast <= read_beat == read_queue[0].beats - 1;
      end else if (m_axi_rready) begin
        m_axi_rvalid <= 1'b0;
      end

      // Write address and data
      if (m_axi_awvalid && m_axi_awready) begin
        aw_queue.push_back(m_axi_awaddr);
        aw_beats.push_back(int'(m_axi_awlen) + 1);
        check((m_axi_awsize == 3'b101) && (m_axi_awburst == 2'b01) && (m_axi_awid == 4'd0),
              "write uses ID 0, INCR, 32 bytes");
      end
      m_axi_awready <= $urandom_range(3, 0) != 0;
      if (m_axi_wvalid && m_axi_wready) begin
        w_data[256*w_count +: 256] = m_axi_wdata;
        w_strobes[32*w_count +: 32] = m_axi_wstrb;
        w_count++;
        if (m_axi_wlast) begin
          w_done_data.push_back(w_data);
          w_done_strobes.push_back(w_strobes);
          w_data = '0;
          w_strobes = '0;
          w_count = 0;
        end
      end
      m_axi_wready <= $urandom_range(3, 0) != 0;

      // A write is formed once its address and all its beats have come
      if ((aw_queue.size() != 0) && (w_done_data.size() != 0)) begin
        write_t write;
        write.addr = aw_queue.pop_front();
        write.beats = aw_beats.pop_front();
        write.data = w_done_data.pop_front();
        write.strobes = w_done_strobes.pop_front();
        write.due = cycle + longint'($urandom_range(max_latency, 2));
        b_queue.push_back(write);
        writes_in_op++;
        check_write(write.addr, write.data, write.strobes);
      end

      // Write response; the data lands in memory when the response is sent
      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
      end else if (!m_axi_bvalid && (b_queue.size() != 0) && (b_queue[0].due <= cycle)) begin
        write_t write;
        bit     error;
        write = b_queue.pop_front();
        error = write_error_lines.exists(write.addr[63:5]) ||
                (fail_node_writes && (write.addr >= TREE_BASE) && (write.addr < TREE_BASE + 64'h924900));
        m_axi_bvalid <= 1'b1;
        m_axi_bresp <= error ? 2'b10 : 2'b00;
        if (!error) begin
          for (int beat = 0; beat < write.beats; beat++) begin
            logic [58:0]  line;
            logic [255:0] value;
            line = write.addr[63:5] + 59'(beat);
            value = memory_line(line);
            for (int b = 0; b < 32; b++) begin
              if (write.strobes[32*beat + b]) begin
                value[8*b +: 8] = write.data[256*beat + 8*b +: 8];
              end
            end
            memory[line] = value;
          end
        end
      end
    end
  end

  // Pipe stand-in: slot state and command service
  logic         slots_valid [512];
  logic         slots_dirty [512];
  logic [12:0]  slots_tag [512];
  logic [511:0] slots_data [512];
  bit           op_busy = 1'b0;
  bit           op_finished;
  logic [1:0]   op_status;
  logic [511:0] op_response;
  int           slot_response_delay;
  logic [8:0]   slot_response_slot;

  always @(posedge clk) begin
    if (rst_active) begin
      cmd_ready <= 1'b0;
      slot_rsp_valid <= 1'b0;
      slot_response_delay = 0;
    end else begin
      cmd_ready <= 1'b0;
      slot_rsp_valid <= 1'b0;
      if (slot_response_delay > 0) begin
        slot_response_delay--;
        if (slot_response_delay == 0) begin
          slot_rsp_valid <= 1'b1;
          slot_line <= slots_data[slot_response_slot];
          slot_tag <= slots_tag[slot_response_slot];
          slot_valid <= slots_valid[slot_response_slot];
          slot_dirty <= slots_dirty[slot_response_slot];
        end
      end
      if (cmd_valid && !cmd_ready && ($urandom_range(1, 0) == 1)) begin
        cmd_ready <= 1'b1;
        case (cmd_kind)
          CMD_INSTALL: begin
            check(cmd_slot == {op_id[6:0], op_way}, "install goes to the operation's slot");
            check(cmd_tag == op_id[19:7], "install carries the operation's tag");
            check(cmd_dirty == op_update, "install is dirty exactly for an update");
            check(cmd_line == (op_update ? op_data : golden_data(op_id)),
                  $sformatf("install of %h carries its context", op_id));
            slots_valid[cmd_slot] = 1'b1;
            slots_dirty[cmd_slot] = cmd_dirty;
            slots_tag[cmd_slot] = cmd_tag;
            if (cmd_write_data) begin
              slots_data[cmd_slot] = cmd_line;
            end
          end
          CMD_END_OK: begin
            op_status = 2'd1;
            op_response = op_update ? 512'd0 : slots_data[{op_id[6:0], op_way}];
            if (op_update) begin
              golden[op_id] = op_data;
            end
            op_finished = 1'b1;
          end
          CMD_END_ERROR: begin
            op_status = cmd_status;
            op_response = 512'd0;
            op_finished = 1'b1;
          end
          CMD_READ_SLOT: begin
            slot_response_delay = 2;
            slot_response_slot = cmd_slot;
          end
          CMD_CLEAN_SLOT: begin
            slots_dirty[cmd_slot] = 1'b0;
          end
          default: begin
            check(1'b0, "known command kind");
          end
        endcase
      end
    end
  end

  // Dirty summary, registered as in the pipe
  always @(posedge clk) begin
    logic       found;
    logic [8:0] lowest;
    found = 1'b0;
    lowest = '0;
    for (int s = 511; s >= 0; s--) begin
      if (slots_valid[s] && slots_dirty[s]) begin
        found = 1'b1;
        lowest = 9'(s);
      end
    end
    dirty_any <= found;
    dirty_slot <= lowest;
    pipe_idle <= !op_busy;
  end

  // Register stand-in: root counters and the error log
  int           errors_logged = 0;
  logic [2:0]   last_error_kind;
  logic [63:0]  last_error_addr;
  bit           flush_ended;
  bit           flush_result;

  always @(posedge clk) begin
    if (rst_active) begin
      for (int j = 0; j < 4; j++) begin
        root[j] <= '0;
      end
    end else begin
      if (root_write) begin
        check(root_value == root[root_index] + 56'd1, "root counter steps by one");
        root[root_index] <= root_value;
      end
      if (error_valid) begin
        errors_logged++;
        last_error_kind = error_kind;
        last_error_addr = error_addr;
      end
      if (flush_end) begin
        flush_ended = 1'b1;
        flush_result = flush_ok;
      end
    end
  end

  // Fill crypto time: from the leaf counter load to the end of the fill's AES job
  longint counter_known;
  longint fill_crypto_cycles;
  bit     fill_job;
  bit     job_done_before;

  always @(posedge clk) begin
    if (dut.state.name() == "S_FILL_COUNTER") begin
      counter_known = cycle;
      fill_crypto_cycles = 0;
    end
    if ((dut.state.name() == "S_FILL_BRANCH") && dut.job_start) begin
      fill_job = 1'b1;
    end
    if (dut.job_done && !job_done_before && fill_job) begin
      fill_crypto_cycles = cycle - counter_known;
      fill_job = 1'b0;
    end
    job_done_before = dut.job_done;
  end

  // Operation through the sequencer, as the pipe starts it at S3
  task automatic run_op(input logic [19:0] id, input bit update, input logic [511:0] data,
                        input logic [1:0] way);
    logic [8:0] slot = {id[6:0], way};
    longint start;
    @(posedge clk);
    #1;
    op_busy = 1'b1;
    op_finished = 1'b0;
    reads_in_op = 0;
    writes_in_op = 0;
    context_reads_in_op = 0;
    op_start = 1'b1;
    op_id = id;
    op_update = update;
    op_data = data;
    op_way = way;
    op_victim_valid = slots_valid[slot];
    op_victim_dirty = slots_dirty[slot];
    op_victim_tag = slots_tag[slot];
    op_line = slots_data[slot];
    @(posedge clk);
    #1;
    op_start = 1'b0;
    op_line = '0;
    start = cycle;
    while (!op_finished && (cycle - start < 100000)) begin
      @(posedge clk);
    end
    check(op_finished, $sformatf("operation on %h ends", id));
    if (!op_finished) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
    @(posedge clk);
    op_busy = 1'b0;
  endtask

  // Update hit in the pipe: the slot becomes dirty with new data
  task automatic update_hit(input logic [19:0] id, input logic [1:0] way, input logic [511:0] data);
    logic [8:0] slot = {id[6:0], way};
    check(slots_valid[slot] && (slots_tag[slot] == id[19:7]), $sformatf("%h is cached", id));
    slots_dirty[slot] = 1'b1;
    slots_data[slot] = data;
    golden[id] = data;
  endtask

  task automatic run_flush(output bit ok);
    longint start;
    @(posedge clk);
    #1;
    flush_ended = 1'b0;
    flush_start = 1'b1;
    @(posedge clk);
    #1;
    flush_start = 1'b0;
    start = cycle;
    while (!flush_ended && (cycle - start < 400000)) begin
      @(posedge clk);
    end
    check(flush_ended, "flush ends");
    ok = flush_result;
    repeat (2) @(posedge clk);
  endtask

  task automatic invalidate_all();
    @(posedge clk);
    #1;
    invalidate = 1'b1;
    @(posedge clk);
    #1;
    invalidate = 1'b0;
    for (int s = 0; s < 512; s++) begin
      slots_valid[s] = 1'b0;
      slots_dirty[s] = 1'b0;
    end
  endtask

  // Walk host memory from the root to a context and check it
  function automatic void check_chain(logic [19:0] id);
    logic [55:0]  parent_counter = root[id >> 18];
    logic [511:0] node_data;
    logic [63:0]  addr;
    logic [511:0] ciphertext;
    bit           chain_ok = 1'b1;
    for (int level = 6; level >= 1; level--) begin
      int index = int'(id >> (3 * level));
      addr = node_address(level, index);
      if (parent_counter == 0) begin
        node_data = '0;
      end else begin
        node_data = memory_block(addr);
        if (node_data[511:448] != node_mac(AES_KEY, HASH_KEY, addr, parent_counter, node_data)) begin
          chain_ok = 1'b0;
        end
      end
      parent_counter = node_data[56*((id >> (3 * (level - 1))) & 7) +: 56];
    end
    addr = context_address(id);
    if (parent_counter == 0) begin
      check(golden_data(id) == 512'd0, $sformatf("context %h with a zero counter is zero", id));
    end else begin
      logic [63:0] mac_addr = mac_address(id);
      logic [255:0] mac_line = memory_line(mac_addr[63:5]);
      logic [63:0] stored_mac = mac_line[64*mac_addr[4:3] +: 64];
      ciphertext = memory_block(addr);
      check(stored_mac == context_mac(AES_KEY, HASH_KEY, addr, parent_counter, ciphertext),
            $sformatf("context %h MAC in memory verifies", id));
      check((ciphertext ^ keystream(AES_KEY, addr, parent_counter)) == golden_data(id),
            $sformatf("context %h in memory decrypts to its data", id));
    end
    check(chain_ok, $sformatf("tree nodes above %h verify", id));
  endfunction

  // Counter-cache invariant over all slots: parent cached or root, child counts exact
  function automatic void check_counter_cache();
    for (int s = 0; s < 64; s++) begin
      if (dut.u_ctr_cache.tag_valid[s]) begin
        int children = 0;
        bit parent = dut.u_ctr_cache.tag_levels[s] == 3'd6;
        for (int p = 0; p < 64; p++) begin
          if (dut.u_ctr_cache.tag_valid[p] &&
              (dut.u_ctr_cache.tag_levels[p] == dut.u_ctr_cache.tag_levels[s] + 3'd1) &&
              (dut.u_ctr_cache.tag_indexes[p] == (dut.u_ctr_cache.tag_indexes[s] >> 3))) begin
            parent = 1'b1;
          end
          if (dut.u_ctr_cache.tag_valid[p] &&
              (dut.u_ctr_cache.tag_levels[p] + 3'd1 == dut.u_ctr_cache.tag_levels[s]) &&
              ((dut.u_ctr_cache.tag_indexes[p] >> 3) == dut.u_ctr_cache.tag_indexes[s])) begin
            children++;
          end
        end
        check(parent, $sformatf("counter cache slot %0d has its parent", s));
        check(int'(dut.u_ctr_cache.tag_counts[s]) == children,
              $sformatf("counter cache slot %0d counts its children", s));
      end
    end
  endfunction

  function automatic void flip_bit(logic [58:0] line, int bit_index);
    logic [255:0] value = memory_line(line);
    value[bit_index] = !value[bit_index];
    memory[line] = value;
  endfunction

  function automatic logic [511:0] pattern(int seed);
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = 32'(seed) * 32'h01000193 ^ 32'(w) * 32'h9e3779b9;
    end
    return value;
  endfunction

  function automatic int valid_nodes();
    return $countones(dut.u_ctr_cache.tag_valid);
  endfunction

  // Tests
  localparam logic [19:0] ID_A = 20'h12345;
  localparam logic [19:0] ID_B = 20'h0a5c5;
  localparam logic [19:0] ID_C = 20'h7f145;

  initial begin
    bit            ok;
    logic [19:0]   spread [48];
    logic [19:0]   other [48];
    int            evictions_seen;
    int            dirty_evictions;
    logic [63:0]   addr;

    op_start = 1'b0;
    op_id = '0;
    op_update = 1'b0;
    op_data = '0;
    op_way = '0;
    op_victim_valid = 1'b0;
    op_victim_dirty = 1'b0;
    op_victim_tag = '0;
    op_line = '0;
    flush_start = 1'b0;
    invalidate = 1'b0;
    slot_line = '0;
    slot_tag = '0;
    slot_valid = 1'b0;
    slot_dirty = 1'b0;
    for (int s = 0; s < 512; s++) begin
      slots_valid[s] = 1'b0;
      slots_dirty[s] = 1'b0;
      slots_tag[s] = '0;
      slots_data[s] = '0;
    end
    write_checks = 0;
    if ($test$plusargs("latency_short")) begin
      max_latency = 4;
    end

    // Bench AES against FIPS 197, Appendix C.1
    init_sbox();
    check(aes128(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff) ==
          128'h69c4e0d86a7b0430d8cdb78070b4c55a, "bench AES-128 matches FIPS 197 C.1");

    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("test clean_fill: lookup of a never-written context from an empty counter cache");
    run_op(ID_A, 1'b0, '0, 2'd0);
    check(op_status == 2'd1, "clean fill answers status 1");
    check(op_response == 512'd0, "never-written context reads as zeros");
    check(reads_in_op == 0, $sformatf("zero root means no host read (%0d reads)", reads_in_op));
    check(valid_nodes() == 6, $sformatf("walk cached six nodes (%0d)", valid_nodes()));
    check(slots_valid[{ID_A[6:0], 2'd0}] && !slots_dirty[{ID_A[6:0], 2'd0}],
          "slot installed clean");
    check_counter_cache();

    $display("test update_miss: update of a new context installs it dirty without the NoC");
    run_op(ID_B, 1'b1, pattern(1), 2'd1);
    check(op_status == 2'd1, "update miss answers status 1");
    check((reads_in_op == 0) && (writes_in_op == 0), "update miss uses no NoC transaction");
    check(slots_dirty[{ID_B[6:0], 2'd1}], "updated slot is dirty");

    $display("test dirty_eviction: lookup that evicts the dirty context");
    run_op(ID_C, 1'b0, '0, 2'd1);
    check(op_status == 2'd1, "fill with dirty victim answers status 1");
    check(op_response == 512'd0, "new context reads as zeros");
    check(writes_in_op == 2, $sformatf("victim written as context and MAC (%0d writes)",
                                       writes_in_op));
    check(write_count(context_address(ID_B)) == 1, "victim written once");
    check(context_reads_in_op == 0, "no context read for a zero counter");

    $display("test fill_after_eviction: lookup of the written-back context verifies");
    run_op(ID_B, 1'b0, '0, 2'd2);
    check(op_status == 2'd1, "fill answers status 1");
    check(op_response == pattern(1), "fill returns the written-back context");
    check(reads_in_op == 2, $sformatf("fill reads context and MAC only (%0d reads)", reads_in_op));
    $display("FIGURE fill_crypto_cycles %0d (AES_ENGINES %0d)", fill_crypto_cycles, AES_ENGINES);
    check((fill_crypto_cycles > 0) && (fill_crypto_cycles <= 40 * (3 - AES_ENGINES)),
          $sformatf("fill crypto takes %0d cycles", fill_crypto_cycles));

    $display("test node_evictions: 40 write-backs across the tree overflow the counter cache");
    for (int k = 0; k < 40; k++) begin
      spread[k] = {13'((k * 13'h0b37) ^ (k << 8)), 7'(3 * k + 1)};
      other[k] = {spread[k][19:7] ^ 13'h1555, spread[k][6:0]};
    end
    evictions_seen = 0;
    for (int k = 0; k < 40; k++) begin
      run_op(spread[k], 1'b1, pattern(100 + k), 2'd3);
      check(op_status == 2'd1, $sformatf("update %h answers status 1", spread[k]));
      run_op(other[k], 1'b0, '0, 2'd3);
      check(op_status == 2'd1, $sformatf("eviction of %h answers status 1", spread[k]));
      check(op_response == golden_data(other[k]), $sformatf("lookup %h returns its data",
                                                             other[k]));
      if (writes_in_op > 2) begin
        evictions_seen++;
      end
    end
    check(valid_nodes() == 64, $sformatf("counter cache full (%0d)", valid_nodes()));
    check(evictions_seen > 0, $sformatf("dirty nodes written back (%0d operations)",
                                        evictions_seen));
    check_counter_cache();

    $display("test refetch: lookups fetch evicted leaves back from the host and verify them");
    for (int k = 0; k < 40; k++) begin
      run_op(spread[k], 1'b0, '0, 2'd2);
      check(op_status == 2'd1, $sformatf("refetch %h answers status 1", spread[k]));
      check(op_response == golden_data(spread[k]), $sformatf("refetch %h returns its data",
                                                              spread[k]));
    end
    check_counter_cache();

    $display("test flush: every dirty context and node goes to the host");
    for (int k = 0; k < 8; k++) begin
      update_hit(spread[k], 2'd2, pattern(200 + k));
    end
    run_flush(ok);
    check(ok, "flush ends with flush_ok");
    check(!dirty_any, "no dirty context after the flush");
    check((dut.u_ctr_cache.tag_dirty & dut.u_ctr_cache.tag_valid) == 64'd0,
          "no dirty node after the flush");
    for (int j = 0; j < 4; j++) begin
      check(root[j] == 56'(write_count(node_address(6, j))),
            $sformatf("root %0d counts the writes of node (6, %0d)", j, j));
    end
    for (int k = 0; k < 40; k++) begin
      check_chain(spread[k]);
    end
    check_chain(ID_B);

    $display("test walk_six_levels: empty counter cache, every node read and verified");
    invalidate_all();
    check(valid_nodes() == 0, "invalidate empties the counter cache");
    run_op(spread[3], 1'b0, '0, 2'd0);
    check(op_status == 2'd1, "six-level walk answers status 1");
    check(op_response == golden_data(spread[3]), "six-level walk returns the context");
    check(reads_in_op == 8, $sformatf("six nodes, context and MAC read (%0d reads)",
                                      reads_in_op));
    dirty_evictions = 0;
    for (int k = 0; k < 40; k++) begin
      if (k != 3) begin
        run_op(spread[k], 1'b0, '0, 2'd0);
        check(op_status == 2'd1, $sformatf("walk for %h answers status 1", spread[k]));
        check(op_response == golden_data(spread[k]), $sformatf("walk for %h returns its data",
                                                                spread[k]));
      end
      update_hit(spread[k], 2'd0, pattern(300 + k));
      run_op(other[k], 1'b0, '0, 2'd0);
      check(op_status == 2'd1, $sformatf("eviction of %h after refetch answers status 1",
                                         spread[k]));
      if (writes_in_op > 2) begin
        dirty_evictions++;
      end
    end
    check(dirty_evictions > 0, $sformatf("walks with reads evicted dirty nodes (%0d)",
                                         dirty_evictions));
    check_counter_cache();
    run_flush(ok);
    check(ok, "second flush ends with flush_ok");
    for (int k = 0; k < 40; k++) begin
      check_chain(spread[k]);
    end

    $display("test tampered_context: a flipped ciphertext bit gives status 2");
    addr = context_address(spread[5]);
    flip_bit(addr[63:5] + 59'd1, 17);
    run_op(spread[5], 1'b0, '0, 2'd1);
    check(op_status == 2'd2, $sformatf("tampered context answers status 2 (%0d)", op_status));
    check((last_error_kind == 3'd1) && (last_error_addr == addr),
          "error log holds context MAC and its address");
    check(!slots_valid[{spread[5][6:0], 2'd1}] || (slots_tag[{spread[5][6:0], 2'd1}] !=
          spread[5][19:7]), "nothing installed");
    flip_bit(addr[63:5] + 59'd1, 17);
    run_op(spread[5], 1'b0, '0, 2'd1);
    check((op_status == 2'd1) && (op_response == golden_data(spread[5])),
          "restored context verifies again");

    $display("test tampered_node: a flipped node bit gives status 2");
    run_flush(ok);
    invalidate_all();
    addr = node_address(2, int'(spread[9] >> 6));
    flip_bit(addr[63:5], 3);
    run_op(spread[9], 1'b0, '0, 2'd1);
    check(op_status == 2'd2, $sformatf("tampered node answers status 2 (%0d)", op_status));
    check((last_error_kind == 3'd2) && (last_error_addr == addr),
          "error log holds node MAC and its address");
    check_counter_cache();
    flip_bit(addr[63:5], 3);
    run_op(spread[9], 1'b0, '0, 2'd1);
    check((op_status == 2'd1) && (op_response == golden_data(spread[9])),
          "restored node verifies again");

    $display("test read_error: SLVERR on a context read gives status 3");
    addr = context_address(spread[11]);
    read_error_lines[addr[63:5]] = 1'b1;
    run_op(spread[11], 1'b0, '0, 2'd1);
    check(op_status == 2'd3, $sformatf("read error answers status 3 (%0d)", op_status));
    check((last_error_kind == 3'd3) && (last_error_addr == addr),
          "error log holds read error and its address");
    read_error_lines.delete();
    run_op(spread[11], 1'b0, '0, 2'd1);
    check((op_status == 2'd1) && (op_response == golden_data(spread[11])),
          "retry after the read error verifies");

    $display("test write_error: SLVERR on a victim write gives status 3 and keeps it dirty");
    update_hit(spread[11], 2'd1, pattern(400));
    addr = context_address(spread[11]);
    write_error_lines[addr[63:5]] = 1'b1;
    run_op(other[11], 1'b0, '0, 2'd1);
    check(op_status == 2'd3, $sformatf("write error answers status 3 (%0d)", op_status));
    check((last_error_kind == 3'd4) && (last_error_addr == addr),
          "error log holds write error and its address");
    check(slots_valid[{spread[11][6:0], 2'd1}] && slots_dirty[{spread[11][6:0], 2'd1}],
          "victim stays valid and dirty");
    write_error_lines.delete();
    run_op(other[11], 1'b0, '0, 2'd1);
    check(op_status == 2'd1, "retry of the eviction succeeds");
    run_op(spread[11], 1'b0, '0, 2'd2);
    check((op_status == 2'd1) && (op_response == pattern(400)),
          "context written after the retry verifies");

    $display("test flush_failure: SLVERR on a node write ends the flush with a failure");
    update_hit(spread[11], 2'd2, pattern(401));
    run_op(other[11], 1'b0, '0, 2'd2);
    check(op_status == 2'd1, "eviction before the failing flush succeeds");
    addr = node_address(1, int'(spread[11] >> 3));
    write_error_lines[addr[63:5]] = 1'b1;
    run_flush(ok);
    check(!ok, "flush with a node write error ends with a failure");
    check((last_error_kind == 3'd4) && (last_error_addr == addr),
          "error log holds the node write error and its address");
    begin
      bit leaf_dirty = 1'b0;
      for (int s = 0; s < 64; s++) begin
        if (dut.u_ctr_cache.tag_valid[s] && dut.u_ctr_cache.tag_dirty[s] &&
            (dut.u_ctr_cache.tag_levels[s] == 3'd1) &&
            (dut.u_ctr_cache.tag_indexes[s] == 17'(spread[11] >> 3))) begin
          leaf_dirty = 1'b1;
        end
      end
      check(leaf_dirty, "leaf whose write failed stays valid and dirty");
    end
    write_error_lines.delete();
    run_op(spread[11], 1'b0, '0, 2'd3);
    check((op_status == 2'd1) && (op_response == pattern(401)),
          "context under the failed leaf still verifies");

    $display("test node_read_error: SLVERR on a node read in a walk gives status 3");
    run_flush(ok);
    invalidate_all();
    addr = node_address(3, int'(spread[13] >> 9));
    read_error_lines[addr[63:5]] = 1'b1;
    run_op(spread[13], 1'b0, '0, 2'd3);
    check(op_status == 2'd3, $sformatf("node read error answers status 3 (%0d)", op_status));
    check((last_error_kind == 3'd3) && (last_error_addr == addr),
          "error log holds the node read error and its address");
    check(valid_nodes() == 3, $sformatf("walk kept the three verified nodes (%0d)", valid_nodes()));
    check_counter_cache();
    read_error_lines.delete();
    run_op(spread[13], 1'b0, '0, 2'd3);
    check((op_status == 2'd1) && (op_response == golden_data(spread[13])),
          "retry after the node read error verifies");

    $display("test walk_write_error: SLVERR on a node written back by a walk gives status 3");
    run_flush(ok);
    invalidate_all();
    begin
      bit seen = 1'b0;
      for (int k = 0; (k < 40) && !seen; k++) begin
        logic [19:0] first_id;
        logic [19:0] second_id;
        first_id = {spread[k][19:7] ^ 13'h0aaa, spread[k][6:0]};
        second_id = {spread[k][19:7] ^ 13'h1f0f, spread[k][6:0]};
        run_op(first_id, 1'b1, pattern(500 + k), 2'd3);
        check(op_status == 2'd1, $sformatf("update %h answers status 1", first_id));
        fail_node_writes = valid_nodes() == 64;
        run_op(second_id, 1'b0, '0, 2'd3);
        if (op_status == 2'd3) begin
          seen = 1'b1;
          check(last_error_kind == 3'd4, "error log holds a write error");
          check((last_error_addr >= TREE_BASE) && (last_error_addr < TREE_BASE + 64'h924900),
                "error address is a node address");
          check(slots_valid[{first_id[6:0], 2'd3}] && slots_dirty[{first_id[6:0], 2'd3}],
                "context victim stays valid and dirty");
          check_counter_cache();
          fail_node_writes = 1'b0;
          run_op(second_id, 1'b0, '0, 2'd3);
          check(op_status == 2'd1, "retry after the node write error succeeds");
        end else begin
          check(op_status == 2'd1, $sformatf("eviction of %h answers status 1", first_id));
        end
      end
      fail_node_writes = 1'b0;
      check(seen, "a walk met a node write error");
    end

    $display("test random: 600 operations on 64 IDs in 8 sets, with errors and flushes");
    run_flush(ok);
    invalidate_all();
    begin
      logic [19:0] ids [64];
      int          hits;
      int          misses;
      int          failures;
      for (int n = 0; n < 64; n++) begin
        ids[n] = {13'((n / 8) * 13'h0321 + 13'h0100 * (n % 3)), 7'(17 * (n % 8))};
      end
      hits = 0;
      misses = 0;
      failures = 0;
      for (int step = 0; step < 600; step++) begin
        logic [19:0]  id;
        bit           update;
        int           way;
        int           hit_way;
        logic [511:0] data;
        logic [63:0]  caddr;
        id = ids[$urandom_range(63, 0)];
        update = $urandom_range(1, 0) == 1;
        data = pattern(1000 + step);
        hit_way = -1;
        for (int w = 0; w < 4; w++) begin
          if (slots_valid[{id[6:0], 2'(w)}] && (slots_tag[{id[6:0], 2'(w)}] == id[19:7])) begin
            hit_way = w;
          end
        end
        max_latency = $urandom_range(60, 3);
        if ($urandom_range(99, 0) < 3) begin
          run_flush(ok);
          check(ok, "random flush ends with flush_ok");
        end
        if (hit_way >= 0) begin
          hits++;
          if (update) begin
            update_hit(id, 2'(hit_way), data);
          end else begin
            check(slots_data[{id[6:0], 2'(hit_way)}] == golden_data(id),
                  $sformatf("hit on %h holds its data", id));
          end
        end else begin
          misses++;
          way = $urandom_range(3, 0);
          caddr = context_address(id);
          if ($urandom_range(99, 0) < 4) begin
            read_error_lines[caddr[63:5]] = 1'b1;
          end
          if (slots_valid[{id[6:0], 2'(way)}] && ($urandom_range(99, 0) < 4)) begin
            logic [19:0] victim;
            logic [63:0] vaddr;
            victim = {slots_tag[{id[6:0], 2'(way)}], id[6:0]};
            vaddr = context_address(victim);
            write_error_lines[vaddr[63:5]] = 1'b1;
          end
          run_op(id, update, data, 2'(way));
          if (read_error_lines.size() != 0 || write_error_lines.size() != 0) begin
            check((op_status == 2'd1) || (op_status == 2'd3),
                  $sformatf("operation on %h with an injected error answers 1 or 3", id));
          end else begin
            check(op_status == 2'd1, $sformatf("miss on %h answers status 1 (%0d)", id,
                                               op_status));
          end
          if (op_status != 2'd1) begin
            failures++;
          end else if (!update) begin
            check(op_response == golden_data(id), $sformatf("miss on %h returns its data", id));
          end
          read_error_lines.delete();
          write_error_lines.delete();
        end
      end
      $display("random: %0d hits, %0d misses, %0d failed operations", hits, misses, failures);
      check_counter_cache();
      run_flush(ok);
      check(ok, "flush after the random run ends with flush_ok");
      for (int n = 0; n < 64; n++) begin
        check_chain(ids[n]);
      end
    end
    max_latency = 40;

    $display("test final_flush: host memory verifies from the root");
    run_flush(ok);
    check(ok, "final flush ends with flush_ok");
    for (int k = 0; k < 40; k++) begin
      check_chain(spread[k]);
    end
    check_counter_cache();
    check(errors_logged >= 7, $sformatf("errors logged (%0d)", errors_logged));
    check(seq_idle, "sequencer idle at the end");

    $display("%0d write checks made", write_checks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
