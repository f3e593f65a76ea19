// AES-128 round-key unit

// Computes each round key from the one before, on the fly, with four S-boxes cut like the
// round's. The middle register follows the round key register one cycle later. The round
// key register takes the next key only when update is set, once in three cycles, after the
// middle register has caught up; at the load the middle register is filled from the key.
module vi_aes_key (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic         update,
  input  logic [7:0]   round_constant,
  input  logic [127:0] key,
  output logic [127:0] round_key
);

  logic [31:0]  last_word;
  logic [31:0]  rotated;
  logic [47:0]  front_out;
  logic [47:0]  middle;
  logic [31:0]  substituted;
  logic [31:0]  first_word;
  logic [127:0] next_key;
  logic [127:0] round_key_next;

  // RotWord on the last word
  assign last_word = load ? key[31:0] : round_key[31:0];
  assign rotated = {last_word[23:0], last_word[31:24]};

  // SubWord, first half
  for (genvar i = 0; i < 4; i++) begin : g_front
    vi_sbox_front u_front (
      .data_in  (rotated[31 - 8 * i -: 8]),
      .data_out (front_out[47 - 12 * i -: 12])
    );
  end

  // SubWord, second half
  for (genvar i = 0; i < 4; i++) begin : g_back
    vi_sbox_back u_back (
      .data_in  (middle[47 - 12 * i -: 12]),
      .data_out (substituted[31 - 8 * i -: 8])
    );
  end

  // Next key words: SubWord plus prefix sums of the current words, with the round constant
  // on the register side so that SubWord passes one XOR
  assign first_word = round_key[127:96] ^ {round_constant, 24'h000000};
  assign next_key[127:96] = substituted ^ first_word;
  assign next_key[95:64] = substituted ^ (first_word ^ round_key[95:64]);
  assign next_key[63:32] = substituted ^ (first_word ^ round_key[95:64] ^ round_key[63:32]);
  assign next_key[31:0] = substituted ^ (first_word ^ round_key[95:64] ^ round_key[63:32] ^ round_key[31:0]);

  assign round_key_next = load ? key : (update ? next_key : round_key);

  // Key registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle <= '0;
      round_key <= '0;
    end else begin
      middle <= front_out;
      round_key <= round_key_next;
    end
  end

endmodule
