// Request pipeline unit bench

module pipe_tb;

  // Slot kind codes of vi_req_pipe
  localparam logic [2:0] KIND_INSTALL    = 3'd1;
  localparam logic [2:0] KIND_END_OK     = 3'd2;
  localparam logic [2:0] KIND_END_ERROR  = 3'd3;
  localparam logic [2:0] KIND_READ_SLOT  = 3'd4;
  localparam logic [2:0] KIND_CLEAN_SLOT = 3'd5;
  localparam logic [2:0] KIND_PROBE      = 3'd7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_active = 1'b1;
  logic         enable = 1'b0;
  logic         hold = 1'b0;
  logic         invalidate = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_op = 1'b0;
  logic [19:0]  req_id = '0;
  logic [511:0] req_data = '0;
  logic         rsp_valid;
  logic [19:0]  rsp_id;
  logic [1:0]   rsp_status;
  logic [511:0] rsp_data;

  logic         op_start;
  logic [19:0]  op_id;
  logic         op_update;
  logic [511:0] op_data;
  logic [1:0]   op_way;
  logic         op_victim_valid;
  logic         op_victim_dirty;
  logic [12:0]  op_victim_tag;
  logic [511:0] op_line;

  logic         cmd_valid = 1'b0;
  logic [2:0]   cmd_kind = '0;
  logic [8:0]   cmd_slot = '0;
  logic [12:0]  cmd_tag = '0;
  logic         cmd_dirty = 1'b0;
  logic         cmd_write_data = 1'b0;
  logic [1:0]   cmd_status = '0;
  logic [511:0] cmd_line = '0;
  logic         cmd_ready;

  logic         slot_rsp_valid;
  logic [511:0] slot_line;
  logic [12:0]  slot_tag;
  logic         slot_valid;
  logic         slot_dirty;
  logic         pipe_idle;
  logic         dirty_any;
  logic [8:0]   dirty_slot;

  // Registered reset flag, as in the top
  always @(posedge clk) begin
    rst_active <= !rst_n;
  end

  vi_req_pipe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_active      (rst_active),
    .scan_en         (1'b0),
    .enable          (enable),
    .hold            (hold),
    .invalidate      (invalidate),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_id          (req_id),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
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
    .dirty_slot      (dirty_slot)
  );

  always #5 clk = !clk;

  // Bookkeeping
  typedef struct {
    bit           update;
    int           id;
    logic [511:0] data;
    logic [511:0] expect_data;
    int           accept_cycle;
    int           not_before;
  } request_t;

  typedef struct {
    int           id;
    bit           update;
    int           status;
    int           accept_cycle;
    int           response_cycle;
  } response_t;

  typedef struct {
    logic [2:0]   kind;
    logic [8:0]   slot;
    logic [12:0]  tag;
    bit           dirty;
    bit           write_data;
    logic [1:0]   status;
    logic [511:0] line;
  } command_t;

  typedef struct {
    int           id;
    int           way;
    int           victim_tag;
    bit           victim_dirty;
  } op_record_t;

  int           cycle = 0;
  int           errors = 0;
  int           tests_passed = 0;
  int           tests_failed = 0;
  int           test_errors_start = 0;

  request_t     send_queue[$];
  request_t     outstanding[int][$];
  logic [511:0] model[int];
  logic [511:0] memory[int];
  response_t    response_log[$];
  int           error_expected[int][$];
  int           gap_percent = 0;
  bit           presenting = 1'b0;
  int           accepted_count = 0;
  int           stall_cycles = 0;
  int           max_status0_latency = 0;

  command_t     command_queue[$];
  bit           seq_busy = 1'b0;
  bit           seq_issued = 1'b0;
  int           seq_countdown = 0;
  int           seq_latency_min = 2;
  int           seq_latency_max = 6;
  int           seq_error_percent = 0;
  int           seq_error_ids[int];
  logic [19:0]  seq_op_id;
  bit           seq_op_update;
  logic [511:0] seq_op_data;
  logic [1:0]   seq_op_way;
  logic [12:0]  seq_op_victim_tag;
  bit           seq_op_victim_valid;
  bit           seq_op_victim_dirty;
  logic [511:0] seq_op_line;
  int           seq_op_cycle;
  int           op_count = 0;
  int           writeback_count = 0;
  bit           slot_seen = 1'b0;
  logic [511:0] slot_seen_line;
  logic [12:0]  slot_seen_tag;
  bit           slot_seen_valid;
  bit           slot_seen_dirty;
  int           probe_cycles[$];
  op_record_t   op_log[$];
  int           victim_ids[$];
  int           max_queue_count = 0;
  int           end_ok_cycles[$];
  int           op_cycles[$];
  int           invalidate_cycle = -1;
  bit           discard_mode = 1'b0;

  // Slots that entered S0, by edge
  typedef struct {
    logic [2:0]   kind;
    int           id;
    bit           update;
  } entry_t;
  entry_t       s0_history[int];

  function automatic logic [511:0] initial_context(int id);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = (id * 32'h9E3779B1) ^ (word * 32'h01000193) ^ 32'h5A5A0000;
    end
    return value;
  endfunction

  function automatic logic [511:0] random_context();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [511:0] current_value(int id);
    if (model.exists(id)) begin
      return model[id];
    end
    return initial_context(id);
  endfunction

  function automatic logic [511:0] memory_value(int id);
    if (memory.exists(id)) begin
      return memory[id];
    end
    return initial_context(id);
  endfunction

  function automatic void error(string message);
    errors++;
    $display("  ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Request driver and response monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Acceptance
    if (req_valid && req_ready) begin
      request_t request;
      request = send_queue.pop_front();
      request.accept_cycle = cycle;
      if (request.update) begin
        model[request.id] = request.data;
        request.expect_data = '0;
      end else begin
        request.expect_data = current_value(request.id);
      end
      outstanding[request.id].push_back(request);
      accepted_count++;
      presenting = 1'b0;
    end
    if (req_valid && !req_ready) begin
      stall_cycles++;
    end

    // Invalidate drops dirty data: requests with S2 after this edge read host memory
    if (invalidate && discard_mode) begin
      foreach (outstanding[id]) begin
        request_t waiting[$];
        waiting = outstanding[id];
        for (int index = 0; index < waiting.size(); index++) begin
          if (waiting[index].accept_cycle + 2 > cycle && !waiting[index].update) begin
            waiting[index].expect_data = memory_value(id);
          end
        end
        outstanding[id] = waiting;
      end
      foreach (model[id]) begin
        model[id] = memory_value(id);
      end
    end

    // Response
    if (rsp_valid) begin
      int id;
      id = int'(rsp_id);
      if (!outstanding.exists(id) || outstanding[id].size() == 0) begin
        error($sformatf("response for id %05x without a request", id));
      end else begin
        request_t request;
        response_t response;
        request = outstanding[id].pop_front();
        response.id = id;
        response.update = request.update;
        response.status = int'(rsp_status);
        response.accept_cycle = request.accept_cycle;
        response.response_cycle = cycle;
        response_log.push_back(response);
        if (rsp_status == 2'd0) begin
          if (cycle - request.accept_cycle != 5) begin
            error($sformatf("id %05x status 0 after %0d cycles", id, cycle - request.accept_cycle));
          end
          if (cycle - request.accept_cycle > max_status0_latency) begin
            max_status0_latency = cycle - request.accept_cycle;
          end
        end
        if (rsp_status <= 2'd1) begin
          if (rsp_data !== request.expect_data) begin
            error($sformatf("id %05x %s status %0d data mismatch", id, request.update ? "update" : "lookup", rsp_status));
          end
        end else begin
          if (rsp_data !== '0) begin
            error($sformatf("id %05x error response with data", id));
          end
          if (!error_expected.exists(id) || error_expected[id].size() == 0) begin
            error($sformatf("id %05x unexpected status %0d", id, rsp_status));
          end else if (error_expected[id].pop_front() != int'(rsp_status)) begin
            error($sformatf("id %05x wrong error status %0d", id, rsp_status));
          end
        end
      end
    end

    // Offer the next request
    if (!presenting && send_queue.size() > 0 && cycle >= send_queue[0].not_before && ($urandom_range(99) >= gap_percent)) begin
      presenting = 1'b1;
    end
    if (presenting) begin
      req_valid <= 1'b1;
      req_op <= send_queue[0].update;
      req_id <= 20'(send_queue[0].id);
      req_data <= send_queue[0].data;
    end else begin
      req_valid <= 1'b0;
      req_op <= 1'b0;
      req_id <= '0;
      req_data <= '0;
    end
  end

  // Queue bound and probe injections
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.queue_count) > max_queue_count) begin
        max_queue_count = int'(dut.queue_count);
      end
      if (dut.is_request && dut.queue_count == 3'd4) begin
        error("a request in S2 with the queue full");
      end
      if ((dut.u_tag.dirty_bits & ~dut.u_tag.valid_bits) != '0) begin
        error("a slot is dirty but not valid");
      end
      if (dut.s0_kind == KIND_PROBE) begin
        probe_cycles.push_back(cycle - 1);
      end
      if (dut.s0_kind != 3'd0) begin
        s0_history[cycle - 1] = '{dut.s0_kind, int'(dut.s0_id), dut.s0_update};
      end
      if (invalidate) begin
        invalidate_cycle = cycle;
      end
    end
  end

  // Stand-in sequencer
  always @(posedge clk) begin
    // Command handshake
    if (cmd_valid && cmd_ready) begin
      command_t taken;
      taken = command_queue.pop_front();
      if (taken.kind == KIND_END_OK || taken.kind == KIND_END_ERROR) begin
        seq_busy = 1'b0;
      end
      if (taken.kind == KIND_END_OK) begin
        end_ok_cycles.push_back(cycle);
      end
    end

    // Operation data stays stable
    if (seq_busy && (op_id !== seq_op_id || op_data !== seq_op_data || op_update !== seq_op_update)) begin
      error("operation request changed before the operation ended");
    end

    // Operation start
    if (op_start) begin
      if (seq_busy) begin
        error("op_start during an operation");
      end
      seq_busy = 1'b1;
      seq_issued = 1'b0;
      seq_op_id = op_id;
      seq_op_update = op_update;
      seq_op_data = op_data;
      seq_op_way = op_way;
      seq_op_victim_tag = op_victim_tag;
      seq_op_victim_valid = op_victim_valid;
      seq_op_victim_dirty = op_victim_dirty;
      seq_op_line = op_line;
      seq_op_cycle = cycle;
      seq_countdown = $urandom_range(seq_latency_max, seq_latency_min);
      op_count++;
      op_log.push_back('{int'(op_id), int'(op_way), int'(op_victim_tag), op_victim_valid && op_victim_dirty});
      op_cycles.push_back(cycle);
      if (op_victim_valid) begin
        victim_ids.push_back(int'({op_victim_tag, op_id[6:0]}));
      end else begin
        victim_ids.push_back(-1);
      end
      if (op_victim_valid && op_victim_dirty) begin
        memory[int'({op_victim_tag, op_id[6:0]})] = op_line;
        writeback_count++;
      end
    end else if (seq_busy && !seq_issued) begin
      if (seq_countdown > 0) begin
        seq_countdown--;
      end else begin
        command_t command;
        int id;
        id = int'(seq_op_id);
        command.slot = {seq_op_id[6:0], seq_op_way};
        command.tag = seq_op_id[19:7];
        command.dirty = seq_op_update;
        command.write_data = 1'b1;
        command.status = 2'd0;
        command.line = seq_op_update ? seq_op_data : memory_value(id);
        if (seq_error_ids.exists(id) && !seq_op_update) begin
          command.kind = KIND_END_ERROR;
          command.status = 2'(seq_error_ids[id]);
          error_expected[id].push_back(seq_error_ids[id]);
          command_queue.push_back(command);
        end else if (!seq_op_update && ($urandom_range(99) < seq_error_percent)) begin
          command.kind = KIND_END_ERROR;
          command.status = 2'($urandom_range(3, 2));
          error_expected[id].push_back(int'(command.status));
          command_queue.push_back(command);
        end else begin
          command.kind = KIND_INSTALL;
          command_queue.push_back(command);
          command.kind = KIND_END_OK;
          command_queue.push_back(command);
        end
        seq_issued = 1'b1;
      end
    end

    // Slot read result
    if (slot_rsp_valid) begin
      slot_seen = 1'b1;
      slot_seen_line = slot_line;
      slot_seen_tag = slot_tag;
      slot_seen_valid = slot_valid;
      slot_seen_dirty = slot_dirty;
    end

    // Present the next command
    if (command_queue.size() > 0) begin
      cmd_valid <= 1'b1;
      cmd_kind <= command_queue[0].kind;
      cmd_slot <= command_queue[0].slot;
      cmd_tag <= command_queue[0].tag;
      cmd_dirty <= command_queue[0].dirty;
      cmd_write_data <= command_queue[0].write_data;
      cmd_status <= command_queue[0].status;
      cmd_line <= command_queue[0].line;
    end else begin
      cmd_valid <= 1'b0;
      cmd_kind <= '0;
    end
  end

  // Test steps
  task automatic issue_at(bit update, int id, logic [511:0] data, int not_before);
    request_t request;
    request.update = update;
    request.id = id;
    request.data = data;
    request.expect_data = '0;
    request.accept_cycle = 0;
    request.not_before = not_before;
    send_queue.push_back(request);
  endtask

  task automatic issue(bit update, int id, logic [511:0] data);
    issue_at(update, id, data, 0);
  endtask

  function automatic int outstanding_count();
    int count;
    count = 0;
    foreach (outstanding[id]) begin
      count += outstanding[id].size();
    end
    return count;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (send_queue.size() == 0 && outstanding_count() == 0 && pipe_idle && !seq_busy && command_queue.size() == 0 && !req_valid) begin
        repeat (2) @(posedge clk);
        return;
      end
    end
    error($sformatf("not idle after %0d cycles: %0d to send, %0d outstanding", limit, send_queue.size(), outstanding_count()));
  endtask

  task automatic run(bit update, int id, logic [511:0] data);
    issue(update, id, data);
    wait_idle(400);
  endtask

  function automatic int id_of(int set, int tag);
    return (tag << 7) | set;
  endfunction

  function automatic int last_status(int id);
    for (int index = response_log.size() - 1; index >= 0; index--) begin
      if (response_log[index].id == id) begin
        return response_log[index].status;
      end
    end
    return -1;
  endfunction

  function automatic int last_latency(int id);
    for (int index = response_log.size() - 1; index >= 0; index--) begin
      if (response_log[index].id == id) begin
        return response_log[index].response_cycle - response_log[index].accept_cycle;
      end
    end
    return -1;
  endfunction

  function automatic int last_accept(int id);
    for (int index = response_log.size() - 1; index >= 0; index--) begin
      if (response_log[index].id == id) begin
        return response_log[index].accept_cycle;
      end
    end
    return -1;
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) begin
      error(message);
    end
  endtask

  task automatic begin_test(string name);
    $display("test %s", name);
    test_errors_start = errors;
  endtask

  task automatic end_test(string name);
    if (errors == test_errors_start) begin
      tests_passed++;
      $display("  PASS %s", name);
    end else begin
      tests_failed++;
      $display("  FAIL %s (%0d errors)", name, errors - test_errors_start);
    end
  endtask

  // Fill a set with four dirty lines by update misses; the PLRU then points at way 0
  task automatic fill_set_dirty(int set, int first_tag);
    for (int way = 0; way < 4; way++) begin
      run(1'b1, id_of(set, first_tag + way), random_context());
    end
  endtask

  // Write back every dirty line with READ_SLOT and CLEAN_SLOT
  task automatic drain_dirty();
    command_t command;
    int guard;
    guard = 0;
    repeat (3) @(posedge clk);
    while (dirty_any && guard < 600) begin
      logic [8:0] slot;
      slot = dirty_slot;
      slot_seen = 1'b0;
      command.kind = KIND_READ_SLOT;
      command.slot = slot;
      command.tag = '0;
      command.dirty = 1'b0;
      command.write_data = 1'b0;
      command.status = 2'd0;
      command.line = '0;
      command_queue.push_back(command);
      while (!slot_seen) begin
        @(posedge clk);
      end
      check(slot_seen_valid && slot_seen_dirty, $sformatf("slot %0d read as valid %0d dirty %0d", slot, slot_seen_valid, slot_seen_dirty));
      memory[int'({slot_seen_tag, slot[8:2]})] = slot_seen_line;
      command.kind = KIND_CLEAN_SLOT;
      command_queue.push_back(command);
      while (command_queue.size() > 0) begin
        @(posedge clk);
      end
      repeat (4) @(posedge clk);
      guard++;
    end
    check(!dirty_any, "dirty lines left after the drain");
  endtask

  // Flush: hold the port, drain, write back, compare host memory
  task automatic flush_and_compare(string what);
    int mismatches;
    hold <= 1'b1;
    wait_idle(2000);
    drain_dirty();
    mismatches = 0;
    foreach (model[id]) begin
      if (memory_value(id) !== model[id]) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d contexts differ in host memory after the flush", what, mismatches));
    hold <= 1'b0;
    @(posedge clk);
  endtask

  // Victim-way case: update U to the dirty victim at a given distance from the probe
  task automatic victim_case(string name, int set, int fillers, int expect_offset, int expect_status, bit expect_victim);
    int victim_id;
    int miss_id;
    logic [511:0] update_data;
    int probe_cycle;
    int update_accept;
    int op_index;
    begin_test(name);
    fill_set_dirty(set, 16);
    victim_id = id_of(set, 16);
    miss_id = id_of(set, 40);
    update_data = random_context();
    probe_cycles.delete();
    op_index = op_log.size();
    issue(1'b0, miss_id, '0);
    for (int filler = 0; filler < fillers; filler++) begin
      issue(1'b0, id_of(100 + filler, 1), '0);
    end
    issue(1'b1, victim_id, update_data);
    wait_idle(600);
    probe_cycle = probe_cycles.size() > 0 ? probe_cycles[0] : -1000;
    update_accept = last_accept(victim_id);
    check(update_accept - probe_cycle == expect_offset, $sformatf("update accepted %0d cycles after the probe, not %0d", update_accept - probe_cycle, expect_offset));
    check(op_log.size() > op_index && op_log[op_index].id == miss_id, "no operation for the miss");
    if (expect_victim && op_log.size() > op_index) begin
      check(op_log[op_index].way == 0 && op_log[op_index].victim_tag == 16 && op_log[op_index].victim_dirty, $sformatf("victim way %0d tag %0d, expected the dirty line in way 0", op_log[op_index].way, op_log[op_index].victim_tag));
    end
    check(last_status(victim_id) == expect_status, $sformatf("update to the victim answered status %0d, expected %0d", last_status(victim_id), expect_status));
    run(1'b0, victim_id, '0);
    end_test(name);
  endtask

  // Preload: every id of a list is made resident by a lookup miss
  task automatic preload(int first_set, int count, int tag);
    for (int index = 0; index < count; index++) begin
      issue(1'b0, id_of(first_set + index, tag), '0);
    end
    wait_idle(100 * count + 200);
  endtask

  // Pairs of slots one and two edges apart that the random traffic must reach
  // Install vs. a request of its set; a missing probe vs. a request of its
  // set; a missing probe vs. a later update to its victim. An update served
  // just ahead of a probe turns the PLRU away from its own way, so it cannot
  // meet the victim; the directed victim cases cover that order.
  task automatic pair_coverage(int first_cycle);
    int install_near[5];
    int victim_update_near[5];
    int probe_near[5];
    foreach (install_near[index]) begin
      install_near[index] = 0;
      victim_update_near[index] = 0;
      probe_near[index] = 0;
    end
    foreach (s0_history[at_edge]) begin
      if (at_edge >= first_cycle && s0_history[at_edge].kind == KIND_INSTALL) begin
        for (int distance = -2; distance <= 2; distance++) begin
          if (distance != 0 && s0_history.exists(at_edge + distance) && s0_history[at_edge + distance].kind == 3'd6
              && (s0_history[at_edge + distance].id % 128) == (s0_history[at_edge].id % 128)) begin
            install_near[distance + 2]++;
          end
        end
      end
    end
    foreach (op_cycles[index]) begin
      int at_edge;
      at_edge = op_cycles[index] - 4;
      if (at_edge >= first_cycle) begin
        for (int distance = -2; distance <= 2; distance++) begin
          if (distance != 0 && s0_history.exists(at_edge + distance) && s0_history[at_edge + distance].kind == 3'd6) begin
            if ((s0_history[at_edge + distance].id % 128) == (op_log[index].id % 128)) begin
              probe_near[distance + 2]++;
            end
            if (s0_history[at_edge + distance].id == victim_ids[index] && s0_history[at_edge + distance].update) begin
              victim_update_near[distance + 2]++;
            end
          end
        end
      end
    end
    $display("  pairs at -2 -1 +1 +2 edges: install/request %0d %0d %0d %0d, missing probe/request %0d %0d %0d %0d, missing probe/victim update %0d %0d %0d %0d",
             install_near[0], install_near[1], install_near[3], install_near[4],
             probe_near[0], probe_near[1], probe_near[3], probe_near[4],
             victim_update_near[0], victim_update_near[1], victim_update_near[3], victim_update_near[4]);
    for (int index = 0; index < 5; index++) begin
      if (index != 2) begin
        check(install_near[index] > 0, $sformatf("no install with a request %0d edges away", index - 2));
        check(probe_near[index] > 0, $sformatf("no missing probe with a request %0d edges away", index - 2));
        if (index > 2) begin
          check(victim_update_near[index] > 0, $sformatf("no missing probe with a victim update %0d edges away", index - 2));
        end
      end
    end
  endtask

  // Invalidate with hits in flight: every request whose S2 comes after the
  // invalidate edge misses, every earlier one hits
  task automatic invalidate_case(string name, bit set_major, bit discard);
    int log_start;
    int hits_after;
    int misses_before;
    begin_test(name);
    for (int tag = 1; tag <= 4; tag++) begin
      if (discard) begin
        for (int set = 90; set < 98; set++) begin
          issue(1'b1, id_of(set, tag), random_context());
        end
        wait_idle(2000);
      end else begin
        preload(90, 8, tag);
      end
    end
    if (!discard) begin
      flush_and_compare("before invalidate");
    end
    discard_mode = discard;
    log_start = response_log.size();
    for (int outer = 0; outer < (set_major ? 8 : 4); outer++) begin
      for (int inner = 0; inner < (set_major ? 4 : 8); inner++) begin
        if (set_major) begin
          issue(1'b0, id_of(90 + outer, 1 + inner), '0);
        end else begin
          issue(1'b0, id_of(90 + inner, 1 + outer), '0);
        end
      end
    end
    repeat (12) @(posedge clk);
    invalidate <= 1'b1;
    @(posedge clk);
    invalidate <= 1'b0;
    wait_idle(2000);
    discard_mode = 1'b0;
    check(!dirty_any, "dirty lines after the invalidate");
    hits_after = 0;
    misses_before = 0;
    for (int index = log_start; index < response_log.size(); index++) begin
      if (response_log[index].accept_cycle + 2 <= invalidate_cycle && response_log[index].status != 0) begin
        misses_before++;
      end
      if (response_log[index].accept_cycle + 2 > invalidate_cycle && response_log[index].status == 0) begin
        hits_after++;
      end
    end
    check(response_log.size() - log_start == 32, "not every request answered");
    check(misses_before == 0, $sformatf("%0d requests with S2 before the invalidate did not hit", misses_before));
    check(hits_after == 0, $sformatf("%0d requests with S2 after the invalidate hit", hits_after));
    end_test(name);
  endtask

  initial begin
    int first_accept;
    int last_response;
    int burst_stalls;
    int burst_ops;
    int hit_id;
    int miss_id;
    int end_ok_count;
    int random_start;
    logic [511:0] new_data;

    $display("pipe_tb: request pipeline unit bench");

    // Reset
    begin_test("reset");
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    check(!req_ready, "req_ready high while disabled");
    check(!rsp_valid, "rsp_valid high after reset");
    check(pipe_idle, "pipe_idle low after reset");
    check(!dirty_any, "dirty_any high after reset");
    enable <= 1'b1;
    repeat (2) @(posedge clk);
    check(req_ready, "req_ready low after enable");
    end_test("reset");

    // Miss then hit
    begin_test("hit_latency");
    hit_id = id_of(5, 3);
    run(1'b0, hit_id, '0);
    check(last_status(hit_id) == 1, "first lookup not a miss");
    run(1'b0, hit_id, '0);
    check(last_status(hit_id) == 0, "second lookup not a hit");
    check(last_latency(hit_id) == 5, $sformatf("hit latency %0d", last_latency(hit_id)));
    $display("FIGURE hit_latency_cycles %0d", last_latency(hit_id));
    end_test("hit_latency");

    // Update then lookup, lookup then update, one ID back to back
    begin_test("update_then_lookup");
    new_data = random_context();
    issue(1'b1, hit_id, new_data);
    issue(1'b0, hit_id, '0);
    issue(1'b0, hit_id, '0);
    issue(1'b1, hit_id, random_context());
    issue(1'b0, hit_id, '0);
    wait_idle(200);
    for (int index = response_log.size() - 5; index < response_log.size(); index++) begin
      check(response_log[index].status == 0, "back-to-back same-ID request not a hit");
    end
    miss_id = id_of(6, 9);
    issue(1'b1, miss_id, random_context());
    issue(1'b0, miss_id, '0);
    wait_idle(200);
    check(last_status(miss_id) == 1, "lookup behind an update miss was not queued");
    end_test("update_then_lookup");

    // 64 back-to-back hits
    begin_test("burst_64");
    preload(0, 64, 2);
    first_accept = cycle + 1000000;
    burst_stalls = stall_cycles;
    burst_ops = op_count;
    for (int index = 0; index < 64; index++) begin
      issue(1'b0, id_of(index, 2), '0);
    end
    wait_idle(400);
    first_accept = response_log[response_log.size() - 64].accept_cycle;
    last_response = response_log[response_log.size() - 1].response_cycle;
    check(last_response - first_accept == 68, $sformatf("64 hits took %0d cycles", last_response - first_accept));
    check(stall_cycles == burst_stalls, $sformatf("req_ready low for %0d cycles in the burst", stall_cycles - burst_stalls));
    check(op_count == burst_ops, "a burst lookup missed");
    $display("FIGURE hit_burst_cycles %0d", last_response - first_accept);
    end_test("burst_64");

    // Hits in the same set and in other sets answered under a miss
    begin_test("hit_under_miss");
    seq_latency_min = 60;
    seq_latency_max = 60;
    run(1'b0, id_of(20, 1), '0);
    run(1'b0, id_of(20, 2), '0);
    run(1'b0, id_of(21, 1), '0);
    miss_id = id_of(20, 3);
    issue(1'b0, miss_id, '0);
    issue(1'b0, id_of(20, 1), '0);
    issue(1'b1, id_of(20, 2), random_context());
    issue(1'b0, id_of(21, 1), '0);
    issue(1'b0, id_of(20, 2), '0);
    issue(1'b0, id_of(20, 1), '0);
    wait_idle(400);
    check(last_status(id_of(20, 1)) == 0, "same-set hit under the miss not status 0");
    check(last_status(id_of(20, 2)) == 0, "same-set update hit under the miss not status 0");
    check(last_status(id_of(21, 1)) == 0, "other-set hit under the miss not status 0");
    check(last_status(miss_id) == 1, "miss not status 1");
    check(response_log[response_log.size() - 1].id == miss_id, "miss answered before the hits behind it");
    seq_latency_min = 2;
    seq_latency_max = 6;
    end_test("hit_under_miss");

    // Victim-way rule at distances from the probe
    preload(100, 6, 1);
    victim_case("victim_update_behind_probe", 70, 3, 1, 1, 1'b1);
    victim_case("victim_update_two_behind", 71, 4, 2, 1, 1'b1);
    victim_case("victim_update_ahead_of_probe", 72, 2, -1, 0, 1'b0);

    // Same ID one behind the probe that pops the last queued request of that ID
    // END_OK taken at at_edge t ends the operation at t+2; the head's probe is
    // injected at t+4 and pops at t+6; the second probe is injected at t+8.
    begin_test("same_id_after_pop");
    miss_id = id_of(80, 3);
    end_ok_count = end_ok_cycles.size();
    issue(1'b0, miss_id, '0);
    issue(1'b0, miss_id, '0);
    while (end_ok_cycles.size() == end_ok_count) begin
      @(posedge clk);
    end
    probe_cycles.delete();
    issue_at(1'b0, miss_id, '0, end_ok_cycles[end_ok_count] + 8);
    wait_idle(200);
    check(probe_cycles.size() == 2, $sformatf("%0d probes, expected 2", probe_cycles.size()));
    if (probe_cycles.size() == 2) begin
      check(last_accept(miss_id) - probe_cycles[1] == 1, $sformatf("request accepted %0d cycles after the second probe, not 1", last_accept(miss_id) - probe_cycles[1]));
    end
    check(last_status(miss_id) == 0, $sformatf("request behind the last pop answered status %0d, expected 0", last_status(miss_id)));
    end_test("same_id_after_pop");

    // Queue full: a slow sequencer and a stream of misses
    begin_test("queue_full");
    seq_latency_min = 40;
    seq_latency_max = 40;
    burst_stalls = stall_cycles;
    max_queue_count = 0;
    first_accept = accepted_count;
    for (int index = 0; index < 12; index++) begin
      issue(1'b0, id_of(40 + index, 7), '0);
      issue(index[0], id_of(40 + index, 7), random_context());
    end
    wait_idle(4000);
    check(accepted_count - first_accept == 24, $sformatf("%0d of 24 requests accepted", accepted_count - first_accept));
    check(stall_cycles > burst_stalls, "req_ready never fell");
    check(max_queue_count == 4, $sformatf("queue reached %0d entries", max_queue_count));
    seq_latency_min = 2;
    seq_latency_max = 6;
    end_test("queue_full");

    // Sequencer errors answer the queue head
    begin_test("end_error");
    miss_id = id_of(60, 5);
    seq_error_ids[miss_id] = 2;
    run(1'b0, miss_id, '0);
    check(last_status(miss_id) == 2, "integrity error not answered");
    seq_error_ids[miss_id] = 3;
    issue(1'b0, miss_id, '0);
    issue(1'b0, miss_id, '0);
    wait_idle(400);
    check(last_status(miss_id) == 3, "bus error not answered");
    seq_error_ids.delete(miss_id);
    run(1'b0, miss_id, '0);
    check(last_status(miss_id) == 1, "lookup after the errors not a miss");
    end_test("end_error");

    // Flush by slot reads and cleans
    begin_test("flush");
    flush_and_compare("directed tests");
    end_test("flush");

    // Invalidate: everything misses afterwards
    begin_test("invalidate");
    hold <= 1'b1;
    wait_idle(200);
    invalidate <= 1'b1;
    @(posedge clk);
    invalidate <= 1'b0;
    hold <= 1'b0;
    @(posedge clk);
    run(1'b0, hit_id, '0);
    check(last_status(hit_id) == 1, "lookup after invalidate not a miss");
    end_test("invalidate");

    // Invalidate with hits in flight, consecutive requests in one set and in
    // alternating sets
    invalidate_case("invalidate_same_set_stream", 1'b1, 1'b0);
    invalidate_case("invalidate_alternating_stream", 1'b0, 1'b0);
    invalidate_case("invalidate_dirty_alternating", 1'b0, 1'b1);
    invalidate_case("invalidate_dirty_same_set", 1'b1, 1'b1);

    // Random traffic over few sets, with gaps, errors and a flush
    begin_test("random");
    random_start = cycle;
    gap_percent = 20;
    seq_error_percent = 5;
    seq_latency_min = 1;
    seq_latency_max = 30;
    for (int index = 0; index < 4000; index++) begin
      int set;
      int tag;
      set = $urandom_range(3) * 17;
      tag = $urandom_range(7);
      issue($urandom_range(2) == 0, id_of(set, tag), random_context());
    end
    wait_idle(100000);
    seq_error_percent = 0;
    gap_percent = 0;
    flush_and_compare("random traffic");
    $display("  %0d operations, %0d victim write-backs, largest status-0 latency %0d", op_count, writeback_count, max_status0_latency);
    pair_coverage(random_start);
    end_test("random");

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // Time limit
  initial begin
    #20000000;
    $display("time limit reached");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
