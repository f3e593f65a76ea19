// AES-128 round datapath, three lanes

// The round is cut into three stages, and the lanes move through them as a ring:
// state -> S-box first half -> middle -> S-box second half and ShiftRows -> substituted
// -> MixColumns and AddRoundKey -> state. The load puts one lane in each register, so all
// three are in flight from the first busy cycle.
module vi_aes_round (
  input  logic         clk,
  input  logic         rst_active,
  input  logic         load,
  input  logic         mix_bypass,
  input  logic         hold_lane0,
  input  logic [127:0] key,
  input  logic [127:0] round_key,
  input  logic [127:0] last_key,
  input  logic [383:0] blocks_in,
  output logic [383:0] blocks_out
);

  logic [127:0] state;
  logic [191:0] middle;
  logic [127:0] substituted;

  logic [127:0] front_in;
  logic [191:0] front_out;
  logic [191:0] middle_next;
  logic [127:0] back_out;
  logic [127:0] shifted;
  logic [127:0] substituted_next;
  logic [127:0] mixed;
  logic [127:0] state_next;
  logic [127:0] lane0_out;

  // Doubling in GF(2^8)
  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Stage 1: S-box first half
  // Lane 0 passes this stage in the load cycle, after its initial AddRoundKey.
  assign front_in = load ? (blocks_in[127:0] ^ key) : state;

  for (genvar i = 0; i < 16; i++) begin : g_front
    vi_sbox_front u_front (
      .data_in  (front_in[127 - 8 * i -: 8]),
      .data_out (front_out[191 - 12 * i -: 12])
    );

    // Hold lane 0's final block, which passes this stage in the last cycle
    assign middle_next[191 - 12 * i -: 4] = front_out[191 - 12 * i -: 4];
    assign middle_next[187 - 12 * i -: 8] = hold_lane0 ? state[127 - 8 * i -: 8] : front_out[187 - 12 * i -: 8];
    assign lane0_out[127 - 8 * i -: 8] = middle[187 - 12 * i -: 8];
  end

  // Stage 2: S-box second half and ShiftRows
  // Lane 2 is loaded into the substituted register unchanged.
  for (genvar i = 0; i < 16; i++) begin : g_back
    vi_sbox_back u_back (
      .data_in  (middle[191 - 12 * i -: 12]),
      .data_out (back_out[127 - 8 * i -: 8])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : g_shift
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign shifted[127 - 8 * (4 * column + row) -: 8] = back_out[127 - 8 * (4 * ((column + row) % 4) + row) -: 8];
    end
  end

  assign substituted_next = load ? blocks_in[383:256] : shifted;

  // Stage 3: MixColumns and AddRoundKey
  // Lane 1 is loaded into the state register after its initial AddRoundKey. MixColumns is
  // skipped for lane 2's initial AddRoundKey and for the last round.
  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic [7:0] byte3;

    assign byte0 = substituted[127 - 32 * column -: 8];
    assign byte1 = substituted[119 - 32 * column -: 8];
    assign byte2 = substituted[111 - 32 * column -: 8];
    assign byte3 = substituted[103 - 32 * column -: 8];

    assign mixed[127 - 32 * column -: 8] = xtime(byte0 ^ byte1) ^ byte1 ^ byte2 ^ byte3;
    assign mixed[119 - 32 * column -: 8] = xtime(byte1 ^ byte2) ^ byte2 ^ byte3 ^ byte0;
    assign mixed[111 - 32 * column -: 8] = xtime(byte2 ^ byte3) ^ byte3 ^ byte0 ^ byte1;
    assign mixed[103 - 32 * column -: 8] = xtime(byte3 ^ byte0) ^ byte0 ^ byte1 ^ byte2;
  end

  assign state_next = load ? (blocks_in[255:128] ^ key) : ((mix_bypass ? substituted : mixed) ^ round_key);

  // Ring registers
  always_ff @(posedge clk) begin
    if (rst_active) begin
      state <= '0;
      middle <= '0;
      substituted <= '0;
    end else begin
      state <= state_next;
      middle <= middle_next;
      substituted <= substituted_next;
    end
  end

  // Results: lane 0 held in the middle register, lane 1 in the state register, lane 2 still
  // needs its last AddRoundKey, with the stored last round key
  assign blocks_out[127:0] = lane0_out;
  assign blocks_out[255:128] = state;
  assign blocks_out[383:256] = substituted ^ last_key;

endmodule
