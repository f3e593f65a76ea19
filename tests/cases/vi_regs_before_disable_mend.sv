// The register block before the disable mend (commit d8c2a49), kept as the bad input of 'make -f tests/disable/disable.mk before'
// Core registers and control

module vi_regs (
  input  logic         clk,
  input  logic         rst_active,
  input  logic         scan_en,

  // Request from the register channels
  input  logic         lreq,
  input  logic         lwrite,
  input  logic [11:0]  laddr,
  input  logic [31:0]  lwdata,
  input  logic [3:0]   lwstrb,
  output logic         lack,
  output logic [31:0]  lrdata,
  output logic         lerr,
  output logic         irq_level,

  // Control to the sequencer and pipeline
  output logic         enable,
  output logic         hold,
  output logic         flush_start,
  output logic         invalidate,
  output logic [127:0] aes_key,
  output logic [63:0]  hash_key,
  output logic [63:0]  ctx_base,
  output logic [63:0]  mac_base,
  output logic [63:0]  tree_base,
  output logic [223:0] root_counters,

  // Updates from the sequencer
  input  logic         root_write,
  input  logic [1:0]   root_index,
  input  logic [55:0]  root_value,
  input  logic         flush_busy,
  input  logic         flush_end,
  input  logic         flush_ok,
  input  logic         error_valid,
  input  logic [2:0]   error_kind,
  input  logic [63:0]  error_addr,
  input  logic         seq_idle,
  input  logic         pipe_idle
);

  // Register offsets
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_ERR_COUNT    = 12'h014;
  localparam logic [11:0] ADDR_ERR_INFO     = 12'h018;
  localparam logic [11:0] ADDR_ERR_ADDR_LO  = 12'h020;
  localparam logic [11:0] ADDR_ERR_ADDR_HI  = 12'h024;
  localparam logic [11:0] ADDR_AES_KEY0     = 12'h040;
  localparam logic [11:0] ADDR_AES_KEY1     = 12'h044;
  localparam logic [11:0] ADDR_AES_KEY2     = 12'h048;
  localparam logic [11:0] ADDR_AES_KEY3     = 12'h04C;
  localparam logic [11:0] ADDR_HASH_KEY_LO  = 12'h050;
  localparam logic [11:0] ADDR_HASH_KEY_HI  = 12'h054;
  localparam logic [11:0] ADDR_CTX_BASE_LO  = 12'h060;
  localparam logic [11:0] ADDR_CTX_BASE_HI  = 12'h064;
  localparam logic [11:0] ADDR_MAC_BASE_LO  = 12'h068;
  localparam logic [11:0] ADDR_MAC_BASE_HI  = 12'h06C;
  localparam logic [11:0] ADDR_TREE_BASE_LO = 12'h070;
  localparam logic [11:0] ADDR_TREE_BASE_HI = 12'h074;
  localparam logic [11:0] ADDR_ROOT0_LO     = 12'h080;
  localparam logic [11:0] ADDR_ROOT0_HI     = 12'h084;
  localparam logic [11:0] ADDR_ROOT1_LO     = 12'h088;
  localparam logic [11:0] ADDR_ROOT1_HI     = 12'h08C;
  localparam logic [11:0] ADDR_ROOT2_LO     = 12'h090;
  localparam logic [11:0] ADDR_ROOT2_HI     = 12'h094;
  localparam logic [11:0] ADDR_ROOT3_LO     = 12'h098;
  localparam logic [11:0] ADDR_ROOT3_HI     = 12'h09C;

  localparam logic [31:0] ID_VALUE = 32'h5649_0001;

  // Register file state
  logic        enabled;
  logic        flush_running;
  logic        flush_done;
  logic        flush_failed;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [31:0] error_count;
  logic [2:0]  error_last_kind;
  logic        error_logged;
  logic [63:0] error_last_addr;
  logic        invalidate_pending;

  // Protected words: keys, bases and root counters, one clock gate each
  // The address and mask tables are flat vectors, word 0 at the top: Icarus takes no parameter arrays.
  localparam int WORDS = 20;
  localparam int ROOT_WORD = 12;
  localparam logic [WORDS*12-1:0] WORD_ADDRESS = {
    ADDR_AES_KEY0, ADDR_AES_KEY1, ADDR_AES_KEY2, ADDR_AES_KEY3, ADDR_HASH_KEY_LO, ADDR_HASH_KEY_HI,
    ADDR_CTX_BASE_LO, ADDR_CTX_BASE_HI, ADDR_MAC_BASE_LO, ADDR_MAC_BASE_HI, ADDR_TREE_BASE_LO, ADDR_TREE_BASE_HI,
    ADDR_ROOT0_LO, ADDR_ROOT0_HI, ADDR_ROOT1_LO, ADDR_ROOT1_HI, ADDR_ROOT2_LO, ADDR_ROOT2_HI, ADDR_ROOT3_LO, ADDR_ROOT3_HI
  };
  localparam logic [WORDS*32-1:0] WORD_MASK = {
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFC0, 32'hFFFF_FFFF, 32'hFFFF_FFF8, 32'hFFFF_FFFF, 32'hFFFF_FFC0, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF
  };

  logic [31:0] word [WORDS];

  // Access from the register channels
  logic access;
  logic write_access;

  assign access = lreq && !lack;
  assign write_access = access && lwrite;

  // Address decode and read data
  logic        mapped;
  logic        writable;
  logic        protected_register;
  logic [31:0] read_data;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    protected_register = 1'b0;
    read_data = 32'h0;
    case (laddr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        writable = 1'b1;
        read_data = {31'h0, enabled};
      end
      ADDR_STATUS: begin
        read_data = {26'h0, pipe_idle && seq_idle, hold, flush_failed, flush_done, flush_busy, enabled};
      end
      ADDR_IRQ_STATUS: begin
        writable = 1'b1;
        read_data = {30'h0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        writable = 1'b1;
        read_data = {30'h0, irq_enable};
      end
      ADDR_ERR_COUNT: begin
        read_data = error_count;
      end
      ADDR_ERR_INFO: begin
        read_data = {error_logged, 28'h0, error_last_kind};
      end
      ADDR_ERR_ADDR_LO: begin
        read_data = error_last_addr[31:0];
      end
      ADDR_ERR_ADDR_HI: begin
        read_data = error_last_addr[63:32];
      end
      ADDR_AES_KEY0, ADDR_AES_KEY1, ADDR_AES_KEY2, ADDR_AES_KEY3, ADDR_HASH_KEY_LO, ADDR_HASH_KEY_HI: begin
        writable = 1'b1;
        protected_register = 1'b1;
      end
      ADDR_CTX_BASE_LO: begin
        writable = 1'b1;
        protected_register = 1'b1;
        read_data = word[6];
      end
      ADDR_CTX_BASE_HI: begin
        writable = 1'b1;
        protected_register = 1'b1;
        read_data = word[7];
      end
      ADDR_MAC_BASE_LO: begin
        writable = 1'b1;
        protected_register = 1'b1;
        read_data = word[8];
      end
      ADDR_MAC_BASE_HI: begin
        writable = 1'b1;
        protected_register = 1'b1;
        read_data = word[9];
      end
      ADDR_TREE_BASE_LO: begin
        writable = 1'b1;
        protected_register = 1'b1;
        read_data = word[10];
      end
      ADDR_TREE_BASE_HI: begin
        writable = 1'b1;
        protected_register = 1'b1;
        read_data = word[11];
      end
      ADDR_ROOT0_LO, ADDR_ROOT1_LO, ADDR_ROOT2_LO, ADDR_ROOT3_LO: begin
        writable = 1'b1;
        protected_register = 1'b1;
        read_data = word[ROOT_WORD + 2 * laddr[4:3]];
      end
      ADDR_ROOT0_HI, ADDR_ROOT1_HI, ADDR_ROOT2_HI, ADDR_ROOT3_HI: begin
        writable = 1'b1;
        protected_register = 1'b1;
        read_data = word[ROOT_WORD + 2 * laddr[4:3] + 1];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Control decision table
  logic control_enable;
  logic control_flush;
  logic control_resume;
  logic control_discard;
  logic control_error;
  logic control_turn_on;
  logic control_turn_off;
  logic control_flush_start;
  logic control_resume_traffic;

  assign control_enable = lwdata[0];
  assign control_flush = lwdata[1];
  assign control_resume = lwdata[2];
  assign control_discard = lwdata[3];

  always_comb begin
    control_error = 1'b0;
    control_turn_on = 1'b0;
    control_turn_off = 1'b0;
    control_flush_start = 1'b0;
    control_resume_traffic = 1'b0;
    if (control_flush && control_resume) begin
      control_error = 1'b1;
    end else if (!enabled) begin
      if (control_enable && hash_key == 64'h0) begin
        control_error = 1'b1;
      end else if (control_enable) begin
        control_turn_on = 1'b1;
      end
    end else if (flush_running && (control_flush || control_resume || !control_enable)) begin
      control_error = 1'b1;
    end else if (control_enable) begin
      if (control_flush) begin
        control_flush_start = 1'b1;
      end else if (control_resume && (flush_done || flush_failed)) begin
        control_resume_traffic = 1'b1;
      end
    end else if (flush_done || control_discard) begin
      control_turn_off = 1'b1;
    end else begin
      control_error = 1'b1;
    end
  end

  // Write acceptance
  logic write_refused;
  logic write_allowed;
  logic write_commit;
  logic control_commit;

  assign write_refused = (protected_register && enabled) || (laddr == ADDR_CTRL && control_error);
  assign write_allowed = lwstrb == 4'hF && mapped && writable && !write_refused;
  assign write_commit = write_access && write_allowed;
  assign control_commit = write_commit && laddr == ADDR_CTRL;

  // Key and root clear on a discarding disable
  // Dropped dirty lines may hold counters whose writes already left the block, so the old key must never
  // be used with this root again: a disable with DISCARD clears both keys and the root.
  logic discard_clear;

  assign discard_clear = control_commit && control_turn_off && control_discard;

  // Control and interrupt clock gate
  logic control_clk;

  vi_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_access || flush_end || error_valid || rst_active),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // Enable and flush state
  always_ff @(posedge control_clk) begin
    if (rst_active) begin
      enabled <= 1'b0;
      hold <= 1'b0;
      flush_running <= 1'b0;
      flush_done <= 1'b0;
      flush_failed <= 1'b0;
    end else if (control_commit && control_turn_on) begin
      enabled <= 1'b1;
    end else if (control_commit && control_turn_off) begin
      enabled <= 1'b0;
      hold <= 1'b0;
      flush_done <= 1'b0;
      flush_failed <= 1'b0;
    end else if (control_commit && control_flush_start) begin
      hold <= 1'b1;
      flush_running <= 1'b1;
      flush_done <= 1'b0;
      flush_failed <= 1'b0;
    end else if (control_commit && control_resume_traffic) begin
      hold <= 1'b0;
      flush_done <= 1'b0;
      flush_failed <= 1'b0;
    end else if (flush_end && flush_running) begin
      flush_running <= 1'b0;
      flush_done <= flush_ok;
      flush_failed <= !flush_ok;
    end
  end

  // Interrupt status and enable
  always_ff @(posedge control_clk) begin
    if (rst_active) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
    end else begin
      if (write_commit && laddr == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~lwdata[1:0]) | {error_valid, flush_end};
      end else begin
        irq_status <= irq_status | {error_valid, flush_end};
      end
      if (write_commit && laddr == ADDR_IRQ_ENABLE) begin
        irq_enable <= lwdata[1:0];
      end
    end
  end

  assign irq_level = |(irq_status & irq_enable);

  // Error log, clocked only by an error report
  logic error_clk;

  vi_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_valid || rst_active),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst_active) begin
      error_count <= 32'h0;
      error_last_kind <= 3'h0;
      error_logged <= 1'b0;
      error_last_addr <= 64'h0;
    end else begin
      error_count <= error_count + {31'h0, error_count != 32'hFFFF_FFFF};
      error_last_kind <= error_kind;
      error_logged <= 1'b1;
      error_last_addr <= error_addr;
    end
  end

  // Protected words, each clocked only by its write or its root update
  // A root update from the sequencer wins over a register write. The map forbids both at once (the root
  // is writable only while disabled), and a counter must never move back.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_write;
    logic        word_clear;
    logic        word_update;
    logic [31:0] word_next;
    logic        word_clk;
    logic [31:0] value;

    assign word_write = write_commit && laddr == WORD_ADDRESS[(WORDS-1-w)*12 +: 12];

    if (w < 6 || w >= ROOT_WORD) begin : g_secret
      assign word_clear = discard_clear;
    end else begin : g_base
      assign word_clear = 1'b0;
    end

    if (w >= ROOT_WORD) begin : g_root
      assign word_update = root_write && root_index == 2'((w - ROOT_WORD) / 2);
      if (w % 2 == 0) begin : g_low
        assign word_next = word_update ? root_value[31:0] : lwdata;
      end else begin : g_high
        assign word_next = word_update ? {8'h0, root_value[55:32]} : lwdata;
      end
    end else begin : g_plain
      assign word_update = 1'b0;
      assign word_next = lwdata;
    end

    vi_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write || word_clear || word_update || rst_active),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst_active || word_clear) begin
        value <= 32'h0;
      end else begin
        value <= word_next & WORD_MASK[(WORDS-1-w)*32 +: 32];
      end
    end

    assign word[w] = value;
  end

  // Words to the sequencer
  assign aes_key = {word[0], word[1], word[2], word[3]};
  assign hash_key = {word[5], word[4]};
  assign ctx_base = {word[7], word[6]};
  assign mac_base = {word[9], word[8]};
  assign tree_base = {word[11], word[10]};

  for (genvar j = 0; j < 4; j++) begin : g_root_counter
    assign root_counters[56 * j +: 56] = {word[ROOT_WORD + 2 * j + 1][23:0], word[ROOT_WORD + 2 * j]};
  end

  // Handshake to the register channels
  always_ff @(posedge clk) begin
    if (rst_active) begin
      lack <= 1'b0;
      lerr <= 1'b0;
      lrdata <= 32'h0;
    end else if (access) begin
      lack <= 1'b1;
      lerr <= lwrite ? !write_allowed : !mapped;
      lrdata <= lwrite ? 32'h0 : read_data;
    end else if (!lreq) begin
      lack <= 1'b0;
    end
  end

  // Flush start and invalidate pulses
  // A disable is accepted while the pipeline or the sequencer may still be busy, so the invalidate waits
  // for both to be idle, and enable stays low until it has been issued.
  always_ff @(posedge clk) begin
    if (rst_active) begin
      flush_start <= 1'b0;
      invalidate <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      flush_start <= control_commit && control_flush_start;
      invalidate <= invalidate_pending && !invalidate && seq_idle && pipe_idle;
      if (control_commit && control_turn_off) begin
        invalidate_pending <= 1'b1;
      end else if (invalidate) begin
        invalidate_pending <= 1'b0;
      end
    end
  end

  assign enable = enabled && !invalidate_pending;

endmodule
