// Request pipeline

module vi_req_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_active,
  input  logic         scan_en,

  // Control
  input  logic         enable,
  input  logic         hold,
  input  logic         invalidate,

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

  // Operation start
  output logic         op_start,
  output logic [19:0]  op_id,
  output logic         op_update,
  output logic [511:0] op_data,
  output logic [1:0]   op_way,
  output logic         op_victim_valid,
  output logic         op_victim_dirty,
  output logic [12:0]  op_victim_tag,
  output logic [511:0] op_line,

  // Sequencer commands
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_kind,
  input  logic [8:0]   cmd_slot,
  input  logic [12:0]  cmd_tag,
  input  logic         cmd_dirty,
  input  logic         cmd_write_data,
  input  logic [1:0]   cmd_status,
  input  logic [511:0] cmd_line,
  output logic         cmd_ready,

  // Slot read
  output logic         slot_rsp_valid,
  output logic [511:0] slot_line,
  output logic [12:0]  slot_tag,
  output logic         slot_valid,
  output logic         slot_dirty,

  // Status
  output logic         pipe_idle,
  output logic         dirty_any,
  output logic [8:0]   dirty_slot
);

  // Slot kinds; the command kinds keep their cmd_kind codes
  typedef enum logic [2:0] {
    KIND_NONE       = 3'd0,
    KIND_INSTALL    = 3'd1,
    KIND_END_OK     = 3'd2,
    KIND_END_ERROR  = 3'd3,
    KIND_READ_SLOT  = 3'd4,
    KIND_CLEAN_SLOT = 3'd5,
    KIND_REQUEST    = 3'd6,
    KIND_PROBE      = 3'd7
  } slot_kind_t;

  // Pending queue
  logic [3:0]          queue_valid;
  logic [3:0][19:0]    queue_id;
  logic [3:0]          queue_update;
  logic [511:0]        queue_data [4];
  logic [1:0]          queue_head;
  logic [1:0]          queue_tail;
  logic [2:0]          queue_count;
  logic [3:0]          entry_load;
  logic [3:0]          entry_clk;
  logic [19:0]         head_id;
  logic                head_update;
  logic [511:0]        head_data;

  // Operation in progress
  logic                op_active;
  logic [6:0]          op_set;
  logic [3:0]          op_way_onehot;

  // Slot injection
  logic                accept;
  logic                slot_free;
  logic                probe_in_flight;
  logic                probe_wanted;
  logic                take_command;
  logic                take_probe;
  logic                command_known;
  logic [1:0]          inflight_requests;
  logic                queue_room;
  logic                slot_needed;

  // S0 register
  slot_kind_t          s0_kind;
  logic                s0_update;
  logic [19:0]         s0_id;
  logic [1:0]          s0_way;
  logic                s0_dirty;
  logic                s0_write_data;
  logic [1:0]          s0_status;
  logic [511:0]        s0_data;

  // S1 register
  slot_kind_t          s1_kind;
  logic                s1_update;
  logic [19:0]         s1_id;
  logic [1:0]          s1_way;
  logic                s1_dirty;
  logic                s1_write_data;
  logic [1:0]          s1_status;
  logic [511:0]        s1_data;
  logic [3:0]          s1_id_match;
  logic                s1_set_ahead;
  logic [3:0]          s1_way_busy;

  // S2 decision
  logic                is_request;
  logic                is_probe;
  logic                is_install;
  logic                is_end_ok;
  logic                is_end_error;
  logic                is_read_slot;
  logic                is_clean_slot;
  logic [6:0]          s1_set;
  logic [3:0]          slot_way_onehot;
  logic                same_id;
  logic [3:0]          forbidden_way;
  logic                serve_enable;
  logic                write_request;
  logic [3:0]          hit_way;
  logic                hit_any;
  logic [3:0]          served_way;
  logic                served;
  logic                push;
  logic                pop;
  logic                start;
  logic [1:0]          miss_enable;
  logic                miss_row_bit;
  logic [1:0]          bank_enable;
  logic                bank_write;
  logic [3:0]          write_way;
  logic [7:0]          bank_row;
  logic [3:0]          set_valid;
  logic [3:0]          set_dirty;
  logic [2:0]          set_plru;
  logic [1:0]          victim_way;
  logic [1:0]          select_way;
  logic [12:0]         selected_tag;
  logic [3:0]          used_way;
  logic [3:0]          dirty_set;
  logic [3:0]          dirty_clear;
  logic                state_write;
  logic [3:0]          next_valid;
  logic [3:0]          next_dirty;
  logic [2:0]          next_plru;

  // S2 register
  logic                s2_rsp_valid;
  logic [1:0]          s2_rsp_status;
  logic                s2_rsp_data;
  logic [19:0]         s2_id;
  logic                s2_op_start;
  logic                s2_read_slot;
  logic                s2_entry_valid;
  logic                s2_entry_dirty;
  logic [12:0]         s2_entry_tag;

  // S3 register (the line register is in the data store)
  logic                s3_rsp_valid;
  logic [1:0]          s3_rsp_status;
  logic                s3_rsp_data;
  logic [19:0]         s3_id;
  logic                s3_op_start;
  logic                s3_read_slot;
  logic                s3_entry_valid;
  logic                s3_entry_dirty;
  logic [12:0]         s3_entry_tag;
  logic [511:0]        line;

  // Queue head
  assign head_id = queue_id[queue_head];
  assign head_update = queue_update[queue_head];
  assign head_data = queue_data[queue_head];
  assign queue_count = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3]);

  // Slot injection in cycles with req_ready low
  assign accept = req_valid && req_ready;
  assign slot_free = !req_ready;
  assign probe_in_flight = (s0_kind == KIND_PROBE) || (s1_kind == KIND_PROBE);
  assign probe_wanted = (queue_valid != 4'b0000) && !op_active && !probe_in_flight;
  assign take_command = slot_free && cmd_valid;
  assign take_probe = slot_free && !cmd_valid && probe_wanted;
  assign cmd_ready = take_command;
  assign command_known = (cmd_kind >= 3'd1) && (cmd_kind <= 3'd5);

  // Room for every request that may still enter the queue
  // Counted: the queue entries, the requests in the S0 and S1 registers, the
  // one taken at this edge and the one that req_ready admits at the next.
  assign inflight_requests = 2'(s1_kind == KIND_REQUEST) + 2'(s0_kind == KIND_REQUEST) + 2'(accept);
  assign queue_room = (queue_count + 3'(inflight_requests)) <= 3'd3;
  assign slot_needed = (cmd_valid && !take_command) || (probe_wanted && !take_probe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= enable && !hold && queue_room && !slot_needed;
    end
  end

  // S0 request register
  always_ff @(posedge clk) begin
    if (rst_active) begin
      s0_kind <= KIND_NONE;
      s0_update <= 1'b0;
      s0_id <= '0;
      s0_way <= '0;
      s0_dirty <= 1'b0;
      s0_write_data <= 1'b0;
      s0_status <= '0;
      s0_data <= '0;
    end else begin
      if (accept) begin
        s0_kind <= KIND_REQUEST;
      end else if (take_command && command_known) begin
        s0_kind <= slot_kind_t'(cmd_kind);
      end else if (take_probe) begin
        s0_kind <= KIND_PROBE;
      end else begin
        s0_kind <= KIND_NONE;
      end

      if (take_probe || (take_command && cmd_kind == KIND_END_ERROR)) begin
        s0_id <= head_id;
      end else if (take_command) begin
        s0_id <= {cmd_tag, cmd_slot[8:2]};
      end else begin
        s0_id <= req_id;
      end

      if (take_command) begin
        s0_data <= cmd_line;
      end else if (take_probe) begin
        s0_data <= head_data;
      end else begin
        s0_data <= req_data;
      end

      s0_update <= take_probe ? head_update : (req_op && !take_command);
      s0_way <= cmd_slot[1:0];
      s0_dirty <= cmd_dirty;
      s0_write_data <= cmd_write_data;
      s0_status <= cmd_status;
    end
  end

  // S1: tag read, same-ID and busy-way precompute
  always_ff @(posedge clk) begin
    if (rst_active) begin
      s1_kind <= KIND_NONE;
      s1_update <= 1'b0;
      s1_id <= '0;
      s1_way <= '0;
      s1_dirty <= 1'b0;
      s1_write_data <= 1'b0;
      s1_status <= '0;
      s1_data <= '0;
      s1_id_match <= '0;
      s1_set_ahead <= 1'b0;
      s1_way_busy <= '0;
    end else begin
      s1_kind <= s0_kind;
      s1_update <= s0_update;
      s1_id <= s0_id;
      s1_way <= s0_way;
      s1_dirty <= s0_dirty;
      s1_write_data <= s0_write_data;
      s1_status <= s0_status;
      s1_data <= s0_data;
      for (int entry = 0; entry < 4; entry++) begin
        s1_id_match[entry] <= queue_valid[entry] && (queue_id[entry] == s0_id);
      end
      s1_set_ahead <= s0_id[6:0] == s1_id[6:0];
      s1_way_busy <= (op_active && (s0_id[6:0] == op_set)) ? op_way_onehot : 4'b0000;
    end
  end

  // S2 slot kind
  assign is_request = s1_kind == KIND_REQUEST;
  assign is_probe = s1_kind == KIND_PROBE;
  assign is_install = s1_kind == KIND_INSTALL;
  assign is_end_ok = s1_kind == KIND_END_OK;
  assign is_end_error = s1_kind == KIND_END_ERROR;
  assign is_read_slot = s1_kind == KIND_READ_SLOT;
  assign is_clean_slot = s1_kind == KIND_CLEAN_SLOT;
  assign s1_set = s1_id[6:0];
  assign slot_way_onehot = 4'b0001 << s1_way;

  // Wait conditions known before the tag arrives
  // An entry popped since the precompute no longer counts. A request one
  // ahead with the same ID needs no bypass: it saw the same tag row and
  // state, so it entered the queue only if this one will too.
  assign same_id = |(s1_id_match & queue_valid);

  // An operation started by the probe one ahead is added from the S2 register
  assign forbidden_way = {4{is_request && op_active}} & (s1_way_busy | ({4{s1_set_ahead && s2_op_start}} & op_way_onehot));
  assign serve_enable = is_probe || (is_request && !same_id);
  assign write_request = s1_update && (is_request || is_probe);

  // Tag array
  vi_tag u_tag (
    .clk            (clk),
    .rst_active     (rst_active),
    .access_set     (s0_id[6:0]),
    .access_read    ((s0_kind == KIND_REQUEST) || (s0_kind == KIND_PROBE) || (s0_kind == KIND_READ_SLOT)),
    .access_install (s0_kind == KIND_INSTALL),
    .access_way     (s0_way),
    .access_tag     (s0_id[19:7]),
    .compare_set    (s1_set),
    .compare_tag    (s1_id[19:7]),
    .compare_enable (is_request || is_probe),
    .save_row       (is_probe),
    .select_way     (select_way),
    .hit_way        (hit_way),
    .set_valid      (set_valid),
    .set_dirty      (set_dirty),
    .set_plru       (set_plru),
    .victim_way     (victim_way),
    .selected_tag   (selected_tag),
    .state_write    (state_write),
    .next_valid     (next_valid),
    .next_dirty     (next_dirty),
    .next_plru      (next_plru),
    .invalidate     (invalidate),
    .dirty_any      (dirty_any),
    .dirty_slot     (dirty_slot)
  );

  // S2 hit decision
  assign hit_any = |hit_way;
  assign served_way = hit_way & ~forbidden_way & {4{serve_enable}};
  assign served = |served_way;
  assign push = is_request && !served;
  assign pop = (is_probe && hit_any) || is_end_error;
  assign start = is_probe && !hit_any;

  // S2 bank address
  // A hit uses its way; otherwise a probe reads its victim for the
  // sequencer, and a command uses its slot. At most one way hits, because
  // an install writes a tag only into the victim of a probe that missed.
  // Each control is then a choice, made before the tag arrives, between two
  // ORs of hit bits, which keeps the tag-to-bank path short.
  assign miss_enable[0] = (is_probe && !victim_way[0]) || (((is_install && s1_write_data) || is_read_slot) && !s1_way[0]);
  assign miss_enable[1] = (is_probe && victim_way[0]) || (((is_install && s1_write_data) || is_read_slot) && s1_way[0]);
  assign miss_row_bit = is_probe ? victim_way[1] : s1_way[1];
  assign bank_enable[0] = miss_enable[0] ? !(hit_way[1] || hit_way[3]) : (hit_way[0] || hit_way[2]);
  assign bank_enable[1] = miss_enable[1] ? !(hit_way[0] || hit_way[2]) : (hit_way[1] || hit_way[3]);
  assign bank_row = {s1_set, miss_row_bit ? !(hit_way[0] || hit_way[1]) : (hit_way[2] || hit_way[3])};
  assign write_way = ~forbidden_way & {4{write_request && serve_enable}};
  assign bank_write = (|(hit_way & write_way)) || (is_install && s1_write_data);

  // Data store
  vi_data u_data (
    .clk         (clk),
    .rst_active  (rst_active),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .write_line  (s1_data),
    .line        (line)
  );

  // S2 state of the set
  assign used_way = served_way | ({4{is_install}} & slot_way_onehot);
  assign dirty_set = ({4{write_request}} & served_way) | ({4{is_install && s1_dirty}} & slot_way_onehot);
  assign dirty_clear = {4{(is_install && !s1_dirty) || is_clean_slot}} & slot_way_onehot;
  assign state_write = is_request || is_probe || is_install || is_clean_slot;
  assign next_valid = set_valid | ({4{is_install}} & slot_way_onehot);
  assign next_dirty = (set_dirty & ~dirty_clear) | dirty_set;
  assign next_plru[0] = (|used_way) ? (used_way[0] || used_way[1]) : set_plru[0];
  assign next_plru[1] = (used_way[0] || used_way[1]) ? used_way[0] : set_plru[1];
  assign next_plru[2] = (used_way[2] || used_way[3]) ? used_way[2] : set_plru[2];
  assign select_way = is_read_slot ? s1_way : victim_way;

  // Pending queue
  // Entry data is written at the tail for every request in S2 (the tail is
  // free by the req_ready rule); only the valid bit waits for the decision.
  assign entry_load = {4{is_request}} & (4'b0001 << queue_tail);

  // Entry data behind clock gates, open during reset to clear it
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    vi_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (entry_load[entry] || rst_active),
      .test_enable (scan_en),
      .gclk        (entry_clk[entry])
    );

    logic [511:0] entry_data;

    always_ff @(posedge entry_clk[entry]) begin
      if (rst_active) begin
        entry_data <= '0;
      end else begin
        entry_data <= s1_data;
      end
    end

    assign queue_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst_active) begin
      queue_valid <= '0;
      queue_id <= '0;
      queue_update <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (is_request) begin
        queue_id[queue_tail] <= s1_id;
        queue_update[queue_tail] <= s1_update;
      end
      if (push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  // Operation state, set at the probe's own S2
  always_ff @(posedge clk) begin
    if (rst_active) begin
      op_active <= 1'b0;
      op_set <= '0;
      op_way <= '0;
    end else begin
      if (start) begin
        op_active <= 1'b1;
      end else if (is_end_ok || is_end_error) begin
        op_active <= 1'b0;
      end
      if (is_probe) begin
        op_set <= s1_set;
        op_way <= victim_way;
      end
    end
  end

  assign op_way_onehot = 4'b0001 << op_way;

  // S2 register
  always_ff @(posedge clk) begin
    if (rst_active) begin
      s2_rsp_valid <= 1'b0;
      s2_rsp_status <= '0;
      s2_rsp_data <= 1'b0;
      s2_id <= '0;
      s2_op_start <= 1'b0;
      s2_read_slot <= 1'b0;
      s2_entry_valid <= 1'b0;
      s2_entry_dirty <= 1'b0;
      s2_entry_tag <= '0;
    end else begin
      s2_rsp_valid <= served || is_end_error;
      s2_rsp_status <= is_end_error ? s1_status : {1'b0, is_probe};
      s2_rsp_data <= served && !s1_update;
      s2_id <= s1_id;
      s2_op_start <= start;
      s2_read_slot <= is_read_slot;
      s2_entry_valid <= set_valid[select_way];
      s2_entry_dirty <= set_dirty[select_way];
      s2_entry_tag <= selected_tag;
    end
  end

  // S3 register
  always_ff @(posedge clk) begin
    if (rst_active) begin
      s3_rsp_valid <= 1'b0;
      s3_rsp_status <= '0;
      s3_rsp_data <= 1'b0;
      s3_id <= '0;
      s3_op_start <= 1'b0;
      s3_read_slot <= 1'b0;
      s3_entry_valid <= 1'b0;
      s3_entry_dirty <= 1'b0;
      s3_entry_tag <= '0;
    end else begin
      s3_rsp_valid <= s2_rsp_valid;
      s3_rsp_status <= s2_rsp_status;
      s3_rsp_data <= s2_rsp_data;
      s3_id <= s2_id;
      s3_op_start <= s2_op_start;
      s3_read_slot <= s2_read_slot;
      s3_entry_valid <= s2_entry_valid;
      s3_entry_dirty <= s2_entry_dirty;
      s3_entry_tag <= s2_entry_tag;
    end
  end

  // S4 response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s3_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_active) begin
      rsp_id <= '0;
      rsp_status <= '0;
      rsp_data <= '0;
    end else begin
      rsp_id <= s3_id;
      rsp_status <= s3_rsp_status;
      rsp_data <= line & {512{s3_rsp_data}};
    end
  end

  // Sequencer outputs
  assign op_start = s3_op_start;
  assign op_id = head_id;
  assign op_update = head_update;
  assign op_data = head_data;
  assign op_victim_valid = s3_entry_valid;
  assign op_victim_dirty = s3_entry_dirty;
  assign op_victim_tag = s3_entry_tag;
  assign op_line = line;
  assign slot_rsp_valid = s3_read_slot;
  assign slot_line = line;
  assign slot_tag = s3_entry_tag;
  assign slot_valid = s3_entry_valid;
  assign slot_dirty = s3_entry_dirty;

  // Idle: no request, probe or error answer anywhere
  assign pipe_idle = (s0_kind != KIND_REQUEST) && (s0_kind != KIND_PROBE) && (s0_kind != KIND_END_ERROR)
                  && (s1_kind != KIND_REQUEST) && (s1_kind != KIND_PROBE) && (s1_kind != KIND_END_ERROR)
                  && !s2_rsp_valid && !s3_rsp_valid && !rsp_valid
                  && (queue_valid == 4'b0000) && !op_active;

endmodule
