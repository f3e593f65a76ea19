// AES S-box, first half

// The byte h z + l in GF(((2^2)^2)^2) has the inverse (h z + h + l) / d, where the norm
// d = lambda h^2 + h l + l^2 lies in GF(2^4). This half forms d and passes {d, h, l} on.
module vi_sbox_front (
  input  logic [7:0]  data_in,
  output logic [11:0] data_out
);

  import vi_sbox_pkg::*;

  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;

  // Map GF(2^8) to GF(((2^2)^2)^2)
  // The rows invert the map that sends w, y and z to BCh, 5Ch and FEh, which are roots in
  // the FIPS 197 field of w^2 + w + 1, y^2 + y + w and z^2 + z + (w + 1) y.
  assign mapped[0] = data_in[0];
  assign mapped[1] = data_in[1] ^ data_in[3] ^ data_in[4] ^ data_in[7];
  assign mapped[2] = data_in[1] ^ data_in[2] ^ data_in[3] ^ data_in[6];
  assign mapped[3] = data_in[2] ^ data_in[4] ^ data_in[5] ^ data_in[7];
  assign mapped[4] = data_in[4] ^ data_in[5] ^ data_in[6];
  assign mapped[5] = data_in[2] ^ data_in[3];
  assign mapped[6] = data_in[1] ^ data_in[2] ^ data_in[3] ^ data_in[4] ^ data_in[6] ^ data_in[7];
  assign mapped[7] = data_in[5] ^ data_in[7];
  assign high = mapped[7:4];
  assign low = mapped[3:0];

  // Norm into GF(2^4)
  assign norm = gf16_mul(LAMBDA, gf16_mul(high, high)) ^ gf16_mul(high, low) ^ gf16_mul(low, low);

  assign data_out = {norm, high, low};

endmodule
