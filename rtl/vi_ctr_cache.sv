// Counter cache, 64 tree nodes

module vi_ctr_cache (
  input  logic         clk,
  input  logic         rst_active,
  input  logic         scan_en,

  // Lookup of (level, index), done three cycles later; one search at a time
  input  logic         lookup_start,
  input  logic [2:0]   lookup_level,
  input  logic [16:0]  lookup_index,
  output logic         lookup_done,
  output logic         lookup_hit,
  output logic [5:0]   lookup_slot,

  // Victim search, done three cycles after its last pass
  input  logic         alloc_start,
  output logic         alloc_done,
  output logic [5:0]   alloc_slot,

  // Search for a dirty node of one level, done three cycles later
  input  logic         dirty_start,
  input  logic [2:0]   dirty_level,
  output logic         dirty_done,
  output logic         dirty_found,
  output logic [5:0]   dirty_slot,

  // Valid and dirty bits of one slot, one cycle after info_slot
  input  logic [5:0]   info_slot,
  output logic         info_valid,
  output logic         info_dirty,

  // Tag updates, applied one cycle later
  input  logic [2:0]   tag_op,
  input  logic [5:0]   tag_slot,
  input  logic [2:0]   tag_level,
  input  logic [16:0]  tag_index,
  input  logic         invalidate,

  // Node buffer; a node in the macros holds {level, index} in bits 467:448 instead of its MAC
  input  logic [2:0]   buf_op,
  input  logic [5:0]   buf_slot,
  input  logic [255:0] buf_data,
  input  logic [2:0]   buf_counter,
  input  logic [55:0]  buf_counter_value,
  output logic         buf_done,
  output logic [511:0] node,

  // Counter of the node buffer, one cycle after counter_select
  input  logic [2:0]   counter_select,
  output logic [55:0]  counter_value
);

  // Tag operations
  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_SET = 3'd1;
  localparam logic [2:0] TAG_INVALIDATE = 3'd2;
  localparam logic [2:0] TAG_DIRTY = 3'd3;
  localparam logic [2:0] TAG_CLEAN = 3'd4;
  localparam logic [2:0] TAG_COUNT_UP = 3'd5;
  localparam logic [2:0] TAG_COUNT_DOWN = 3'd6;

  // Node buffer operations
  localparam logic [2:0] BUF_READ = 3'd1;
  localparam logic [2:0] BUF_WRITE = 3'd2;
  localparam logic [2:0] BUF_LOAD_LOW = 3'd3;
  localparam logic [2:0] BUF_LOAD_HIGH = 3'd4;
  localparam logic [2:0] BUF_CLEAR = 3'd5;
  localparam logic [2:0] BUF_COUNTER = 3'd6;
  localparam logic [2:0] BUF_WRITE_NEW = 3'd7;

  // Lowest set bit of a 64-bit vector, in two levels of eight
  function automatic logic [6:0] first_set(logic [63:0] vector);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] members;
    logic [2:0] member;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[8*g +: 8];
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    members = vector[8*group +: 8];
    member = 3'd0;
    for (int m = 7; m >= 0; m--) begin
      if (members[m]) begin
        member = 3'(m);
      end
    end
    return {|group_any, group, member};
  endfunction

  // Searches sharing one vector register and one encoder
  localparam logic [1:0] SEARCH_LOOKUP = 2'd0;
  localparam logic [1:0] SEARCH_ALLOC = 2'd1;
  localparam logic [1:0] SEARCH_DIRTY = 2'd2;

  // Victim search passes, in order
  localparam logic [2:0] PASS_FREE = 3'd0;
  localparam logic [2:0] PASS_FRESH_AHEAD = 3'd1;
  localparam logic [2:0] PASS_FRESH = 3'd2;
  localparam logic [2:0] PASS_EVICT_AHEAD = 3'd3;
  localparam logic [2:0] PASS_EVICT = 3'd4;

  // Tags
  logic [63:0] tag_valid;
  logic [63:0] tag_dirty;
  logic [63:0] tag_ref;
  logic [2:0]  tag_levels [64];
  logic [16:0] tag_indexes [64];
  logic [3:0]  tag_counts [64];
  logic [3:0]  count_next;
  logic [2:0]  update_op;
  logic [5:0]  update_slot;
  logic [2:0]  update_level;
  logic [16:0] update_index;

  // Search pipeline: vector, encode, result
  logic        search_a;
  logic        search_b;
  logic        search_c;
  logic [1:0]  search_kind;
  logic [2:0]  pass;
  logic [2:0]  key_level;
  logic [16:0] key_index;
  logic [63:0] evictable;
  logic [63:0] hand_mask;
  logic [63:0] vector;
  logic [63:0] vector_q;
  logic [6:0]  first;
  logic        found;
  logic [5:0]  slot;
  logic        alloc_retry;
  logic [5:0]  hand;
  logic [63:0] slot_mask;
  logic [63:0] ref_clear;
  logic [63:0] ref_next;

  // Macro and node buffer control
  logic         sram_ce;
  logic         sram_we;
  logic         sram_new;
  logic [255:0] sram_high_wdata;
  logic [5:0]   sram_addr;
  logic [255:0] sram_low_rdata;
  logic [255:0] sram_high_rdata;
  logic         read_a;
  logic         read_b;
  logic         node_enable;
  logic         node_clk;

  // Search vector of each kind and pass
  assign hand_mask = {64{1'b1}} << hand;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      evictable[s] = tag_valid[s] && (tag_counts[s] == 4'd0);
    end
    case (search_kind)
      SEARCH_LOOKUP: begin
        for (int s = 0; s < 64; s++) begin
          vector[s] = tag_valid[s] && (tag_levels[s] == key_level) && (tag_indexes[s] == key_index);
        end
      end
      SEARCH_DIRTY: begin
        for (int s = 0; s < 64; s++) begin
          vector[s] = tag_valid[s] && tag_dirty[s] && (tag_levels[s] == key_level);
        end
      end
      default: begin
        case (pass)
          PASS_FREE: vector = ~tag_valid;
          PASS_FRESH_AHEAD: vector = evictable & ~tag_ref & hand_mask;
          PASS_FRESH: vector = evictable & ~tag_ref;
          PASS_EVICT_AHEAD: vector = evictable & hand_mask;
          default: vector = evictable;
        endcase
      end
    endcase
  end

  assign first = first_set(vector_q);

  // A victim search that finds nothing in one pass tries the next
  assign alloc_retry = search_c && (search_kind == SEARCH_ALLOC) && !found;

  always_ff @(posedge clk) begin
    if (rst_active) begin
      search_a <= 1'b0;
      search_b <= 1'b0;
      search_c <= 1'b0;
      search_kind <= SEARCH_LOOKUP;
      pass <= PASS_FREE;
      key_level <= '0;
      key_index <= '0;
      vector_q <= '0;
      found <= 1'b0;
      slot <= '0;
    end else begin
      search_a <= lookup_start || alloc_start || dirty_start || alloc_retry;
      if (lookup_start) begin
        search_kind <= SEARCH_LOOKUP;
        key_level <= lookup_level;
        key_index <= lookup_index;
      end else if (dirty_start) begin
        search_kind <= SEARCH_DIRTY;
        key_level <= dirty_level;
      end else if (alloc_start) begin
        search_kind <= SEARCH_ALLOC;
        pass <= PASS_FREE;
      end else if (alloc_retry) begin
        pass <= pass + 3'd1;
      end
      search_b <= search_a;
      if (search_a) begin
        vector_q <= vector;
      end
      search_c <= search_b;
      if (search_b) begin
        found <= first[6];
        slot <= first[5:0];
      end
    end
  end

  assign lookup_done = search_c && (search_kind == SEARCH_LOOKUP);
  assign lookup_hit = found;
  assign lookup_slot = slot;
  assign dirty_done = search_c && (search_kind == SEARCH_DIRTY);
  assign dirty_found = found;
  assign dirty_slot = slot;
  assign alloc_done = search_c && (search_kind == SEARCH_ALLOC) && found;
  assign alloc_slot = slot;

  // The clock hand clears the reference bits it passes; when every candidate is referenced
  // they are all cleared
  assign slot_mask = {64{1'b1}} << slot;

  always_comb begin
    case (pass)
      PASS_FRESH_AHEAD: ref_clear = hand_mask & ~slot_mask;
      PASS_FRESH: ref_clear = hand_mask | ~slot_mask;
      PASS_EVICT_AHEAD: ref_clear = evictable;
      PASS_EVICT: ref_clear = evictable;
      default: ref_clear = '0;
    endcase
  end

  always_comb begin
    ref_next = tag_ref;
    if (alloc_done) begin
      ref_next = ref_next & ~ref_clear;
    end
    if (lookup_done) begin
      ref_next = ref_next | vector_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_active) begin
      hand <= '0;
    end else if (invalidate) begin
      hand <= '0;
    end else if (alloc_done && (pass != PASS_FREE)) begin
      hand <= slot + 6'd1;
    end
  end

  // Valid and dirty bits of one slot
  always_ff @(posedge clk) begin
    if (rst_active) begin
      info_valid <= 1'b0;
      info_dirty <= 1'b0;
    end else begin
      info_valid <= tag_valid[info_slot];
      info_dirty <= tag_dirty[info_slot];
    end
  end

  // Tag updates, registered first; one child count changes at a time
  always_ff @(posedge clk) begin
    if (rst_active) begin
      update_op <= TAG_NONE;
      update_slot <= '0;
      update_level <= '0;
      update_index <= '0;
    end else begin
      update_op <= tag_op;
      update_slot <= tag_slot;
      update_level <= tag_level;
      update_index <= tag_index;
    end
  end

  assign count_next = (update_op == TAG_COUNT_UP) ? tag_counts[update_slot] + 4'd1 :
                                                    tag_counts[update_slot] - 4'd1;

  always_ff @(posedge clk) begin
    if (rst_active) begin
      tag_valid <= '0;
      tag_dirty <= '0;
      tag_ref <= '0;
      for (int s = 0; s < 64; s++) begin
        tag_levels[s] <= '0;
        tag_indexes[s] <= '0;
        tag_counts[s] <= '0;
      end
    end else if (invalidate) begin
      tag_valid <= '0;
      tag_dirty <= '0;
      tag_ref <= '0;
      for (int s = 0; s < 64; s++) begin
        tag_counts[s] <= '0;
      end
    end else begin
      tag_ref <= ref_next;
      case (update_op)
        TAG_SET: begin
          tag_valid[update_slot] <= 1'b1;
          tag_dirty[update_slot] <= 1'b0;
          tag_ref[update_slot] <= 1'b1;
          tag_levels[update_slot] <= update_level;
          tag_indexes[update_slot] <= update_index;
          tag_counts[update_slot] <= '0;
        end
        TAG_INVALIDATE: begin
          tag_valid[update_slot] <= 1'b0;
          tag_dirty[update_slot] <= 1'b0;
          tag_ref[update_slot] <= 1'b0;
          tag_counts[update_slot] <= '0;
        end
        TAG_DIRTY: begin
          tag_dirty[update_slot] <= 1'b1;
          tag_ref[update_slot] <= 1'b1;
        end
        TAG_CLEAN: begin
          tag_dirty[update_slot] <= 1'b0;
        end
        TAG_COUNT_UP: begin
          tag_counts[update_slot] <= count_next;
        end
        TAG_COUNT_DOWN: begin
          tag_counts[update_slot] <= count_next;
        end
        default: begin
        end
      endcase
    end
  end

  // Macro control, registered one cycle after the request
  always_ff @(posedge clk) begin
    if (rst_active) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_new <= 1'b0;
      sram_addr <= '0;
      read_a <= 1'b0;
      read_b <= 1'b0;
      buf_done <= 1'b0;
    end else begin
      sram_ce <= (buf_op == BUF_READ) || (buf_op == BUF_WRITE) || (buf_op == BUF_WRITE_NEW);
      sram_we <= (buf_op == BUF_WRITE) || (buf_op == BUF_WRITE_NEW);
      sram_new <= buf_op == BUF_WRITE_NEW;
      if ((buf_op == BUF_READ) || (buf_op == BUF_WRITE) || (buf_op == BUF_WRITE_NEW)) begin
        sram_addr <= buf_slot;
      end
      read_a <= buf_op == BUF_READ;
      read_b <= read_a;
      buf_done <= read_b || (sram_ce && sram_we);
    end
  end

  // A new node gets its level and index in place of the MAC it was checked with
  assign sram_high_wdata = sram_new ? {44'd0, update_level, update_index, node[447:256]} :
                                      node[511:256];

  // Node bits 255:0 and 511:256 at one address
  vi_sram_64x256 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (node[255:0]),
    .rdata (sram_low_rdata)
  );

  vi_sram_64x256 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_high_wdata),
    .rdata (sram_high_rdata)
  );

  // Node buffer, clocked only when loaded
  assign node_enable = read_b || (buf_op == BUF_LOAD_LOW) || (buf_op == BUF_LOAD_HIGH) ||
                       (buf_op == BUF_CLEAR) || (buf_op == BUF_COUNTER);

  vi_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_enable || rst_active),
    .test_enable (scan_en),
    .gclk        (node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (rst_active) begin
      node <= '0;
    end else if (read_b) begin
      node <= {sram_high_rdata, sram_low_rdata};
    end else if (buf_op == BUF_LOAD_LOW) begin
      node[255:0] <= buf_data;
    end else if (buf_op == BUF_LOAD_HIGH) begin
      node[511:256] <= buf_data;
    end else if (buf_op == BUF_CLEAR) begin
      node <= '0;
    end else if (buf_op == BUF_COUNTER) begin
      // Constant part-selects: Yosys reads a variable one on the left as its lowest slot only
      for (int slot = 0; slot < 8; slot++) begin
        if (buf_counter == 3'(slot)) begin
          node[56*slot +: 56] <= buf_counter_value;
        end
      end
    end
  end

  // Selected counter
  always_ff @(posedge clk) begin
    if (rst_active) begin
      counter_value <= '0;
    end else begin
      counter_value <= node[56*counter_select +: 56];
    end
  end

  // Invariant: every cached node's parent is cached or is the root
  always_ff @(posedge clk) begin
    if (!rst_active && !invalidate) begin
      if (lookup_done) begin
        assert ((vector_q & (vector_q - 64'd1)) == 64'd0)
          else $error("node cached twice");
      end
      if (alloc_retry) begin
        assert (pass != PASS_EVICT)
          else $error("no node can be evicted");
      end
      if (update_op == TAG_SET) begin
        logic parent_found;
        parent_found = update_level == 3'd6;
        for (int p = 0; p < 64; p++) begin
          if (tag_valid[p] && (tag_levels[p] == update_level + 3'd1) &&
              (tag_indexes[p] == (update_index >> 3))) begin
            parent_found = 1'b1;
          end
        end
        assert (parent_found)
          else $error("node (%0d, %0d) installed without its parent", update_level, update_index);
        assert (!tag_valid[update_slot])
          else $error("node installed over a valid slot %0d", update_slot);
      end
      if (update_op == TAG_INVALIDATE) begin
        logic child_found;
        child_found = 1'b0;
        for (int c = 0; c < 64; c++) begin
          if (tag_valid[c] && (tag_levels[c] + 3'd1 == tag_levels[update_slot]) &&
              ((tag_indexes[c] >> 3) == tag_indexes[update_slot])) begin
            child_found = 1'b1;
          end
        end
        assert (!tag_valid[update_slot] || (!child_found && (tag_counts[update_slot] == 4'd0)))
          else $error("node in slot %0d evicted with a cached child", update_slot);
      end
      if (update_op == TAG_COUNT_UP) begin
        assert (tag_valid[update_slot] && (tag_counts[update_slot] < 4'd8))
          else $error("child count overflow in slot %0d", update_slot);
      end
      if (update_op == TAG_COUNT_DOWN) begin
        assert (tag_valid[update_slot] && (tag_counts[update_slot] != 4'd0))
          else $error("child count underflow in slot %0d", update_slot);
      end
      if (update_op == TAG_DIRTY) begin
        assert (tag_valid[update_slot])
          else $error("invalid slot %0d made dirty", update_slot);
      end
    end
  end

endmodule
