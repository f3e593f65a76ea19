// Sequencer bench crypto functions

package vi_seq_tb_pkg;

  logic [7:0] sbox_table [256];

  // Multiply by x in GF(2^8)
  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ a;
      end
      a = xtime(a);
    end
    return product;
  endfunction

  // S-box from the inverse (x^254) and the affine map, FIPS 197 section 5.1.1
  function automatic void init_sbox();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse = 8'h01;
      logic [7:0] result;
      for (int i = 0; i < 254; i++) begin
        inverse = gf8_mul(inverse, 8'(x));
      end
      if (x == 0) begin
        inverse = 8'h00;
      end
      for (int i = 0; i < 8; i++) begin
        result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^
                    inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
      end
      sbox_table[x] = result ^ 8'h63;
    end
  endfunction

  // AES-128 encryption, bits 127:120 are byte 0
  function automatic logic [127:0] aes128(logic [127:0] key, logic [127:0] block);
    logic [31:0]  words [44];
    logic [31:0]  temp;
    logic [7:0]   round_constant = 8'h01;
    logic [7:0]   state [16];
    logic [7:0]   shifted [16];
    logic [7:0]   a [4];
    logic [127:0] result;
    for (int i = 0; i < 4; i++) begin
      words[i] = key[127 - 32*i -: 32];
    end
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = {sbox_table[temp[23:16]], sbox_table[temp[15:8]], sbox_table[temp[7:0]],
                sbox_table[temp[31:24]]} ^ {round_constant, 24'h000000};
        round_constant = xtime(round_constant);
      end
      words[i] = words[i - 4] ^ temp;
    end
    for (int i = 0; i < 16; i++) begin
      state[i] = block[127 - 8*i -: 8];
    end
    for (int round = 0; round <= 10; round++) begin
      if (round > 0) begin
        for (int i = 0; i < 16; i++) begin
          state[i] = sbox_table[state[i]];
        end
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            shifted[r + 4*c] = state[r + 4*((c + r) % 4)];
          end
        end
        state = shifted;
        if (round < 10) begin
          for (int c = 0; c < 4; c++) begin
            for (int r = 0; r < 4; r++) begin
              a[r] = state[4*c + r];
            end
            state[4*c] = xtime(a[0]) ^ xtime(a[1]) ^ a[1] ^ a[2] ^ a[3];
            state[4*c + 1] = a[0] ^ xtime(a[1]) ^ xtime(a[2]) ^ a[2] ^ a[3];
            state[4*c + 2] = a[0] ^ a[1] ^ xtime(a[2]) ^ xtime(a[3]) ^ a[3];
            state[4*c + 3] = xtime(a[0]) ^ a[0] ^ a[1] ^ a[2] ^ xtime(a[3]);
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          state[4*c + r] = state[4*c + r] ^ words[4*round + c][31 - 8*r -: 8];
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      result[127 - 8*i -: 8] = state[i];
    end
    return result;
  endfunction

  // GF(2^64) product modulo x^64 + x^4 + x^3 + x + 1
  function automatic logic [63:0] gf64_mul(logic [63:0] a, logic [63:0] b);
    logic [63:0] product = 64'd0;
    for (int i = 63; i >= 0; i--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? 64'h1b : 64'h0);
      if (b[i]) begin
        product = product ^ a;
      end
    end
    return product;
  endfunction

  // Horner hash of the first count words of a 512-bit line
  function automatic logic [63:0] hash_line(logic [511:0] line, int count, logic [63:0] key);
    logic [63:0] accumulator = 64'd0;
    for (int k = 0; k < count; k++) begin
      accumulator = gf64_mul(accumulator ^ line[64*k +: 64], key);
    end
    return accumulator;
  endfunction

  function automatic logic [127:0] nonce(logic [1:0] kind, logic [63:0] addr, logic [55:0] counter,
                                         logic [1:0] block);
    return {kind, addr[63:6], counter, block, 10'd0};
  endfunction

  function automatic logic [511:0] keystream(logic [127:0] key, logic [63:0] addr,
                                             logic [55:0] counter);
    logic [511:0] stream;
    for (int b = 0; b < 4; b++) begin
      stream[128*b +: 128] = aes128(key, nonce(2'd0, addr, counter, 2'(b)));
    end
    return stream;
  endfunction

  function automatic logic [63:0] context_mac(logic [127:0] key, logic [63:0] hash_key,
                                              logic [63:0] addr, logic [55:0] counter,
                                              logic [511:0] ciphertext);
    logic [127:0] mask_block = aes128(key, nonce(2'd1, addr, counter, 2'd0));
    return hash_line(ciphertext, 8, hash_key) ^ mask_block[63:0];
  endfunction

  function automatic logic [63:0] node_mac(logic [127:0] key, logic [63:0] hash_key,
                                           logic [63:0] addr, logic [55:0] counter,
                                           logic [511:0] node);
    logic [127:0] mask_block = aes128(key, nonce(2'd2, addr, counter, 2'd0));
    return hash_line(node, 7, hash_key) ^ mask_block[63:0];
  endfunction

endpackage
