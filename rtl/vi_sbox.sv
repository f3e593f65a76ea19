// AES S-box

// Forward S-box S1 = A x^-1 + a in the shared-inverter structure S_A of "Design and
// Implementation of Unified Hardware for 128-Bit Block Ciphers ARIA and AES", Section II,
// without the inverse S-box path. The engine uses the two halves apart, with a register
// between them.
module vi_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  logic [11:0] middle;

  vi_sbox_front u_front (
    .data_in  (data_in),
    .data_out (middle)
  );

  vi_sbox_back u_back (
    .data_in  (middle),
    .data_out (data_out)
  );

endmodule
