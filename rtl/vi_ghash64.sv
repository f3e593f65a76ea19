// GF(2^64) polynomial hash

// acc := (acc ^ word) * H modulo x^64 + x^4 + x^3 + x + 1, two cycles a word.
// The first cycle multiplies by the high 32 bits of H, the second shifts that partial
// product by x^32 and adds the product with the low 32 bits (Horner order on the digits).
module vi_ghash64 (
  input  logic        clk,
  input  logic        rst_active,
  input  logic        scan_en,
  input  logic [63:0] hash_key,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        ready,
  output logic [63:0] digest
);

  logic        second;
  logic        take;
  logic        advance;
  logic        gate_enable;
  logic        gated_clk;
  logic [63:0] accumulator;
  logic [63:0] operand;
  logic [63:0] operand_next;
  logic [63:0] factor;
  logic [31:0] digit;
  logic [94:0] wide;
  logic [30:0] wide_high;
  logic [63:0] product;
  logic [31:0] shifted_high;
  logic [63:0] shifted;
  logic [63:0] accumulator_next;

  assign ready = !second;
  assign take = word_valid && !second;
  assign advance = take || second;

  // Control
  always_ff @(posedge clk) begin
    if (rst_active) begin
      second <= 1'b0;
    end else begin
      second <= take;
    end
  end

  // Multiplier operand and digit
  // A clear taken with a word starts the new hash with that word.
  assign operand_next = (clear ? 64'd0 : accumulator) ^ word;
  assign factor = second ? operand : operand_next;
  assign digit = second ? hash_key[31:0] : hash_key[63:32];

  // 64 x 32 carry-less product
  always_comb begin
    wide = '0;
    for (int j = 0; j < 32; j++) begin
      wide = wide ^ ({95{digit[j]}} & ({31'd0, factor} << j));
    end
  end

  // Reduce x^64 .. x^94 with x^64 = x^4 + x^3 + x + 1
  assign wide_high = wide[94:64];
  assign product = wide[63:0] ^ {33'd0, wide_high} ^ {32'd0, wide_high, 1'b0} ^ {30'd0, wide_high, 3'd0} ^ {29'd0, wide_high, 4'd0};

  // Partial product times x^32, reduced
  assign shifted_high = accumulator[63:32];
  assign shifted = {accumulator[31:0], 32'd0} ^ {32'd0, shifted_high} ^ {31'd0, shifted_high, 1'b0} ^ {29'd0, shifted_high, 3'd0} ^ {28'd0, shifted_high, 4'd0};

  always_comb begin
    if (advance) begin
      accumulator_next = product ^ (second ? shifted : 64'd0);
    end else if (clear) begin
      accumulator_next = '0;
    end else begin
      accumulator_next = accumulator;
    end
  end

  // Datapath clock
  assign gate_enable = second || word_valid || clear || rst_active;

  vi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // Accumulator and operand
  always_ff @(posedge gated_clk) begin
    if (rst_active) begin
      accumulator <= '0;
      operand <= '0;
    end else begin
      accumulator <= accumulator_next;
      operand <= operand_next;
    end
  end

  assign digest = accumulator;

endmodule
