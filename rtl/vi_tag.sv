// Tag array

module vi_tag (
  input  logic        clk,
  input  logic        rst_active,

  // S1 access, from the S0 register
  input  logic [6:0]  access_set,
  input  logic        access_read,
  input  logic        access_install,
  input  logic [1:0]  access_way,
  input  logic [12:0] access_tag,

  // S2 compare, from the S1 register
  input  logic [6:0]  compare_set,
  input  logic [12:0] compare_tag,
  input  logic        compare_enable,
  input  logic        save_row,
  input  logic [1:0]  select_way,
  output logic [3:0]  hit_way,
  output logic [3:0]  set_valid,
  output logic [3:0]  set_dirty,
  output logic [2:0]  set_plru,
  output logic [1:0]  victim_way,
  output logic [12:0] selected_tag,

  // S2 state write of the compared set
  input  logic        state_write,
  input  logic [3:0]  next_valid,
  input  logic [3:0]  next_dirty,
  input  logic [2:0]  next_plru,
  input  logic        invalidate,

  // Dirty summary
  output logic        dirty_any,
  output logic [8:0]  dirty_slot
);

  logic [63:0]        tag_row;
  logic [63:0]        saved_row;
  logic [63:0]        install_row;

  logic [127:0][3:0]  valid_bits;
  logic [127:0][3:0]  dirty_bits;
  logic [127:0][2:0]  plru_bits;

  logic [3:0]         read_valid;
  logic [3:0]         read_dirty;
  logic [2:0]         read_plru;
  logic               follows;
  logic [3:0]         written_valid;
  logic [3:0]         written_dirty;
  logic [2:0]         written_plru;

  logic [3:0]         tag_match;

  // Install row: the saved row with the new tag in one way
  always_comb begin
    install_row = saved_row;
    for (int way = 0; way < 4; way++) begin
      if (access_way == 2'(way)) begin
        install_row[16*way +: 16] = {3'b000, access_tag};
      end
    end
  end

  // Tag macro
  vi_sram_128x64 u_tag_sram (
    .clk   (clk),
    .ce    (access_read | access_install),
    .we    (access_install),
    .addr  (access_set),
    .wdata (install_row),
    .rdata (tag_row)
  );

  // Row copy for the install merge
  // Only the operation's own install writes a tag row, so the row read by
  // its probe stays current until then.
  always_ff @(posedge clk) begin
    if (rst_active) begin
      saved_row <= '0;
    end else if (save_row) begin
      saved_row <= tag_row;
    end
  end

  // Valid and dirty bits
  always_ff @(posedge clk) begin
    if (rst_active) begin
      valid_bits <= '0;
      dirty_bits <= '0;
    end else if (invalidate) begin
      valid_bits <= '0;
      dirty_bits <= '0;
    end else if (state_write) begin
      valid_bits[compare_set] <= next_valid;
      dirty_bits[compare_set] <= next_dirty;
    end
  end

  // Tree-PLRU bits
  always_ff @(posedge clk) begin
    if (rst_active) begin
      plru_bits <= '0;
    end else if (state_write) begin
      plru_bits[compare_set] <= next_plru;
    end
  end

  // S1 state read of the next set
  // The slot in S2 writes its set at the same edge, so its written row is
  // kept and replaces the flop read when the sets are equal.
  always_ff @(posedge clk) begin
    if (rst_active) begin
      read_valid <= '0;
      read_dirty <= '0;
      read_plru <= '0;
      follows <= 1'b0;
      written_valid <= '0;
      written_dirty <= '0;
      written_plru <= '0;
    end else begin
      read_valid <= invalidate ? 4'b0000 : valid_bits[access_set];
      read_dirty <= invalidate ? 4'b0000 : dirty_bits[access_set];
      read_plru <= plru_bits[access_set];
      follows <= state_write && (access_set == compare_set);
      written_valid <= invalidate ? 4'b0000 : next_valid;
      written_dirty <= invalidate ? 4'b0000 : next_dirty;
      written_plru <= next_plru;
    end
  end

  // Current state of the compared set
  assign set_valid = follows ? written_valid : read_valid;
  assign set_dirty = follows ? written_dirty : read_dirty;
  assign set_plru = follows ? written_plru : read_plru;

  // Way compare
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_match[way] = tag_row[16*way +: 13] == compare_tag;
    end
  end

  assign hit_way = tag_match & set_valid & {4{compare_enable}};

  // Victim: lowest invalid way, else the PLRU way
  always_comb begin
    if (!set_valid[0]) begin
      victim_way = 2'd0;
    end else if (!set_valid[1]) begin
      victim_way = 2'd1;
    end else if (!set_valid[2]) begin
      victim_way = 2'd2;
    end else if (!set_valid[3]) begin
      victim_way = 2'd3;
    end else if (set_plru[0]) begin
      victim_way = {1'b1, set_plru[2]};
    end else begin
      victim_way = {1'b0, set_plru[1]};
    end
  end

  assign selected_tag = tag_row[16*select_way +: 13];

  // Lowest dirty slot, a binary tree over slot = {set, way}
  logic [511:0]       node_any;
  logic [511:0][8:0]  node_index;
  logic [511:0]       next_any;
  logic [511:0][8:0]  next_index;

  always_comb begin
    node_any = dirty_bits;
    node_index = '0;
    next_any = '0;
    next_index = '0;
    for (int level = 1; level <= 9; level++) begin
      for (int node = 0; node < (512 >> level); node++) begin
        next_any[node] = node_any[2*node] | node_any[2*node+1];
        if (node_any[2*node]) begin
          next_index[node] = node_index[2*node];
        end else begin
          next_index[node] = node_index[2*node+1] | (9'd1 << (level - 1));
        end
      end
      node_any = next_any;
      node_index = next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_active) begin
      dirty_any <= 1'b0;
      dirty_slot <= '0;
    end else begin
      dirty_any <= node_any[0];
      dirty_slot <= node_index[0];
    end
  end

endmodule
