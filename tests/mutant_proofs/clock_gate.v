// =============================================================================
// clock_gate.v : kit clock gate for two-edge proofs
// =============================================================================

// The cell's latch is open while CLK is low. The register below holds the
// value that the latch had at the last step with CLK low, which is what the
// cell passes at a rising edge of CLK, and it keeps the enable off the
// clock's combinational path.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable_latched = 1'b0;

  always @($global_clock)
    enable_latched <= CLK ? enable_latched : (ENA | SE);

  assign GCLK = CLK & enable_latched;

endmodule
