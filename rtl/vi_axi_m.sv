// AXI4 master for contexts, MACs and nodes

module vi_axi_m (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_active,

  // Read requests
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [63:0]  rd_req_addr,
  input  logic         rd_req_two,
  input  logic [1:0]   rd_req_kind,

  // Read beats, one cycle after the handshake
  output logic         rd_beat_valid,
  output logic [1:0]   rd_beat_kind,
  output logic         rd_beat_index,
  output logic [255:0] rd_beat_data,
  output logic         rd_beat_error,

  // Write requests
  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [63:0]  wr_req_addr,
  input  logic         wr_req_two,
  input  logic [1:0]   wr_req_kind,
  input  logic [31:0]  wr_req_strb,

  // Write data, loaded from wd_data beat by beat
  output logic [1:0]   wd_kind,
  output logic         wd_index,
  input  logic [255:0] wd_data,
  output logic         wd_busy,

  // Write responses, one cycle after the handshake
  output logic         wr_resp_valid,
  output logic [1:0]   wr_resp_kind,
  output logic         wr_resp_error,

  // Open transactions, including a beat or response not yet delivered
  output logic         reads_busy,
  output logic         writes_busy,

  // Write address channel
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // Write data channel
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // Write response channel
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // Read address channel
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // Read data channel
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  localparam int DEPTH = 4;

  // Open reads, in issue order
  logic [1:0]  read_kind [DEPTH];
  logic        read_two [DEPTH];
  logic [1:0]  read_head;
  logic [1:0]  read_tail;
  logic [2:0]  read_count;
  logic        read_beat;

  // Open writes, in issue order
  logic [1:0]  write_kind [DEPTH];
  logic [63:0] write_addr [DEPTH];
  logic        write_two [DEPTH];
  logic [1:0]  write_head;
  logic [1:0]  write_tail;
  logic [2:0]  write_count;

  // Write data stream
  logic [1:0]  data_left;
  logic [1:0]  data_kind;
  logic        data_index;
  logic [31:0] data_strb;

  logic        wd_take;
  logic        read_accept;
  logic        read_take;
  logic        read_last;
  logic        write_accept;
  logic        resp_take;
  logic [2:0]  read_count_next;
  logic [2:0]  write_count_next;
  logic        any_open_next;

  // Fixed fields
  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'b101;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arid = 4'd0;
  assign m_axi_arsize = 3'b101;
  assign m_axi_arburst = 2'b01;

  // Handshakes
  assign rd_req_ready = !m_axi_arvalid && (read_count != 3'(DEPTH));
  assign read_accept = rd_req_valid && rd_req_ready;
  assign read_take = m_axi_rvalid && m_axi_rready;
  assign read_last = read_beat == read_two[read_head];

  assign wd_busy = (data_left != 2'd0) || m_axi_wvalid;
  assign wr_req_ready = !m_axi_awvalid && !wd_busy && (write_count != 3'(DEPTH));
  assign write_accept = wr_req_valid && wr_req_ready;
  assign resp_take = m_axi_bvalid && m_axi_bready;

  assign wd_take = (data_left != 2'd0) && !m_axi_wvalid;
  assign wd_kind = data_kind;
  assign wd_index = data_index;

  // Transaction counts
  always_comb begin
    read_count_next = read_count;
    if (read_accept) begin
      read_count_next = read_count_next + 3'd1;
    end
    if (read_take && read_last) begin
      read_count_next = read_count_next - 3'd1;
    end
    write_count_next = write_count;
    if (write_accept) begin
      write_count_next = write_count_next + 3'd1;
    end
    if (resp_take) begin
      write_count_next = write_count_next - 3'd1;
    end
  end

  assign any_open_next = (read_count_next != 3'd0) || (write_count_next != 3'd0);

  assign reads_busy = (read_count != 3'd0) || rd_beat_valid;
  assign writes_busy = (write_count != 3'd0) || wr_resp_valid;

  // Read address channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else begin
      if (read_accept) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_active) begin
      m_axi_araddr <= '0;
      m_axi_arlen <= '0;
    end else if (read_accept) begin
      m_axi_araddr <= rd_req_addr;
      m_axi_arlen <= {7'd0, rd_req_two};
    end
  end

  // Open read queue
  always_ff @(posedge clk) begin
    if (rst_active) begin
      for (int i = 0; i < DEPTH; i++) begin
        read_kind[i] <= '0;
        read_two[i] <= 1'b0;
      end
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      read_beat <= 1'b0;
    end else begin
      if (read_accept) begin
        read_kind[read_tail] <= rd_req_kind;
        read_two[read_tail] <= rd_req_two;
        read_tail <= read_tail + 2'd1;
      end
      if (read_take) begin
        if (read_last) begin
          read_head <= read_head + 2'd1;
          read_beat <= 1'b0;
        end else begin
          read_beat <= 1'b1;
        end
      end
      read_count <= read_count_next;
    end
  end

  // Read beat register; the fields are loaded in every cycle and used only with rd_beat_valid
  always_ff @(posedge clk) begin
    if (rst_active) begin
      rd_beat_valid <= 1'b0;
      rd_beat_kind <= '0;
      rd_beat_index <= 1'b0;
      rd_beat_data <= '0;
      rd_beat_error <= 1'b0;
    end else begin
      rd_beat_valid <= read_take;
      rd_beat_kind <= read_kind[read_head];
      rd_beat_index <= read_beat;
      rd_beat_data <= m_axi_rdata;
      rd_beat_error <= m_axi_rresp != 2'b00;
    end
  end

  // Ready on both response channels while anything is open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_rready <= any_open_next;
      m_axi_bready <= any_open_next;
    end
  end

  // Write address channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
    end else begin
      if (write_accept) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_active) begin
      m_axi_awaddr <= '0;
      m_axi_awlen <= '0;
    end else if (write_accept) begin
      m_axi_awaddr <= wr_req_addr;
      m_axi_awlen <= {7'd0, wr_req_two};
    end
  end

  // Write data stream; a beat is loaded only into an empty register
  always_ff @(posedge clk) begin
    if (rst_active) begin
      data_left <= '0;
      data_kind <= '0;
      data_index <= 1'b0;
      data_strb <= '0;
      m_axi_wdata <= '0;
      m_axi_wstrb <= '0;
      m_axi_wlast <= 1'b0;
    end else begin
      if (write_accept) begin
        data_left <= wr_req_two ? 2'd2 : 2'd1;
        data_kind <= wr_req_kind;
        data_index <= 1'b0;
        data_strb <= wr_req_strb;
      end else if (wd_take) begin
        data_left <= data_left - 2'd1;
        data_index <= 1'b1;
      end
      if (wd_take) begin
        m_axi_wdata <= wd_data;
        m_axi_wstrb <= data_strb;
        m_axi_wlast <= data_left == 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
    end else if (wd_take) begin
      m_axi_wvalid <= 1'b1;
    end else if (m_axi_wready) begin
      m_axi_wvalid <= 1'b0;
    end
  end

  // Open write queue
  always_ff @(posedge clk) begin
    if (rst_active) begin
      for (int i = 0; i < DEPTH; i++) begin
        write_kind[i] <= '0;
        write_addr[i] <= '0;
        write_two[i] <= 1'b0;
      end
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (write_accept) begin
        write_kind[write_tail] <= wr_req_kind;
        write_addr[write_tail] <= wr_req_addr;
        write_two[write_tail] <= wr_req_two;
        write_tail <= write_tail + 2'd1;
      end
      if (resp_take) begin
        write_head <= write_head + 2'd1;
      end
      write_count <= write_count_next;
    end
  end

  // Write response register
  always_ff @(posedge clk) begin
    if (rst_active) begin
      wr_resp_valid <= 1'b0;
      wr_resp_kind <= '0;
      wr_resp_error <= 1'b0;
    end else begin
      wr_resp_valid <= resp_take;
      if (resp_take) begin
        wr_resp_kind <= write_kind[write_head];
        wr_resp_error <= m_axi_bresp != 2'b00;
      end
    end
  end

  // Ordering checks
  always_ff @(posedge clk) begin
    if (!rst_active) begin
      if (read_accept) begin
        for (int i = 0; i < DEPTH; i++) begin
          if ({1'b0, 2'(i) - write_head} < write_count) begin
            assert (!((rd_req_addr < write_addr[i] + (write_two[i] ? 64'd64 : 64'd32)) &&
                      (write_addr[i] < rd_req_addr + (rd_req_two ? 64'd64 : 64'd32))))
              else $error("read of %h issued while a write to %h is open", rd_req_addr,
                          write_addr[i]);
          end
        end
      end
      if (read_take) begin
        assert (read_count != 3'd0)
          else $error("read beat with no read open");
        assert (m_axi_rlast == read_last)
          else $error("rlast does not match the burst length");
      end
      if (resp_take) begin
        assert (write_count != 3'd0)
          else $error("write response with no write open");
      end
    end
  end

endmodule
