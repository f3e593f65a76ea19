// AES-128 engine unit test

module aes_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_active = 1'b1;
  logic [127:0] key = '0;
  logic         start = 1'b0;
  logic [2:0]   start_lanes = '0;
  logic [383:0] blocks_in = '0;
  logic         ready;
  logic         done;
  logic [2:0]   done_lanes;
  logic [383:0] blocks_out;

  logic [7:0]   sbox_in = '0;
  logic [7:0]   sbox_out;

  int passed = 0;
  int failed = 0;
  int unsigned now_cycle = 0;
  logic [7:0] reference_sbox [256];

  localparam int LATENCY = 31;

  always #5 clk = ~clk;

  // Stop a run that hangs, as a failure
  initial begin
    #1000000;
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  always @(posedge clk) begin
    now_cycle <= now_cycle + 1;
    rst_active <= !rst_n;
  end

  // done is a one-cycle pulse
  logic done_before = 1'b0;
  int   long_done = 0;

  always @(posedge clk) begin
    done_before <= done;
    if (done && done_before) long_done <= long_done + 1;
  end

  vi_aes dut (
    .clk         (clk),
    .rst_active  (rst_active),
    .scan_en     (1'b0),
    .key         (key),
    .start       (start),
    .start_lanes (start_lanes),
    .blocks_in   (blocks_in),
    .ready       (ready),
    .done        (done),
    .done_lanes  (done_lanes),
    .blocks_out  (blocks_out)
  );

  vi_sbox sbox (
    .data_in  (sbox_in),
    .data_out (sbox_out)
  );

  // Reference arithmetic in GF(2^8) modulo x^8 + x^4 + x^3 + x + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result = '0;
    logic [7:0] term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) result ^= term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return result;
  endfunction

  // Inverse by search, then the FIPS 197 affine transform (Section 5.1.1)
  function automatic logic [7:0] sbox_formula(input logic [7:0] x);
    logic [7:0] inverse = '0;
    logic [7:0] result;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(x, 8'(candidate)) == 8'h01) inverse = 8'(candidate);
    end
    for (int i = 0; i < 8; i++) begin
      result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
    end
    return result ^ 8'h63;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Behavioural AES-128 (FIPS 197 Section 5.1), byte 0 in bits 127:120
  function automatic logic [127:0] aes128(input logic [127:0] cipher_key, input logic [127:0] plain);
    logic [7:0]  s [16];
    logic [7:0]  t [16];
    logic [31:0] w [44];
    logic [31:0] temp;
    logic [7:0]  rcon = 8'h01;
    logic [127:0] result;
    for (int i = 0; i < 4; i++) w[i] = cipher_key[127 - 32 * i -: 32];
    for (int i = 4; i < 44; i++) begin
      temp = w[i - 1];
      if (i % 4 == 0) begin
        temp = {temp[23:0], temp[31:24]};
        temp = {reference_sbox[temp[31:24]], reference_sbox[temp[23:16]], reference_sbox[temp[15:8]], reference_sbox[temp[7:0]]};
        temp[31:24] ^= rcon;
        rcon = xtime(rcon);
      end
      w[i] = w[i - 4] ^ temp;
    end
    for (int i = 0; i < 16; i++) s[i] = plain[127 - 8 * i -: 8] ^ w[i / 4][31 - 8 * (i % 4) -: 8];
    for (int round = 1; round <= 10; round++) begin
      for (int i = 0; i < 16; i++) s[i] = reference_sbox[s[i]];
      for (int c = 0; c < 4; c++) for (int r = 0; r < 4; r++) t[4 * c + r] = s[4 * ((c + r) % 4) + r];
      if (round < 10) begin
        for (int c = 0; c < 4; c++) begin
          s[4 * c + 0] = xtime(t[4 * c]) ^ xtime(t[4 * c + 1]) ^ t[4 * c + 1] ^ t[4 * c + 2] ^ t[4 * c + 3];
          s[4 * c + 1] = t[4 * c] ^ xtime(t[4 * c + 1]) ^ xtime(t[4 * c + 2]) ^ t[4 * c + 2] ^ t[4 * c + 3];
          s[4 * c + 2] = t[4 * c] ^ t[4 * c + 1] ^ xtime(t[4 * c + 2]) ^ xtime(t[4 * c + 3]) ^ t[4 * c + 3];
          s[4 * c + 3] = xtime(t[4 * c]) ^ t[4 * c] ^ t[4 * c + 1] ^ t[4 * c + 2] ^ xtime(t[4 * c + 3]);
        end
      end else begin
        for (int i = 0; i < 16; i++) s[i] = t[i];
      end
      for (int i = 0; i < 16; i++) s[i] ^= w[4 * round + i / 4][31 - 8 * (i % 4) -: 8];
    end
    for (int i = 0; i < 16; i++) result[127 - 8 * i -: 8] = s[i];
    return result;
  endfunction

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // One pass: start in the cycle after the call, wait for done, check each lane.
  // With back_to_back the next pass may start in the done cycle.
  task automatic run_pass(input logic [127:0] pass_key, input logic [2:0] lanes, input logic [383:0] blocks, input string name);
    int unsigned start_cycle;
    int unsigned done_cycle;
    logic [127:0] expected;
    logic ok = 1'b1;
    while (!ready) @(posedge clk);
    #1;
    key = pass_key;
    start = 1'b1;
    start_lanes = lanes;
    blocks_in = blocks;
    start_cycle = now_cycle;
    @(posedge clk);
    #1;
    start = 1'b0;
    blocks_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    start_lanes = 3'($urandom);
    while (!done && now_cycle - start_cycle <= LATENCY + 8) begin
      if (ready) ok = 1'b0;
      // A start while busy must be ignored, and the key is read only in the start cycle
      start = ($urandom % 4) == 0;
      key = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      #1;
    end
    start = 1'b0;
    done_cycle = now_cycle;
    check($sformatf("%s: ready low while busy", name), ok);
    check($sformatf("%s: latency %0d cycles", name, done_cycle - start_cycle), done_cycle - start_cycle == LATENCY);
    check($sformatf("%s: done_lanes", name), done_lanes == lanes);
    for (int lane = 0; lane < 3; lane++) begin
      if (lanes[lane]) begin
        expected = aes128(pass_key, blocks[128 * lane +: 128]);
        check($sformatf("%s: lane %0d got %h expected %h", name, lane, blocks_out[128 * lane +: 128], expected), blocks_out[128 * lane +: 128] == expected);
      end
    end
  endtask

  logic [127:0] fips_key;
  logic [127:0] fips_plain;
  logic [127:0] fips_cipher;
  logic [383:0] held;
  logic [127:0] random_key;
  logic [383:0] random_blocks;
  logic [2:0]   random_lanes;

  initial begin
    // FIPS 197 Appendix C.1
    fips_key = 128'h000102030405060708090a0b0c0d0e0f;
    fips_plain = 128'h00112233445566778899aabbccddeeff;
    fips_cipher = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

    // S-box, every input
    $display("S-box: 256 inputs");
    for (int x = 0; x < 256; x++) begin
      reference_sbox[x] = sbox_formula(8'(x));
      sbox_in = 8'(x);
      #1;
      check($sformatf("S-box %02h got %02h expected %02h", x, sbox_out, reference_sbox[x]), sbox_out == reference_sbox[x]);
    end
    check("reference model on FIPS 197 C.1", aes128(fips_key, fips_plain) == fips_cipher);

    // Reset
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check("ready after reset", ready && !done);

    $display("FIPS 197 C.1 on each lane");
    run_pass(fips_key, 3'b001, {256'd0, fips_plain}, "C.1 lane 0");
    run_pass(fips_key, 3'b010, {128'd0, fips_plain, 128'd0}, "C.1 lane 1");
    run_pass(fips_key, 3'b100, {fips_plain, 256'd0}, "C.1 lane 2");
    run_pass(fips_key, 3'b111, {3{fips_plain}}, "C.1 three lanes");
    check("C.1 ciphertext typed", blocks_out[127:0] == fips_cipher);

    // Outputs held after done until the next start
    held = blocks_out;
    repeat (7) @(posedge clk);
    #1;
    check("blocks_out held while idle", blocks_out == held && !done);

    $display("random passes");
    for (int pass = 0; pass < 240; pass++) begin
      random_key = {$urandom, $urandom, $urandom, $urandom};
      random_blocks = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      // Cycle through one, two and three lanes
      case (pass % 3)
        0: random_lanes = 3'b001 << ($urandom % 3);
        1: random_lanes = 3'b111 ^ (3'b001 << ($urandom % 3));
        default: random_lanes = 3'b111;
      endcase
      // Every other pass starts in the done cycle of the one before
      if (pass % 2 == 1) begin
        repeat ($urandom % 3) @(posedge clk);
      end
      run_pass(random_key, random_lanes, random_blocks, $sformatf("pass %0d", pass));
      if (pass % 40 == 39) $display("  %0d passes, %0d failed checks", pass + 1, failed);
    end

    // Reset while idle: the gate opens only through rst_active, so the outputs clear at the
    // second reset edge
    $display("reset while idle");
    check("outputs not zero before reset", blocks_out[255:0] != '0);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check("two reset cycles clear the outputs", blocks_out[255:0] == '0 && ready && !done);
    @(posedge clk);
    #1;

    // Reset in mid-pass, then a pass in the first cycle after the flag falls
    $display("reset in mid-pass");
    @(posedge clk);
    #1;
    key = {$urandom, $urandom, $urandom, $urandom};
    start = 1'b1;
    start_lanes = 3'b111;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check("reset clears the outputs", blocks_out[255:0] == '0 && !done && ready);
    rst_n = 1'b1;
    start = 1'b1;
    start_lanes = 3'b111;
    @(posedge clk);
    #1;
    start = 1'b0;
    check("start ignored while the flag is set", ready && !done);
    random_key = {$urandom, $urandom, $urandom, $urandom};
    random_blocks = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    run_pass(random_key, 3'b111, random_blocks, "after reset");

    check("done never high two cycles in a row", long_done == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
