// Composite-field arithmetic for the AES S-box

// GF(2^8) is built as GF(((2^2)^2)^2) in polynomial bases (the basis of Satoh et al.):
// GF(2^2) modulo w^2 + w + 1, GF(2^4) modulo y^2 + y + phi with phi = w,
// GF(2^8) modulo z^2 + z + lambda with lambda = (w + 1) y.
// A GF(2^4) value is {high digit, low digit} of GF(2^2); a GF(2^2) value is {w bit, 1 bit}.
package vi_sbox_pkg;

  localparam logic [3:0] LAMBDA = 4'b1100;

  // GF(2^2) product
  function automatic logic [1:0] gf4_mul(input logic [1:0] a, input logic [1:0] b);
    logic high;
    logic low;
    high = (a[1] & b[1]) ^ (a[1] & b[0]) ^ (a[0] & b[1]);
    low = (a[1] & b[1]) ^ (a[0] & b[0]);
    return {high, low};
  endfunction

  // GF(2^2) square, which is also the inverse
  function automatic logic [1:0] gf4_square(input logic [1:0] a);
    return {a[1], a[1] ^ a[0]};
  endfunction

  // GF(2^2) product with phi
  function automatic logic [1:0] gf4_scale_phi(input logic [1:0] a);
    return {a[1] ^ a[0], a[1]};
  endfunction

  // GF(2^4) product, Karatsuba form
  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [1:0] high_product;
    logic [1:0] low_product;
    logic [1:0] cross_product;
    high_product = gf4_mul(a[3:2], b[3:2]);
    low_product = gf4_mul(a[1:0], b[1:0]);
    cross_product = gf4_mul(a[3:2] ^ a[1:0], b[3:2] ^ b[1:0]);
    return {cross_product ^ low_product, gf4_scale_phi(high_product) ^ low_product};
  endfunction

  // GF(2^4) inverse through the GF(2^2) norm
  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [1:0] norm;
    logic [1:0] norm_inverse;
    norm = gf4_scale_phi(gf4_square(a[3:2])) ^ gf4_mul(a[3:2], a[1:0]) ^ gf4_square(a[1:0]);
    norm_inverse = gf4_square(norm);
    return {gf4_mul(a[3:2], norm_inverse), gf4_mul(a[3:2] ^ a[1:0], norm_inverse)};
  endfunction

endpackage
