// Scan flush bench
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 16;
  localparam int MAX_LENGTH = 16384;

  // Shift at 100 MHz on both clocks, rising edges aligned
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  always #5 clk = !clk;
  always #5 lite_clk = !lite_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs at 0 and both resets low; scan_en opens every clock gate
  visalia_icc dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .lite_clk       (lite_clk),
    .lite_rst_n     (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_op         (1'b0),
    .req_id         (20'd0),
    .req_data       (512'd0),
    .rsp_valid      (),
    .rsp_id         (),
    .rsp_status     (),
    .rsp_data       (),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            ()
  );

  // Chain under test, as traced from the netlist
  int chain;
  int length;
  int parity;
  int traced;
  string chains_file;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  bit pattern [MAX_LENGTH + EXTRA];
  int file;
  int index;
  int mismatches;
  int first_cycle;
  logic first_seen;
  logic [31:0] state;
  logic expected;

  initial begin
    // Find the chain's line
    if (!$value$plusargs("chain=%d", chain)) $fatal(1, "no +chain=INDEX");
    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains=FILE");
    file = $fopen(chains_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", chains_file);
    index = -1;
    while (index != chain && $fscanf(file, "%d %d %d %d", index, length, parity, traced) == 4) ;
    $fclose(file);
    if (index != chain) $fatal(1, "%s: no line for chain %0d", chains_file, chain);
    if (!traced) begin
      $display("chain %0d: FAIL (broken in the netlist)", chain);
      $fatal(1, "scan flush failed");
    end
    if (length > MAX_LENGTH) $fatal(1, "chain %0d: %0d flops, over %0d", chain, length, MAX_LENGTH);

    // Make a pseudo-random pattern of length + 16 bits
    state = 32'h1D87_2B41 + chain * 32'h9E37_79B9;
    for (int bit_index = 0; bit_index < length + EXTRA; bit_index++) begin
      state = xorshift(state);
      pattern[bit_index] = state[31];
    end

    // Shift: bit k is driven before rising edge k, and scan_out shows bit k - length before edge k
    $display("chain %0d: shifting %0d cycles at 100 MHz", chain, length + EXTRA);
    mismatches = 0;
    scan_in[chain] = pattern[0];
    for (int cycle = 1; cycle < length + EXTRA; cycle++) begin
      @(negedge clk);
      if (cycle >= length) begin
        expected = pattern[cycle - length] ^ (parity != 0);
        if (scan_out[chain] !== expected) begin
          if (mismatches == 0) begin
            first_cycle = cycle;
            first_seen = scan_out[chain];
          end
          mismatches++;
        end
      end
      scan_in[chain] = pattern[cycle];
    end

    // Report
    if (mismatches == 0) begin
      $display("chain %0d: %0d flops, PASS", chain, length);
      $finish;
    end
    $display("chain %0d: %0d flops, FAIL (%0d of %0d bits wrong, first in cycle %0d: %b)",
             chain, length, mismatches, EXTRA, first_cycle, first_seen);
    $fatal(1, "scan flush failed");
  end

endmodule
