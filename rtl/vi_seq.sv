// Fill, evict, walk and flush sequencer

module vi_seq #(
  parameter int AES_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_active,
  input  logic         scan_en,

  // Operation from the pipe
  input  logic         op_start,
  input  logic [19:0]  op_id,
  input  logic         op_update,
  input  logic [511:0] op_data,
  input  logic [1:0]   op_way,
  input  logic         op_victim_valid,
  input  logic         op_victim_dirty,
  input  logic [12:0]  op_victim_tag,
  input  logic [511:0] op_line,

  // Commands to the pipe
  output logic         cmd_valid,
  output logic [2:0]   cmd_kind,
  output logic [8:0]   cmd_slot,
  output logic [12:0]  cmd_tag,
  output logic         cmd_dirty,
  output logic         cmd_write_data,
  output logic [1:0]   cmd_status,
  output logic [511:0] cmd_line,
  input  logic         cmd_ready,

  // Slot reads and pipe state
  input  logic         slot_rsp_valid,
  input  logic [511:0] slot_line,
  input  logic [12:0]  slot_tag,
  input  logic         slot_valid,
  input  logic         slot_dirty,
  input  logic         pipe_idle,
  input  logic         dirty_any,
  input  logic [8:0]   dirty_slot,
  output logic         pipe_invalidate,

  // Registers
  input  logic         enable,
  input  logic [127:0] aes_key,
  input  logic [63:0]  hash_key,
  input  logic [63:0]  ctx_base,
  input  logic [63:0]  mac_base,
  input  logic [63:0]  tree_base,
  input  logic [223:0] root_counters,
  input  logic         flush_start,
  input  logic         invalidate,
  output logic         root_write,
  output logic [1:0]   root_index,
  output logic [55:0]  root_value,
  output logic         flush_busy,
  output logic         flush_end,
  output logic         flush_ok,
  output logic         error_valid,
  output logic [2:0]   error_kind,
  output logic [63:0]  error_addr,
  output logic         seq_idle,

  // NoC master
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // Pipe command kinds
  localparam logic [2:0] CMD_INSTALL = 3'd1;
  localparam logic [2:0] CMD_END_OK = 3'd2;
  localparam logic [2:0] CMD_END_ERROR = 3'd3;
  localparam logic [2:0] CMD_READ_SLOT = 3'd4;
  localparam logic [2:0] CMD_CLEAN_SLOT = 3'd5;

  // Counter cache tag operations
  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_SET = 3'd1;
  localparam logic [2:0] TAG_INVALIDATE = 3'd2;
  localparam logic [2:0] TAG_DIRTY = 3'd3;
  localparam logic [2:0] TAG_CLEAN = 3'd4;
  localparam logic [2:0] TAG_COUNT_UP = 3'd5;
  localparam logic [2:0] TAG_COUNT_DOWN = 3'd6;

  // Node buffer operations
  localparam logic [2:0] BUF_NONE = 3'd0;
  localparam logic [2:0] BUF_READ = 3'd1;
  localparam logic [2:0] BUF_WRITE = 3'd2;
  localparam logic [2:0] BUF_LOAD_LOW = 3'd3;
  localparam logic [2:0] BUF_LOAD_HIGH = 3'd4;
  localparam logic [2:0] BUF_CLEAR = 3'd5;
  localparam logic [2:0] BUF_COUNTER = 3'd6;
  localparam logic [2:0] BUF_WRITE_NEW = 3'd7;

  // NoC transaction kinds
  localparam logic [1:0] KIND_CONTEXT = 2'd0;
  localparam logic [1:0] KIND_MAC = 2'd1;
  localparam logic [1:0] KIND_NODE = 2'd2;

  // Address computations
  localparam logic [2:0] ADDR_VICTIM_CONTEXT = 3'd0;
  localparam logic [2:0] ADDR_VICTIM_MAC = 3'd1;
  localparam logic [2:0] ADDR_OP_CONTEXT = 3'd2;
  localparam logic [2:0] ADDR_OP_MAC = 3'd3;
  localparam logic [2:0] ADDR_WALK_NODE = 3'd4;
  localparam logic [2:0] ADDR_EVICT_NODE = 3'd5;

  // Hash sources
  localparam logic HASH_LINE = 1'b0;
  localparam logic HASH_NODE = 1'b1;

  // Error kinds
  localparam logic [2:0] ERROR_CONTEXT_MAC = 3'd1;
  localparam logic [2:0] ERROR_NODE_MAC = 3'd2;
  localparam logic [2:0] ERROR_READ = 3'd3;
  localparam logic [2:0] ERROR_WRITE = 3'd4;

  typedef enum logic [6:0] {
    S_IDLE,
    S_OP_BEGIN,
    S_OP_AFTER_WRITE_BACK,
    S_OP_FINISH,
    S_OP_INSTALL,
    S_OP_END,
    S_OP_END_ERROR,
    S_FAIL,
    S_FAIL_LOG,

    // Context write-back
    S_CWB_BEGIN,
    S_CWB_ADDR_CONTEXT_WAIT,
    S_CWB_ADDR_MAC,
    S_CWB_ADDR_WAIT,
    S_CWB_LEAF,
    S_CWB_LEAF_WAIT,
    S_CWB_COUNTER,
    S_CWB_INCREMENT,
    S_CWB_SET,
    S_CWB_LEAF_WRITE,
    S_CWB_LEAF_WRITE_WAIT,
    S_CWB_LEAF_DIRTY,
    S_CWB_CRYPTO,
    S_CWB_CRYPTO_WAIT,
    S_CWB_ENCRYPT,
    S_CWB_HASH,
    S_CWB_HASH_WAIT,
    S_CWB_WRITE_CONTEXT,
    S_CWB_WRITE_MAC,
    S_CWB_DATA_WAIT,

    // Fill
    S_FILL_BEGIN,
    S_FILL_ADDR_CONTEXT_WAIT,
    S_FILL_ADDR_MAC,
    S_FILL_ADDR_WAIT,
    S_FILL_LEAF,
    S_FILL_LEAF_WAIT,
    S_FILL_COUNTER,
    S_FILL_ZERO_WAIT,
    S_FILL_BRANCH,
    S_FILL_READ_CONTEXT,
    S_FILL_READ_MAC,
    S_FILL_READ_WAIT,
    S_FILL_READ_CHECK,
    S_FILL_HASH_WAIT,
    S_FILL_COMPARE,
    S_FILL_CHECK,
    S_FILL_DECRYPT,

    // Walk
    S_WALK_BEGIN,
    S_WALK_LOOK,
    S_WALK_LOOK_WAIT,
    S_WALK_STEP,
    S_WALK_ALLOC,
    S_WALK_ALLOC_WAIT,
    S_WALK_INFO,
    S_WALK_INFO_WAIT,
    S_WALK_VICTIM,
    S_WALK_UNLINK,
    S_WALK_UNLINK_WAIT,
    S_WALK_UNLINK_DOWN,
    S_WALK_DROP,
    S_WALK_SET,
    S_WALK_PARENT,
    S_WALK_PARENT_WAIT,
    S_WALK_COUNTER,
    S_WALK_ZERO_WAIT,
    S_WALK_BRANCH,
    S_WALK_ADDR_WAIT,
    S_WALK_CRYPTO,
    S_WALK_READ,
    S_WALK_READ_WAIT,
    S_WALK_READ_CHECK,
    S_WALK_HASH_WAIT,
    S_WALK_COMPARE,
    S_WALK_CHECK,
    S_WALK_STORE,
    S_WALK_STORE_WAIT,
    S_WALK_FAIL,
    S_WALK_FAIL_UP,

    // Node write-back
    S_NWB_BEGIN,
    S_NWB_LOOK_WAIT,
    S_NWB_PARENT_READ,
    S_NWB_PARENT_WAIT,
    S_NWB_COUNTER,
    S_NWB_INCREMENT,
    S_NWB_SET,
    S_NWB_PARENT_WRITE,
    S_NWB_PARENT_WRITE_WAIT,
    S_NWB_PARENT_DIRTY,
    S_NWB_ROOT_WAIT,
    S_NWB_ROOT_WRITE,
    S_NWB_ADDR,
    S_NWB_ADDR_WAIT,
    S_NWB_CRYPTO,
    S_NWB_READ,
    S_NWB_READ_WAIT,
    S_NWB_HASH,
    S_NWB_HASH_WAIT,
    S_NWB_WRITE,
    S_NWB_WAIT,
    S_NWB_END,

    // Flush
    S_FLUSH_SETTLE,
    S_FLUSH_CONTEXT,
    S_FLUSH_READ_SLOT,
    S_FLUSH_SLOT_WAIT,
    S_FLUSH_CONTEXT_DONE,
    S_FLUSH_CLEAN,
    S_FLUSH_NODE,
    S_FLUSH_NODE_WAIT,
    S_FLUSH_NODE_INFO,
    S_FLUSH_NODE_INFO_WAIT,
    S_FLUSH_NODE_TAKE,
    S_FLUSH_NODE_CLEAN,
    S_FLUSH_END
  } state_t;

  typedef enum logic [2:0] {
    H_IDLE,
    H_CLEAR,
    H_LOAD,
    H_WORDS,
    H_TAIL,
    H_DRAIN,
    H_DONE
  } hash_state_t;

  state_t       state;

  // Operation
  logic         op_update_q;
  logic [19:0]  op_id_q;
  logic [1:0]   op_way_q;
  logic         victim_valid_q;
  logic         victim_dirty_q;
  logic [19:0]  victim_id;
  logic         cwb_for_flush;
  logic         walk_for_fill;
  logic         flush_busy_q;
  logic         flush_mode;
  logic [8:0]   flush_slot;
  logic [2:0]   flush_level;
  logic [3:0]   settle_count;

  // Walk
  logic [16:0]  walk_leaf;
  logic [2:0]   walk_level;
  logic [16:0]  walk_index;
  logic [5:0]   walk_parent;
  logic         walk_parent_root;
  logic [5:0]   walk_slot;
  logic         walk_reserved;
  logic         walk_set;

  // Node write-back
  logic [5:0]   nwb_slot;
  logic [2:0]   nwb_level;
  logic [16:0]  nwb_index;
  logic [5:0]   nwb_parent;
  logic         nwb_from_flush;
  logic         node_write_error;

  // Counters
  logic [2:0]   counter_select;
  logic [55:0]  counter;
  logic [55:0]  counter_plus;
  logic         counter_zero;
  logic [6:0]   group_ones;
  logic [6:0]   group_zero;
  logic [55:0]  counter_next;
  logic [1:0]   counter_age;
  logic         counter_settled;
  logic         counter_write;

  // Addresses
  logic [63:6]  victim_context_addr;
  logic [63:3]  victim_mac_addr;
  logic [63:6]  op_context_addr;
  logic [63:3]  op_mac_addr;
  logic [63:6]  node_addr;
  logic         addr_issue;
  logic [2:0]   addr_kind;
  logic         addr_busy;
  logic         addr_stepping;
  logic         addr_write;
  logic [1:0]   addr_step;
  logic         addr_carry;
  logic [2:0]   addr_dest;
  logic [63:0]  addr_sum;
  logic [63:0]  addr_base;
  logic [63:0]  addr_offset;
  logic         addr_adding;
  logic [1:0]   addr_part;
  logic [15:0]  addr_base_part;
  logic [15:0]  addr_offset_part;
  logic [16:0]  addr_part_sum;
  logic [2:0]   offset_level;
  logic [16:0]  offset_index;
  logic [23:0]  node_offset;

  // Context buffer, for the victim and then for the fill
  logic [511:0] line;
  logic         line_enable;
  logic         line_clk;
  logic [63:0]  mac_read;
  logic [63:0]  mac_calc;
  logic         mismatch;
  logic         read_error;

  // Errors
  logic         error_pending;
  logic [2:0]   error_kind_q;
  logic [63:0]  error_addr_q;
  logic         record;
  logic [2:0]   record_kind;
  logic [63:0]  record_addr;

  // Counter cache
  logic         lookup_start;
  logic [2:0]   lookup_level;
  logic [16:0]  lookup_index;
  logic         lookup_done;
  logic         lookup_hit;
  logic [5:0]   lookup_slot;
  logic         alloc_start;
  logic         alloc_done;
  logic [5:0]   alloc_slot;
  logic         dirty_start;
  logic         dirty_done;
  logic         dirty_found;
  logic [5:0]   dirty_node_slot;
  logic [5:0]   info_slot;
  logic         info_valid;
  logic         info_dirty;
  logic [2:0]   node_level;
  logic [16:0]  node_index;
  logic [2:0]   tag_op;
  logic [5:0]   tag_slot;
  logic [2:0]   buf_op;
  logic [5:0]   buf_slot;
  logic         buf_done;
  logic [511:0] node;
  logic [55:0]  counter_value;

  // Crypto
  logic         job_start;
  logic         job_node;
  logic [57:0]  job_addr;
  logic         job_done;
  logic         job_busy;
  logic [511:0] keystream;
  logic [63:0]  mask;
  logic [1:0]   engine_start;
  logic [5:0]   engine_lanes;
  logic [767:0] engine_blocks;
  logic [1:0]   engine_ready;
  logic [1:0]   engine_done;
  logic [767:0] engine_out;

  // Hash
  hash_state_t  hash_state;
  logic         hash_start;
  logic         hash_source;
  logic         hash_source_q;
  logic [2:0]   hash_count;
  logic [63:0]  hash_word;
  logic [63:0]  hash_next_word;
  logic         hash_done;
  logic         ghash_clear;
  logic         ghash_word_valid;
  logic         ghash_ready;
  logic [63:0]  ghash_digest;

  // NoC master
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [63:0]  rd_req_addr;
  logic         rd_req_two;
  logic [1:0]   rd_req_kind;
  logic         rd_beat_valid;
  logic [1:0]   rd_beat_kind;
  logic         rd_beat_index;
  logic [255:0] rd_beat_data;
  logic         rd_beat_error;
  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [63:0]  wr_req_addr;
  logic         wr_req_two;
  logic [1:0]   wr_req_kind;
  logic [31:0]  wr_req_strb;
  logic [1:0]   wd_kind;
  logic         wd_index;
  logic [255:0] wd_data;
  logic         wd_busy;
  logic         wr_resp_valid;
  logic [1:0]   wr_resp_kind;
  logic         wr_resp_error;
  logic         reads_busy;
  logic         writes_busy;
  logic         noc_busy;

  assign noc_busy = reads_busy || writes_busy;

  // Level and index of a node read from the counter-cache macros
  assign node_level = node[467:465];
  assign node_index = node[464:448];

  // States that write the counter register
  assign counter_write = (state == S_CWB_COUNTER) || (state == S_CWB_SET) ||
                         (state == S_FILL_COUNTER) || (state == S_WALK_PARENT) ||
                         (state == S_WALK_COUNTER) || (state == S_NWB_BEGIN) ||
                         (state == S_NWB_COUNTER) || (state == S_NWB_SET) ||
                         (state == S_NWB_ROOT_WRITE);

  // Leaf index shifted to the node index of a level
  function automatic logic [16:0] level_index(logic [16:0] leaf, logic [2:0] level);
    case (level)
      3'd1: return leaf;
      3'd2: return {3'd0, leaf[16:3]};
      3'd3: return {6'd0, leaf[16:6]};
      3'd4: return {9'd0, leaf[16:9]};
      3'd5: return {12'd0, leaf[16:12]};
      default: return {15'd0, leaf[16:15]};
    endcase
  endfunction

  // Main state machine
  always_ff @(posedge clk) begin
    if (rst_active) begin
      state <= S_IDLE;
      op_update_q <= 1'b0;
      op_id_q <= '0;
      op_way_q <= '0;
      victim_valid_q <= 1'b0;
      victim_dirty_q <= 1'b0;
      victim_id <= '0;
      cwb_for_flush <= 1'b0;
      walk_for_fill <= 1'b0;
      flush_busy_q <= 1'b0;
      flush_mode <= 1'b0;
      flush_slot <= '0;
      flush_level <= '0;
      settle_count <= '0;
      walk_leaf <= '0;
      walk_level <= '0;
      walk_index <= '0;
      walk_parent <= '0;
      walk_parent_root <= 1'b0;
      walk_slot <= '0;
      walk_reserved <= 1'b0;
      walk_set <= 1'b0;
      nwb_slot <= '0;
      nwb_level <= '0;
      nwb_index <= '0;
      nwb_parent <= '0;
      nwb_from_flush <= 1'b0;
      counter_select <= '0;
      counter <= '0;
      info_slot <= '0;
      mac_calc <= '0;
      mismatch <= 1'b0;
    end else begin
      if (flush_start && enable) begin
        flush_busy_q <= 1'b1;
      end
      case (state)

        // Wait for an operation or a flush
        S_IDLE: begin
          if (op_start) begin
            op_update_q <= op_update;
            op_id_q <= op_id;
            op_way_q <= op_way;
            victim_valid_q <= op_victim_valid;
            victim_dirty_q <= op_victim_dirty;
            victim_id <= {op_victim_tag, op_id[6:0]};
            cwb_for_flush <= 1'b0;
            state <= S_OP_BEGIN;
          end else if (flush_busy_q && pipe_idle) begin
            flush_mode <= 1'b1;
            settle_count <= '0;
            state <= S_FLUSH_SETTLE;
          end
        end

        // Operation: victim write-back, then fill or update
        S_OP_BEGIN: begin
          if (victim_valid_q && victim_dirty_q) begin
            state <= S_CWB_BEGIN;
          end else begin
            state <= S_OP_AFTER_WRITE_BACK;
          end
        end
        S_OP_AFTER_WRITE_BACK: begin
          if (op_update_q) begin
            state <= S_OP_FINISH;
          end else begin
            state <= S_FILL_BEGIN;
          end
        end
        S_OP_FINISH: begin
          if (!noc_busy) begin
            state <= state_t'(error_pending ? S_FAIL_LOG : S_OP_INSTALL);
          end
        end
        S_OP_INSTALL: begin
          if (cmd_ready) begin
            state <= S_OP_END;
          end
        end
        S_OP_END: begin
          if (cmd_ready) begin
            state <= S_IDLE;
          end
        end
        S_OP_END_ERROR: begin
          if (cmd_ready) begin
            state <= S_IDLE;
          end
        end

        // Failure: wait for every open transaction and the AES job, then log
        S_FAIL: begin
          if (!noc_busy && !job_busy) begin
            state <= S_FAIL_LOG;
          end
        end
        S_FAIL_LOG: begin
          state <= state_t'(flush_mode ? S_FLUSH_END : S_OP_END_ERROR);
        end

        // Context write-back: addresses
        S_CWB_BEGIN: begin
          state <= S_CWB_ADDR_CONTEXT_WAIT;
        end
        S_CWB_ADDR_CONTEXT_WAIT: begin
          if (!addr_busy) begin
            state <= S_CWB_ADDR_MAC;
          end
        end
        S_CWB_ADDR_MAC: begin
          state <= S_CWB_ADDR_WAIT;
        end
        S_CWB_ADDR_WAIT: begin
          if (!addr_busy) begin
            walk_leaf <= victim_id[19:3];
            walk_for_fill <= 1'b0;
            state <= S_WALK_BEGIN;
          end
        end

        // Context write-back: leaf counter increment
        S_CWB_LEAF: begin
          counter_select <= victim_id[2:0];
          state <= S_CWB_LEAF_WAIT;
        end
        S_CWB_LEAF_WAIT: begin
          if (buf_done) begin
            state <= S_CWB_COUNTER;
          end
        end
        S_CWB_COUNTER: begin
          counter <= counter_value;
          state <= S_CWB_INCREMENT;
        end
        S_CWB_INCREMENT: begin
          if (counter_settled) begin
            state <= S_CWB_SET;
          end
        end
        S_CWB_SET: begin
          counter <= counter_plus;
          state <= S_CWB_LEAF_WRITE;
        end
        S_CWB_LEAF_WRITE: begin
          state <= S_CWB_LEAF_WRITE_WAIT;
        end
        S_CWB_LEAF_WRITE_WAIT: begin
          if (buf_done) begin
            state <= S_CWB_LEAF_DIRTY;
          end
        end
        S_CWB_LEAF_DIRTY: begin
          state <= S_CWB_CRYPTO;
        end

        // Context write-back: encrypt, MAC, write
        S_CWB_CRYPTO: begin
          state <= S_CWB_CRYPTO_WAIT;
        end
        S_CWB_CRYPTO_WAIT: begin
          if (job_done) begin
            state <= S_CWB_ENCRYPT;
          end
        end
        S_CWB_ENCRYPT: begin
          state <= S_CWB_HASH;
        end
        S_CWB_HASH: begin
          state <= S_CWB_HASH_WAIT;
        end
        S_CWB_HASH_WAIT: begin
          if (hash_done) begin
            mac_calc <= ghash_digest ^ mask;
            state <= S_CWB_WRITE_CONTEXT;
          end
        end
        S_CWB_WRITE_CONTEXT: begin
          if (wr_req_ready) begin
            state <= S_CWB_WRITE_MAC;
          end
        end
        S_CWB_WRITE_MAC: begin
          if (wr_req_ready) begin
            state <= S_CWB_DATA_WAIT;
          end
        end
        S_CWB_DATA_WAIT: begin
          if (!wd_busy) begin
            state <= state_t'(cwb_for_flush ? S_FLUSH_CONTEXT_DONE : S_OP_AFTER_WRITE_BACK);
          end
        end

        // Fill: addresses
        S_FILL_BEGIN: begin
          state <= S_FILL_ADDR_CONTEXT_WAIT;
        end
        S_FILL_ADDR_CONTEXT_WAIT: begin
          if (!addr_busy) begin
            state <= S_FILL_ADDR_MAC;
          end
        end
        S_FILL_ADDR_MAC: begin
          state <= S_FILL_ADDR_WAIT;
        end
        S_FILL_ADDR_WAIT: begin
          if (!addr_busy) begin
            walk_leaf <= op_id_q[19:3];
            walk_for_fill <= 1'b1;
            state <= S_WALK_BEGIN;
          end
        end

        // Fill: leaf counter
        S_FILL_LEAF: begin
          counter_select <= op_id_q[2:0];
          state <= S_FILL_LEAF_WAIT;
        end
        S_FILL_LEAF_WAIT: begin
          if (buf_done) begin
            state <= S_FILL_COUNTER;
          end
        end
        S_FILL_COUNTER: begin
          counter <= counter_value;
          state <= S_FILL_ZERO_WAIT;
        end
        S_FILL_ZERO_WAIT: begin
          if (counter_settled) begin
            state <= S_FILL_BRANCH;
          end
        end
        // Fill: the AES job starts here, before the reads
        S_FILL_BRANCH: begin
          state <= state_t'(counter_zero ? S_OP_FINISH : S_FILL_READ_CONTEXT);
        end

        // Fill: read, check, decrypt
        S_FILL_READ_CONTEXT: begin
          if (rd_req_ready) begin
            state <= S_FILL_READ_MAC;
          end
        end
        S_FILL_READ_MAC: begin
          if (rd_req_ready) begin
            state <= S_FILL_READ_WAIT;
          end
        end
        S_FILL_READ_WAIT: begin
          if (!reads_busy) begin
            state <= S_FILL_READ_CHECK;
          end
        end
        S_FILL_READ_CHECK: begin
          state <= state_t'(read_error ? S_FAIL : S_FILL_HASH_WAIT);
        end
        S_FILL_HASH_WAIT: begin
          if (hash_done && job_done) begin
            mac_calc <= ghash_digest ^ mask;
            state <= S_FILL_COMPARE;
          end
        end
        S_FILL_COMPARE: begin
          mismatch <= mac_calc != mac_read;
          state <= S_FILL_CHECK;
        end
        S_FILL_CHECK: begin
          state <= state_t'(mismatch ? S_FAIL : S_FILL_DECRYPT);
        end
        S_FILL_DECRYPT: begin
          state <= S_OP_FINISH;
        end

        // Walk: deepest cached ancestor
        S_WALK_BEGIN: begin
          walk_level <= 3'd1;
          walk_index <= walk_leaf;
          walk_reserved <= 1'b0;
          walk_set <= 1'b0;
          state <= S_WALK_LOOK;
        end
        S_WALK_LOOK: begin
          state <= S_WALK_LOOK_WAIT;
        end
        S_WALK_LOOK_WAIT: begin
          if (lookup_done) begin
            if (lookup_hit) begin
              if (walk_level == 3'd1) begin
                walk_slot <= lookup_slot;
                state <= state_t'(walk_for_fill ? S_FILL_LEAF : S_CWB_LEAF);
              end else begin
                walk_parent <= lookup_slot;
                walk_parent_root <= 1'b0;
                walk_level <= walk_level - 3'd1;
                walk_index <= level_index(walk_leaf, walk_level - 3'd1);
                state <= S_WALK_STEP;
              end
            end else if (walk_level == 3'd6) begin
              walk_parent_root <= 1'b1;
              state <= S_WALK_STEP;
            end else begin
              walk_level <= walk_level + 3'd1;
              walk_index <= {3'd0, walk_index[16:3]};
              state <= S_WALK_LOOK;
            end
          end
        end

        // Walk: reserve the parent, then find a slot
        S_WALK_STEP: begin
          walk_reserved <= !walk_parent_root;
          state <= S_WALK_ALLOC;
        end
        S_WALK_ALLOC: begin
          state <= S_WALK_ALLOC_WAIT;
        end
        S_WALK_ALLOC_WAIT: begin
          if (alloc_done) begin
            walk_slot <= alloc_slot;
            info_slot <= alloc_slot;
            state <= S_WALK_INFO;
          end
        end
        S_WALK_INFO: begin
          state <= S_WALK_INFO_WAIT;
        end
        S_WALK_INFO_WAIT: begin
          if (buf_done) begin
            state <= S_WALK_VICTIM;
          end
        end
        S_WALK_VICTIM: begin
          nwb_slot <= walk_slot;
          nwb_level <= node_level;
          nwb_index <= node_index;
          nwb_from_flush <= 1'b0;
          if (!info_valid) begin
            state <= S_WALK_SET;
          end else if (info_dirty) begin
            state <= S_NWB_BEGIN;
          end else begin
            state <= S_WALK_UNLINK;
          end
        end

        // Walk: unlink the evicted node from its parent
        S_WALK_UNLINK: begin
          state <= state_t'((nwb_level == 3'd6) ? S_WALK_DROP : S_WALK_UNLINK_WAIT);
        end
        S_WALK_UNLINK_WAIT: begin
          if (lookup_done) begin
            nwb_parent <= lookup_slot;
            state <= S_WALK_UNLINK_DOWN;
          end
        end
        S_WALK_UNLINK_DOWN: begin
          state <= S_WALK_DROP;
        end
        S_WALK_DROP: begin
          state <= S_WALK_SET;
        end

        // Walk: install the tag, get the parent counter
        S_WALK_SET: begin
          walk_set <= 1'b1;
          state <= S_WALK_PARENT;
        end
        S_WALK_PARENT: begin
          counter_select <= walk_index[2:0];
          if (walk_parent_root) begin
            counter <= root_counters[56*walk_index[1:0] +: 56];
            state <= S_WALK_ZERO_WAIT;
          end else begin
            state <= S_WALK_PARENT_WAIT;
          end
        end
        S_WALK_PARENT_WAIT: begin
          if (buf_done) begin
            state <= S_WALK_COUNTER;
          end
        end
        S_WALK_COUNTER: begin
          counter <= counter_value;
          state <= S_WALK_ZERO_WAIT;
        end
        S_WALK_ZERO_WAIT: begin
          if (counter_settled) begin
            state <= S_WALK_BRANCH;
          end
        end
        S_WALK_BRANCH: begin
          state <= state_t'(counter_zero ? S_WALK_STORE : S_WALK_ADDR_WAIT);
        end

        // Walk: read and verify the node
        S_WALK_ADDR_WAIT: begin
          if (!addr_busy) begin
            state <= S_WALK_CRYPTO;
          end
        end
        // Node writes end inside the node write-back, so only the victim's context and MAC
        // writes can be open here, and they are in other regions
        S_WALK_CRYPTO: begin
          state <= S_WALK_READ;
        end
        S_WALK_READ: begin
          if (rd_req_ready) begin
            state <= S_WALK_READ_WAIT;
          end
        end
        S_WALK_READ_WAIT: begin
          if (!reads_busy) begin
            state <= S_WALK_READ_CHECK;
          end
        end
        S_WALK_READ_CHECK: begin
          state <= state_t'(read_error ? S_WALK_FAIL : S_WALK_HASH_WAIT);
        end
        S_WALK_HASH_WAIT: begin
          if (hash_done && job_done) begin
            mac_calc <= ghash_digest ^ mask;
            state <= S_WALK_COMPARE;
          end
        end
        S_WALK_COMPARE: begin
          mismatch <= mac_calc != node[511:448];
          state <= S_WALK_CHECK;
        end
        S_WALK_CHECK: begin
          state <= state_t'(mismatch ? S_WALK_FAIL : S_WALK_STORE);
        end

        // Walk: store the node, go down a level
        S_WALK_STORE: begin
          state <= S_WALK_STORE_WAIT;
        end
        S_WALK_STORE_WAIT: begin
          if (buf_done) begin
            walk_reserved <= 1'b0;
            walk_set <= 1'b0;
            if (walk_level == 3'd1) begin
              state <= state_t'(walk_for_fill ? S_FILL_LEAF : S_CWB_LEAF);
            end else begin
              walk_parent <= walk_slot;
              walk_parent_root <= 1'b0;
              walk_level <= walk_level - 3'd1;
              walk_index <= level_index(walk_leaf, walk_level - 3'd1);
              state <= S_WALK_STEP;
            end
          end
        end

        // Walk: undo the unfinished step
        S_WALK_FAIL: begin
          walk_set <= 1'b0;
          state <= S_WALK_FAIL_UP;
        end
        S_WALK_FAIL_UP: begin
          walk_reserved <= 1'b0;
          state <= S_FAIL;
        end

        // Node write-back: parent counter increment
        S_NWB_BEGIN: begin
          counter_select <= nwb_index[2:0];
          if (nwb_level == 3'd6) begin
            counter <= root_counters[56*nwb_index[1:0] +: 56];
            state <= S_NWB_ROOT_WAIT;
          end else begin
            state <= S_NWB_LOOK_WAIT;
          end
        end
        S_NWB_LOOK_WAIT: begin
          if (lookup_done) begin
            nwb_parent <= lookup_slot;
            state <= S_NWB_PARENT_READ;
          end
        end
        S_NWB_PARENT_READ: begin
          state <= S_NWB_PARENT_WAIT;
        end
        S_NWB_PARENT_WAIT: begin
          if (buf_done) begin
            state <= S_NWB_COUNTER;
          end
        end
        S_NWB_COUNTER: begin
          counter <= counter_value;
          state <= S_NWB_INCREMENT;
        end
        S_NWB_INCREMENT: begin
          if (counter_settled) begin
            state <= S_NWB_SET;
          end
        end
        S_NWB_SET: begin
          counter <= counter_plus;
          state <= S_NWB_PARENT_WRITE;
        end
        S_NWB_PARENT_WRITE: begin
          state <= S_NWB_PARENT_WRITE_WAIT;
        end
        S_NWB_PARENT_WRITE_WAIT: begin
          if (buf_done) begin
            state <= S_NWB_PARENT_DIRTY;
          end
        end
        S_NWB_PARENT_DIRTY: begin
          state <= S_NWB_ADDR;
        end
        S_NWB_ROOT_WAIT: begin
          if (counter_settled) begin
            state <= S_NWB_ROOT_WRITE;
          end
        end
        S_NWB_ROOT_WRITE: begin
          counter <= counter_plus;
          state <= S_NWB_ADDR;
        end

        // Node write-back: MAC with the new parent counter, write
        S_NWB_ADDR: begin
          state <= S_NWB_ADDR_WAIT;
        end
        S_NWB_ADDR_WAIT: begin
          if (!addr_busy) begin
            state <= S_NWB_CRYPTO;
          end
        end
        S_NWB_CRYPTO: begin
          state <= S_NWB_READ;
        end
        S_NWB_READ: begin
          state <= S_NWB_READ_WAIT;
        end
        S_NWB_READ_WAIT: begin
          if (buf_done) begin
            state <= S_NWB_HASH;
          end
        end
        S_NWB_HASH: begin
          state <= S_NWB_HASH_WAIT;
        end
        S_NWB_HASH_WAIT: begin
          if (hash_done && job_done) begin
            mac_calc <= ghash_digest ^ mask;
            state <= S_NWB_WRITE;
          end
        end
        S_NWB_WRITE: begin
          if (wr_req_ready) begin
            state <= S_NWB_WAIT;
          end
        end
        S_NWB_WAIT: begin
          if (!writes_busy) begin
            state <= S_NWB_END;
          end
        end
        S_NWB_END: begin
          if (node_write_error) begin
            state <= state_t'(nwb_from_flush ? S_FAIL : S_WALK_FAIL);
          end else begin
            state <= state_t'(nwb_from_flush ? S_FLUSH_NODE_CLEAN : S_WALK_UNLINK);
          end
        end

        // Flush: dirty contexts
        S_FLUSH_SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'd7) begin
            state <= S_FLUSH_CONTEXT;
          end
        end
        S_FLUSH_CONTEXT: begin
          if (dirty_any) begin
            flush_slot <= dirty_slot;
            state <= S_FLUSH_READ_SLOT;
          end else begin
            flush_level <= 3'd1;
            state <= S_FLUSH_NODE;
          end
        end
        S_FLUSH_READ_SLOT: begin
          if (cmd_ready) begin
            state <= S_FLUSH_SLOT_WAIT;
          end
        end
        S_FLUSH_SLOT_WAIT: begin
          if (slot_rsp_valid) begin
            victim_id <= {slot_tag, flush_slot[8:2]};
            cwb_for_flush <= 1'b1;
            settle_count <= '0;
            state <= state_t'((slot_valid && slot_dirty) ? S_CWB_BEGIN : S_FLUSH_SETTLE);
          end
        end
        S_FLUSH_CONTEXT_DONE: begin
          if (!writes_busy) begin
            state <= state_t'(error_pending ? S_FAIL_LOG : S_FLUSH_CLEAN);
          end
        end
        S_FLUSH_CLEAN: begin
          if (cmd_ready) begin
            settle_count <= '0;
            state <= S_FLUSH_SETTLE;
          end
        end

        // Flush: dirty nodes, leaves first
        S_FLUSH_NODE: begin
          state <= S_FLUSH_NODE_WAIT;
        end
        S_FLUSH_NODE_WAIT: begin
          if (dirty_done) begin
            if (dirty_found) begin
              nwb_slot <= dirty_node_slot;
              info_slot <= dirty_node_slot;
              state <= S_FLUSH_NODE_INFO;
            end else if (flush_level == 3'd6) begin
              state <= S_FLUSH_END;
            end else begin
              flush_level <= flush_level + 3'd1;
              state <= S_FLUSH_NODE;
            end
          end
        end
        S_FLUSH_NODE_INFO: begin
          state <= S_FLUSH_NODE_INFO_WAIT;
        end
        S_FLUSH_NODE_INFO_WAIT: begin
          if (buf_done) begin
            state <= S_FLUSH_NODE_TAKE;
          end
        end
        S_FLUSH_NODE_TAKE: begin
          nwb_level <= node_level;
          nwb_index <= node_index;
          nwb_from_flush <= 1'b1;
          state <= S_NWB_BEGIN;
        end
        S_FLUSH_NODE_CLEAN: begin
          state <= S_FLUSH_NODE;
        end
        S_FLUSH_END: begin
          flush_busy_q <= 1'b0;
          flush_mode <= 1'b0;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Counter increment and zero test in two registered steps: flags of eight-bit groups, then
  // the carry into each bit from those flags. The result is current two cycles after a write.
  always_comb begin
    for (int g = 0; g < 7; g++) begin
      logic carry;
      carry = 1'b1;
      for (int h = 0; h < g; h++) begin
        carry = carry & group_ones[h];
      end
      for (int i = 0; i < 8; i++) begin
        counter_next[8*g + i] = counter[8*g + i] ^ carry;
        carry = carry & counter[8*g + i];
      end
    end
  end

  assign counter_settled = counter_age == 2'd2;

  always_ff @(posedge clk) begin
    if (rst_active) begin
      group_ones <= '0;
      group_zero <= '0;
      counter_plus <= '0;
      counter_zero <= 1'b0;
      counter_age <= '0;
    end else begin
      for (int g = 0; g < 7; g++) begin
        group_ones[g] <= &counter[8*g +: 8];
        group_zero[g] <= counter[8*g +: 8] == 8'd0;
      end
      counter_plus <= counter_next;
      counter_zero <= &group_zero;
      if (counter_write) begin
        counter_age <= '0;
      end else if (!counter_settled) begin
        counter_age <= counter_age + 2'd1;
      end
    end
  end

  // Flags of the current read and node write
  always_ff @(posedge clk) begin
    if (rst_active) begin
      read_error <= 1'b0;
      node_write_error <= 1'b0;
    end else begin
      if ((state == S_FILL_BRANCH) || (state == S_WALK_CRYPTO)) begin
        read_error <= 1'b0;
      end else if (rd_beat_valid && rd_beat_error) begin
        read_error <= 1'b1;
      end
      if (state == S_NWB_CRYPTO) begin
        node_write_error <= 1'b0;
      end else if (wr_resp_valid && wr_resp_error && (wr_resp_kind == KIND_NODE)) begin
        node_write_error <= 1'b1;
      end
    end
  end

  // Error to log: first of the operation
  always_comb begin
    record = 1'b1;
    record_kind = ERROR_READ;
    record_addr = '0;
    if ((state == S_WALK_CHECK) && mismatch) begin
      record_kind = ERROR_NODE_MAC;
      record_addr = {node_addr, 6'd0};
    end else if ((state == S_FILL_CHECK) && mismatch) begin
      record_kind = ERROR_CONTEXT_MAC;
      record_addr = {op_context_addr, 6'd0};
    end else if (rd_beat_valid && rd_beat_error) begin
      record_kind = ERROR_READ;
      case (rd_beat_kind)
        KIND_CONTEXT: record_addr = {op_context_addr, 6'd0};
        KIND_MAC: record_addr = {op_mac_addr[63:5], 5'd0};
        default: record_addr = {node_addr, 6'd0};
      endcase
    end else if (wr_resp_valid && wr_resp_error) begin
      record_kind = ERROR_WRITE;
      case (wr_resp_kind)
        KIND_CONTEXT: record_addr = {victim_context_addr, 6'd0};
        KIND_MAC: record_addr = {victim_mac_addr[63:5], 5'd0};
        default: record_addr = {node_addr, 6'd0};
      endcase
    end else begin
      record = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_active) begin
      error_pending <= 1'b0;
      error_kind_q <= '0;
      error_addr_q <= '0;
    end else begin
      if (((state == S_IDLE) && (op_start || (flush_busy_q && pipe_idle)))) begin
        error_pending <= 1'b0;
      end else if (record && !error_pending) begin
        error_pending <= 1'b1;
        error_kind_q <= record_kind;
        error_addr_q <= record_addr;
      end
    end
  end

  assign error_valid = state == S_FAIL_LOG;
  assign error_kind = error_kind_q;
  assign error_addr = error_addr_q;

  // Register outputs
  assign root_write = state == S_NWB_ROOT_WRITE;
  assign root_index = nwb_index[1:0];
  assign root_value = counter_plus;
  assign flush_busy = flush_busy_q;
  assign flush_end = state == S_FLUSH_END;
  assign flush_ok = !error_pending;
  assign seq_idle = (state == S_IDLE) && !flush_busy_q;
  assign pipe_invalidate = invalidate;

  // Pipe commands
  always_comb begin
    cmd_valid = 1'b1;
    cmd_kind = CMD_END_OK;
    cmd_slot = {op_id_q[6:0], op_way_q};
    case (state)
      S_OP_INSTALL: cmd_kind = CMD_INSTALL;
      S_OP_END: cmd_kind = CMD_END_OK;
      S_OP_END_ERROR: cmd_kind = CMD_END_ERROR;
      S_FLUSH_READ_SLOT: begin
        cmd_kind = CMD_READ_SLOT;
        cmd_slot = flush_slot;
      end
      S_FLUSH_CLEAN: begin
        cmd_kind = CMD_CLEAN_SLOT;
        cmd_slot = flush_slot;
      end
      default: cmd_valid = 1'b0;
    endcase
  end

  assign cmd_tag = op_id_q[19:7];
  assign cmd_dirty = op_update_q;
  assign cmd_write_data = 1'b1;
  assign cmd_status = ((error_kind_q == ERROR_CONTEXT_MAC) || (error_kind_q == ERROR_NODE_MAC)) ?
                      2'd2 : 2'd3;
  assign cmd_line = line;

  // Counter cache requests
  assign lookup_start = (state == S_WALK_LOOK) ||
                        ((state == S_WALK_UNLINK) && (nwb_level != 3'd6)) ||
                        ((state == S_NWB_BEGIN) && (nwb_level != 3'd6));
  assign lookup_level = (state == S_WALK_LOOK) ? walk_level : nwb_level + 3'd1;
  assign lookup_index = (state == S_WALK_LOOK) ? walk_index : {3'd0, nwb_index[16:3]};
  assign alloc_start = state == S_WALK_ALLOC;
  assign dirty_start = state == S_FLUSH_NODE;

  always_comb begin
    tag_op = TAG_NONE;
    tag_slot = walk_slot;
    case (state)
      S_WALK_STEP: begin
        tag_op = walk_parent_root ? TAG_NONE : TAG_COUNT_UP;
        tag_slot = walk_parent;
      end
      S_WALK_UNLINK_DOWN: begin
        tag_op = TAG_COUNT_DOWN;
        tag_slot = nwb_parent;
      end
      S_WALK_DROP: tag_op = TAG_INVALIDATE;
      S_WALK_SET: tag_op = TAG_SET;
      S_WALK_FAIL: tag_op = walk_set ? TAG_INVALIDATE : TAG_NONE;
      S_WALK_FAIL_UP: begin
        tag_op = walk_reserved ? TAG_COUNT_DOWN : TAG_NONE;
        tag_slot = walk_parent;
      end
      S_CWB_LEAF_DIRTY: tag_op = TAG_DIRTY;
      S_NWB_PARENT_DIRTY: begin
        tag_op = TAG_DIRTY;
        tag_slot = nwb_parent;
      end
      S_FLUSH_NODE_CLEAN: begin
        tag_op = TAG_CLEAN;
        tag_slot = nwb_slot;
      end
      default: begin
      end
    endcase
  end

  // Node reads from the NoC go straight into the node buffer
  always_comb begin
    buf_op = BUF_NONE;
    buf_slot = walk_slot;
    if (rd_beat_valid && (rd_beat_kind == KIND_NODE)) begin
      buf_op = rd_beat_index ? BUF_LOAD_HIGH : BUF_LOAD_LOW;
    end else begin
      case (state)
        S_CWB_LEAF: buf_op = BUF_READ;
        S_CWB_SET: buf_op = BUF_COUNTER;
        S_CWB_LEAF_WRITE: buf_op = BUF_WRITE;
        S_FILL_LEAF: buf_op = BUF_READ;
        S_WALK_PARENT: begin
          buf_op = walk_parent_root ? BUF_NONE : BUF_READ;
          buf_slot = walk_parent;
        end
        S_WALK_BRANCH: buf_op = counter_zero ? BUF_CLEAR : BUF_NONE;
        S_WALK_INFO: buf_op = BUF_READ;
        S_WALK_STORE: buf_op = BUF_WRITE_NEW;
        S_FLUSH_NODE_INFO: begin
          buf_op = BUF_READ;
          buf_slot = nwb_slot;
        end
        S_NWB_PARENT_READ: begin
          buf_op = BUF_READ;
          buf_slot = nwb_parent;
        end
        S_NWB_SET: buf_op = BUF_COUNTER;
        S_NWB_PARENT_WRITE: begin
          buf_op = BUF_WRITE;
          buf_slot = nwb_parent;
        end
        S_NWB_READ: begin
          buf_op = BUF_READ;
          buf_slot = nwb_slot;
        end
        default: begin
        end
      endcase
    end
  end

  vi_ctr_cache u_ctr_cache (
    .clk               (clk),
    .rst_active        (rst_active),
    .scan_en           (scan_en),
    .lookup_start      (lookup_start),
    .lookup_level      (lookup_level),
    .lookup_index      (lookup_index),
    .lookup_done       (lookup_done),
    .lookup_hit        (lookup_hit),
    .lookup_slot       (lookup_slot),
    .alloc_start       (alloc_start),
    .alloc_done        (alloc_done),
    .alloc_slot        (alloc_slot),
    .dirty_start       (dirty_start),
    .dirty_level       (flush_level),
    .dirty_done        (dirty_done),
    .dirty_found       (dirty_found),
    .dirty_slot        (dirty_node_slot),
    .info_slot         (info_slot),
    .info_valid        (info_valid),
    .info_dirty        (info_dirty),
    .tag_op            (tag_op),
    .tag_slot          (tag_slot),
    .tag_level         (walk_level),
    .tag_index         (walk_index),
    .invalidate        (invalidate),
    .buf_op            (buf_op),
    .buf_slot          (buf_slot),
    .buf_data          (rd_beat_data),
    .buf_counter       (counter_select),
    .buf_counter_value (counter_plus),
    .buf_done          (buf_done),
    .node              (node),
    .counter_select    (counter_select),
    .counter_value     (counter_value)
  );

  // Address unit: base plus offset, 16 bits a cycle
  always_comb begin
    addr_issue = 1'b1;
    addr_kind = ADDR_VICTIM_CONTEXT;
    case (state)
      S_CWB_BEGIN: addr_kind = ADDR_VICTIM_CONTEXT;
      S_CWB_ADDR_MAC: addr_kind = ADDR_VICTIM_MAC;
      S_FILL_BEGIN: addr_kind = ADDR_OP_CONTEXT;
      S_FILL_ADDR_MAC: addr_kind = ADDR_OP_MAC;
      S_WALK_BRANCH: begin
        addr_issue = !counter_zero;
        addr_kind = ADDR_WALK_NODE;
      end
      S_NWB_ADDR: addr_kind = ADDR_EVICT_NODE;
      default: addr_issue = 1'b0;
    endcase
  end

  assign offset_level = (addr_dest == ADDR_WALK_NODE) ? walk_level : nwb_level;
  assign offset_index = (addr_dest == ADDR_WALK_NODE) ? walk_index : nwb_index;

  // Level offsets: OFF(k) has no bit in common with 64 * j
  always_comb begin
    case (offset_level)
      3'd1: node_offset = 24'h000000;
      3'd2: node_offset = 24'h800000;
      3'd3: node_offset = 24'h900000;
      3'd4: node_offset = 24'h920000;
      3'd5: node_offset = 24'h924000;
      default: node_offset = 24'h924800;
    endcase
    node_offset = node_offset | {1'b0, offset_index, 6'd0};
  end

  always_comb begin
    case (addr_dest)
      ADDR_VICTIM_CONTEXT: begin
        addr_base = ctx_base;
        addr_offset = {38'd0, victim_id, 6'd0};
      end
      ADDR_VICTIM_MAC: begin
        addr_base = mac_base;
        addr_offset = {41'd0, victim_id, 3'd0};
      end
      ADDR_OP_CONTEXT: begin
        addr_base = ctx_base;
        addr_offset = {38'd0, op_id_q, 6'd0};
      end
      ADDR_OP_MAC: begin
        addr_base = mac_base;
        addr_offset = {41'd0, op_id_q, 3'd0};
      end
      default: begin
        addr_base = tree_base;
        addr_offset = {40'd0, node_offset};
      end
    endcase
  end

  // Operands of one quarter are selected in one cycle and added in the next
  assign addr_part_sum = {1'b0, addr_base_part} + {1'b0, addr_offset_part} + {16'd0, addr_carry};
  assign addr_busy = addr_stepping || addr_adding || addr_write;

  always_ff @(posedge clk) begin
    if (rst_active) begin
      addr_stepping <= 1'b0;
      addr_adding <= 1'b0;
      addr_write <= 1'b0;
      addr_step <= '0;
      addr_part <= '0;
      addr_base_part <= '0;
      addr_offset_part <= '0;
      addr_carry <= 1'b0;
      addr_dest <= '0;
      addr_sum <= '0;
      victim_context_addr <= '0;
      victim_mac_addr <= '0;
      op_context_addr <= '0;
      op_mac_addr <= '0;
      node_addr <= '0;
    end else begin
      addr_adding <= addr_stepping;
      addr_write <= addr_adding && (addr_part == 2'd3);
      if (addr_issue) begin
        addr_stepping <= 1'b1;
        addr_step <= '0;
        addr_dest <= addr_kind;
      end else if (addr_stepping) begin
        addr_step <= addr_step + 2'd1;
        if (addr_step == 2'd3) begin
          addr_stepping <= 1'b0;
        end
      end
      if (addr_stepping) begin
        addr_part <= addr_step;
        addr_base_part <= addr_base[16*addr_step +: 16];
        addr_offset_part <= addr_offset[16*addr_step +: 16];
      end
      if (addr_issue) begin
        addr_carry <= 1'b0;
      end else if (addr_adding) begin
        // Constant part-selects: Yosys reads a variable one on the left as its lowest quarter only
        for (int quarter = 0; quarter < 4; quarter++) begin
          if (addr_part == 2'(quarter)) begin
            addr_sum[16*quarter +: 16] <= addr_part_sum[15:0];
          end
        end
        addr_carry <= addr_part_sum[16];
      end
      if (addr_write) begin
        case (addr_dest)
          ADDR_VICTIM_CONTEXT: victim_context_addr <= addr_sum[63:6];
          ADDR_VICTIM_MAC: victim_mac_addr <= addr_sum[63:3];
          ADDR_OP_CONTEXT: op_context_addr <= addr_sum[63:6];
          ADDR_OP_MAC: op_mac_addr <= addr_sum[63:3];
          default: node_addr <= addr_sum[63:6];
        endcase
      end
    end
  end

  // AES jobs
  assign job_start = (state == S_CWB_CRYPTO) || ((state == S_FILL_BRANCH) && !counter_zero) ||
                     (state == S_WALK_CRYPTO) || (state == S_NWB_CRYPTO);
  assign job_node = (state == S_WALK_CRYPTO) || (state == S_NWB_CRYPTO);

  always_comb begin
    case (state)
      S_CWB_CRYPTO: job_addr = victim_context_addr;
      S_FILL_BRANCH: job_addr = op_context_addr;
      default: job_addr = node_addr;
    endcase
  end

  vi_seq_crypto #(
    .AES_ENGINES (AES_ENGINES)
  ) u_crypto (
    .clk           (clk),
    .rst_active    (rst_active),
    .job_start     (job_start),
    .job_node      (job_node),
    .job_addr      (job_addr),
    .job_counter   (counter),
    .job_done      (job_done),
    .job_busy      (job_busy),
    .keystream     (keystream),
    .mask          (mask),
    .engine_start  (engine_start),
    .engine_lanes  (engine_lanes),
    .engine_blocks (engine_blocks),
    .engine_ready  (engine_ready),
    .engine_done   (engine_done),
    .engine_out    (engine_out)
  );

  generate
    for (genvar e = 0; e < 2; e++) begin : engines
      if (e < AES_ENGINES) begin : present
        vi_aes u_aes (
          .clk         (clk),
          .rst_active  (rst_active),
          .scan_en     (scan_en),
          .key         (aes_key),
          .start       (engine_start[e]),
          .start_lanes (engine_lanes[3*e +: 3]),
          .blocks_in   (engine_blocks[384*e +: 384]),
          .ready       (engine_ready[e]),
          .done        (engine_done[e]),
          .done_lanes  (),
          .blocks_out  (engine_out[384*e +: 384])
        );
      end else begin : absent
        assign engine_ready[e] = 1'b0;
        assign engine_done[e] = 1'b0;
        assign engine_out[384*e +: 384] = '0;
      end
    end
  endgenerate

  // Hash feeder
  assign hash_start = (state == S_CWB_HASH) || ((state == S_FILL_READ_CHECK) && !read_error) ||
                      ((state == S_WALK_READ_CHECK) && !read_error) || (state == S_NWB_HASH);

  assign hash_source = ((state == S_CWB_HASH) || (state == S_FILL_READ_CHECK)) ? HASH_LINE :
                                                                                 HASH_NODE;
  assign hash_next_word = (hash_source_q == HASH_LINE) ? line[64*hash_count +: 64] :
                                                         node[64*hash_count +: 64];

  assign hash_done = hash_state == H_DONE;
  assign ghash_clear = (hash_state == H_CLEAR) && ghash_ready;
  assign ghash_word_valid = hash_state == H_WORDS;

  always_ff @(posedge clk) begin
    if (rst_active) begin
      hash_state <= H_IDLE;
      hash_source_q <= '0;
      hash_count <= '0;
      hash_word <= '0;
    end else begin
      case (hash_state)
        H_CLEAR: begin
          if (ghash_ready) begin
            hash_count <= '0;
            hash_state <= H_LOAD;
          end
        end
        H_LOAD: begin
          hash_word <= hash_next_word;
          hash_count <= hash_count + 3'd1;
          hash_state <= H_WORDS;
        end
        H_WORDS: begin
          if (ghash_ready) begin
            hash_word <= hash_next_word;
            hash_count <= hash_count + 3'd1;
            if (hash_count == ((hash_source_q == HASH_NODE) ? 3'd7 : 3'd0)) begin
              hash_state <= H_TAIL;
            end
          end
        end
        H_TAIL: begin
          hash_state <= H_DRAIN;
        end
        H_DRAIN: begin
          if (ghash_ready) begin
            hash_state <= H_DONE;
          end
        end
        default: begin
        end
      endcase
      if (hash_start) begin
        hash_source_q <= hash_source;
        hash_state <= H_CLEAR;
      end
    end
  end

  vi_ghash64 u_ghash (
    .clk        (clk),
    .rst_active (rst_active),
    .scan_en    (scan_en),
    .hash_key   (hash_key),
    .clear      (ghash_clear),
    .word_valid (ghash_word_valid),
    .word       (hash_word),
    .ready      (ghash_ready),
    .digest     (ghash_digest)
  );

  // Context buffer, clocked only when loaded. The fill takes it only after the victim's write
  // data has left, so one buffer serves both.
  assign line_enable = ((state == S_IDLE) && op_start && op_victim_valid && op_victim_dirty) ||
                       ((state == S_FLUSH_SLOT_WAIT) && slot_rsp_valid) ||
                       (state == S_CWB_ENCRYPT) ||
                       (state == S_FILL_DECRYPT) ||
                       (rd_beat_valid && (rd_beat_kind == KIND_CONTEXT)) ||
                       ((state == S_FILL_BRANCH) && counter_zero) ||
                       ((state == S_OP_AFTER_WRITE_BACK) && op_update_q);

  vi_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable || rst_active),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst_active) begin
      line <= '0;
    end else if (rd_beat_valid && (rd_beat_kind == KIND_CONTEXT)) begin
      if (rd_beat_index) begin
        line[511:256] <= rd_beat_data;
      end else begin
        line[255:0] <= rd_beat_data;
      end
    end else if ((state == S_CWB_ENCRYPT) || (state == S_FILL_DECRYPT)) begin
      line <= line ^ keystream;
    end else if (state == S_IDLE) begin
      line <= op_line;
    end else if (state == S_FLUSH_SLOT_WAIT) begin
      line <= slot_line;
    end else if (state == S_OP_AFTER_WRITE_BACK) begin
      line <= op_data;
    end else begin
      line <= '0;
    end
  end

  // MAC read from its lane
  always_ff @(posedge clk) begin
    if (rst_active) begin
      mac_read <= '0;
    end else if (rd_beat_valid && (rd_beat_kind == KIND_MAC)) begin
      mac_read <= rd_beat_data[64*op_mac_addr[4:3] +: 64];
    end
  end

  // NoC requests
  always_comb begin
    rd_req_valid = 1'b1;
    rd_req_addr = {node_addr, 6'd0};
    rd_req_two = 1'b1;
    rd_req_kind = KIND_NODE;
    case (state)
      S_WALK_READ: begin
      end
      S_FILL_READ_CONTEXT: begin
        rd_req_addr = {op_context_addr, 6'd0};
        rd_req_kind = KIND_CONTEXT;
      end
      S_FILL_READ_MAC: begin
        rd_req_addr = {op_mac_addr[63:5], 5'd0};
        rd_req_two = 1'b0;
        rd_req_kind = KIND_MAC;
      end
      default: rd_req_valid = 1'b0;
    endcase
  end

  always_comb begin
    wr_req_valid = 1'b1;
    wr_req_addr = {node_addr, 6'd0};
    wr_req_two = 1'b1;
    wr_req_kind = KIND_NODE;
    wr_req_strb = {32{1'b1}};
    case (state)
      S_NWB_WRITE: begin
      end
      S_CWB_WRITE_CONTEXT: begin
        wr_req_addr = {victim_context_addr, 6'd0};
        wr_req_kind = KIND_CONTEXT;
      end
      S_CWB_WRITE_MAC: begin
        wr_req_addr = {victim_mac_addr[63:5], 5'd0};
        wr_req_two = 1'b0;
        wr_req_kind = KIND_MAC;
        wr_req_strb = 32'h000000ff << (8 * victim_mac_addr[4:3]);
      end
      default: wr_req_valid = 1'b0;
    endcase
  end

  always_comb begin
    case (wd_kind)
      KIND_CONTEXT: wd_data = wd_index ? line[511:256] : line[255:0];
      KIND_MAC: wd_data = {4{mac_calc}};
      default: wd_data = wd_index ? {mac_calc, node[447:256]} : node[255:0];
    endcase
  end

  vi_axi_m u_axi_m (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_active    (rst_active),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_two    (rd_req_two),
    .rd_req_kind   (rd_req_kind),
    .rd_beat_valid (rd_beat_valid),
    .rd_beat_kind  (rd_beat_kind),
    .rd_beat_index (rd_beat_index),
    .rd_beat_data  (rd_beat_data),
    .rd_beat_error (rd_beat_error),
    .wr_req_valid  (wr_req_valid),
    .wr_req_ready  (wr_req_ready),
    .wr_req_addr   (wr_req_addr),
    .wr_req_two    (wr_req_two),
    .wr_req_kind   (wr_req_kind),
    .wr_req_strb   (wr_req_strb),
    .wd_kind       (wd_kind),
    .wd_index      (wd_index),
    .wd_data       (wd_data),
    .wd_busy       (wd_busy),
    .wr_resp_valid (wr_resp_valid),
    .wr_resp_kind  (wr_resp_kind),
    .wr_resp_error (wr_resp_error),
    .reads_busy    (reads_busy),
    .writes_busy   (writes_busy),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // Ordering checks
  always_ff @(posedge clk) begin
    if (!rst_active) begin
      if (op_start) begin
        assert (state == S_IDLE)
          else $error("operation started while the sequencer is busy");
      end
      if (cmd_valid && ((cmd_kind == CMD_END_OK) || (cmd_kind == CMD_END_ERROR) ||
                        (cmd_kind == CMD_INSTALL))) begin
        assert (!noc_busy)
          else $error("operation ends with a NoC transaction open");
      end
      if (flush_end) begin
        assert (!noc_busy)
          else $error("flush ends with a NoC transaction open");
      end
      if ((state == S_NWB_LOOK_WAIT) && lookup_done) begin
        assert (lookup_hit)
          else $error("parent of a dirty node is not cached");
      end
      if ((state == S_WALK_UNLINK_WAIT) && lookup_done) begin
        assert (lookup_hit)
          else $error("parent of an evicted node is not cached");
      end
    end
  end

endmodule
