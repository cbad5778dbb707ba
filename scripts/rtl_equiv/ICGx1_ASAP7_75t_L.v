// Clock gate cell for the equivalence proofs
// Both sides of a proof take the same gate cell, so the gate's latch and timing do not matter there.
// The gated clock is modelled as the clock and the enables, which Yosys's proofs can read.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule
