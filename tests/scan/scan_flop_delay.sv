// Scan flop with a delayed output
`timescale 1ns/1ps

// The kit models have no delays. A flop whose clock passes more buffers than its neighbour's would
// then sample the neighbour's new value in the same time step and skip a stage, so QN is delayed.
module scan_flop_delay (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire flop_qn;

  SDFHx1_ASAP7_75t_R flop (
    .QN  (flop_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.01 QN = flop_qn;

endmodule
