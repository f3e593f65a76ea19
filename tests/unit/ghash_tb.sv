// GF(2^64) hash unit test

module ghash_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_active = 1'b1;
  logic [63:0] hash_key = '0;
  logic        clear = 1'b0;
  logic        word_valid = 1'b0;
  logic [63:0] word = '0;
  logic        ready;
  logic [63:0] digest;

  int passed = 0;
  int failed = 0;

  always #5 clk = ~clk;

  // Stop a run that hangs, as a failure
  initial begin
    #500000;
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  always @(posedge clk) begin
    rst_active <= !rst_n;
  end

  vi_ghash64 dut (
    .clk        (clk),
    .rst_active (rst_active),
    .scan_en    (1'b0),
    .hash_key   (hash_key),
    .clear      (clear),
    .word_valid (word_valid),
    .word       (word),
    .ready      (ready),
    .digest     (digest)
  );

  // Bit-serial product modulo x^64 + x^4 + x^3 + x + 1, bit i the coefficient of x^i
  function automatic logic [63:0] gf64_mul(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] result = '0;
    for (int i = 63; i >= 0; i--) begin
      result = {result[62:0], 1'b0} ^ (result[63] ? 64'h1b : 64'h0);
      if (b[i]) result ^= a;
    end
    return result;
  endfunction

  function automatic logic [63:0] reference_hash(input logic [63:0] key, input logic [63:0] words [], input int count);
    logic [63:0] accumulator = '0;
    for (int i = 0; i < count; i++) accumulator = gf64_mul(accumulator ^ words[i], key);
    return accumulator;
  endfunction

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Hash count words under key. gap = 0 keeps word_valid high, so words go back to back.
  // With clear_with_first the clear is given in the cycle of the first word.
  task automatic run_hash(input logic [63:0] key, input logic [63:0] words [], input int count, input int gap, input logic clear_with_first, input string name);
    int cycles = 0;
    logic ok = 1'b1;
    hash_key = key;
    if (!clear_with_first) begin
      while (!ready) @(posedge clk);
      #1;
      clear = 1'b1;
      @(posedge clk);
      #1;
      clear = 1'b0;
      check($sformatf("%s: clear", name), digest == '0 && ready);
    end
    for (int i = 0; i < count; i++) begin
      while (!ready) begin
        @(posedge clk);
        #1;
        cycles++;
      end
      word_valid = 1'b1;
      word = words[i];
      clear = clear_with_first && i == 0;
      @(posedge clk);
      #1;
      cycles++;
      clear = 1'b0;
      if (ready) ok = 1'b0;
      if (gap > 0 || i == count - 1) begin
        word_valid = 1'b0;
        word = {$urandom, $urandom};
        repeat (gap) begin
          @(posedge clk);
          #1;
          cycles++;
        end
      end
    end
    while (!ready && cycles < 4 * count + 8) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    check($sformatf("%s: ready low for one cycle after each word", name), ok);
    if (gap == 0) begin
      check($sformatf("%s: %0d words took %0d cycles", name, count, cycles), cycles == 2 * count);
    end
    check($sformatf("%s: digest %h expected %h", name, digest, reference_hash(key, words, count)), digest == reference_hash(key, words, count));
  endtask

  logic [63:0] words [];
  logic [63:0] key;
  logic [63:0] held;
  int count;

  initial begin
    words = new[16];

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check("ready and zero digest after reset", ready && digest == '0);

    // Hand cases:
    // H = x, w1 = x^63: x^64 = x^4 + x^3 + x + 1 = 1b; w2 = 1: (1b ^ 1) x = 1a x = 34.
    // H = x^32, w1 = x^32: x^64 = 1b, which needs both digits of H.
    // H = x^63, w1 = x^63: x^126 = x^62 (x^4 + x^3 + x + 1) = x^66 + x^65 + x^63 + x^62,
    // with x^66 = x^6 + x^5 + x^3 + x^2 and x^65 = x^5 + x^4 + x^2 + x, so
    // x^63 + x^62 + x^6 + x^4 + x^3 + x = c00000000000005a.
    $display("hand cases");
    words[0] = 64'h8000000000000000;
    words[1] = 64'h0000000000000001;
    run_hash(64'h2, words, 1, 0, 1'b0, "x^63 * x");
    check("x^63 * x = 1b", digest == 64'h1b);
    run_hash(64'h2, words, 2, 0, 1'b0, "two words under x");
    check("two words under x = 34", digest == 64'h34);
    words[0] = 64'h0000000100000000;
    run_hash(64'h0000000100000000, words, 1, 0, 1'b0, "x^32 * x^32");
    check("x^32 * x^32 = 1b", digest == 64'h1b);
    words[0] = 64'h8000000000000000;
    run_hash(64'h8000000000000000, words, 1, 0, 1'b0, "x^63 * x^63");
    check("x^63 * x^63 = c00000000000005a", digest == 64'hc00000000000005a);

    $display("random hashes");
    for (int hash = 0; hash < 200; hash++) begin
      key = {$urandom, $urandom};
      count = 1 + $urandom % 16;
      for (int i = 0; i < count; i++) words[i] = {$urandom, $urandom};
      run_hash(key, words, count, (hash % 2 == 0) ? 0 : $urandom % 3, hash % 5 == 4, $sformatf("hash %0d", hash));
      if (hash % 50 == 49) $display("  %0d hashes, %0d failed checks", hash + 1, failed);
    end

    // Digest held while idle and while clear is low
    held = digest;
    repeat (5) @(posedge clk);
    #1;
    check("digest held while idle", digest == held);

    // Clear while busy is not taken
    word_valid = 1'b1;
    word = {$urandom, $urandom};
    @(posedge clk);
    #1;
    word_valid = 1'b0;
    clear = 1'b1;
    @(posedge clk);
    #1;
    clear = 1'b0;
    check("clear while busy not taken", ready && digest == gf64_mul(held ^ word, hash_key));

    // Reset while idle: one rst_n cycle sets the flag, which opens the gate and clears the
    // digest at the next edge
    $display("reset while idle");
    check("digest not zero before reset", digest != '0);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    check("first reset edge leaves the gated digest", digest != '0);
    @(posedge clk);
    #1;
    check("one reset cycle clears the digest at the flag", digest == '0 && ready);
    @(posedge clk);
    #1;

    // Reset in mid-word, then a hash in the first cycle after the flag falls
    $display("reset in mid-word");
    word_valid = 1'b1;
    @(posedge clk);
    #1;
    word_valid = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check("reset clears the digest", digest == '0 && ready);
    rst_n = 1'b1;
    word_valid = 1'b1;
    word = {$urandom, $urandom};
    @(posedge clk);
    #1;
    word_valid = 1'b0;
    check("word ignored while the flag is set", digest == '0 && ready);
    key = {$urandom, $urandom};
    for (int i = 0; i < 8; i++) words[i] = {$urandom, $urandom};
    run_hash(key, words, 8, 0, 1'b1, "after reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
