// AES S-box, second half

// Completes the composite-field inverse and applies A * delta^-1, the inverse isomorphism
// merged into the FIPS 197 affine matrix A, then adds the constant 63h.
module vi_sbox_back (
  input  logic [11:0] data_in,
  output logic [7:0]  data_out
);

  import vi_sbox_pkg::*;

  logic [3:0] norm;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  assign norm = data_in[11:8];
  assign high = data_in[7:4];
  assign low = data_in[3:0];

  // Inverse of h z + l
  assign norm_inverse = gf16_inverse(norm);
  assign inverse[7:4] = gf16_mul(high, norm_inverse);
  assign inverse[3:0] = gf16_mul(high ^ low, norm_inverse);

  // Map back and apply the affine transform in one matrix
  assign data_out[0] = ~(inverse[0] ^ inverse[1] ^ inverse[3] ^ inverse[6]);
  assign data_out[1] = ~(inverse[0] ^ inverse[2] ^ inverse[5] ^ inverse[7]);
  assign data_out[2] = inverse[0] ^ inverse[3] ^ inverse[5] ^ inverse[6] ^ inverse[7];
  assign data_out[3] = inverse[0] ^ inverse[1] ^ inverse[3] ^ inverse[7];
  assign data_out[4] = inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[6] ^ inverse[7];
  assign data_out[5] = ~(inverse[2] ^ inverse[4]);
  assign data_out[6] = ~(inverse[4] ^ inverse[5]);
  assign data_out[7] = inverse[2] ^ inverse[3] ^ inverse[4] ^ inverse[5] ^ inverse[6] ^ inverse[7];

endmodule
