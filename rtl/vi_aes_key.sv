// AES-128 round-key unit

// Computes each round key from the one before, on the fly, with four S-boxes in three
// steps: S-box first half into the middle register, second half into the SubWord register,
// then the XOR with the stored key. A new round key is needed in every third cycle, one
// cycle before the three steps could store it, so in its first cycle (update set) it is
// passed on from the XOR and stored at the end of that cycle.
module vi_aes_key (
  input  logic         clk,
  input  logic         rst_active,
  input  logic         load,
  input  logic         update,
  input  logic [7:0]   round_constant,
  input  logic [127:0] key,
  output logic [127:0] round_key,
  output logic [127:0] stored_key
);

  logic [31:0]  last_word;
  logic [31:0]  rotated;
  logic [47:0]  front_out;
  logic [47:0]  middle;
  logic [31:0]  back_out;
  logic [31:0]  sub_word;
  logic [31:0]  first_word;
  logic [127:0] next_key;
  logic [127:0] stored_next;

  // RotWord on the last word
  assign last_word = load ? key[31:0] : stored_key[31:0];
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
      .data_out (back_out[31 - 8 * i -: 8])
    );
  end

  // Next key words: SubWord plus prefix sums of the stored words and the round constant
  assign first_word = stored_key[127:96] ^ {round_constant, 24'h000000};
  assign next_key[127:96] = sub_word ^ first_word;
  assign next_key[95:64] = sub_word ^ (first_word ^ stored_key[95:64]);
  assign next_key[63:32] = sub_word ^ (first_word ^ stored_key[95:64] ^ stored_key[63:32]);
  assign next_key[31:0] = sub_word ^ (first_word ^ stored_key[95:64] ^ stored_key[63:32] ^ stored_key[31:0]);

  assign round_key = update ? next_key : stored_key;
  assign stored_next = load ? key : round_key;

  // Key registers
  always_ff @(posedge clk) begin
    if (rst_active) begin
      middle <= '0;
      sub_word <= '0;
      stored_key <= '0;
    end else begin
      middle <= front_out;
      sub_word <= back_out;
      stored_key <= stored_next;
    end
  end

endmodule
