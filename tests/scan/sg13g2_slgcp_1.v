// ============================================================================
// sg13g2_slgcp_1.v  --  Clock gate model for netlist simulation
// ============================================================================

// The Liberty describes this cell only as a clock-gating cell, so the
// cell models made from it leave it out.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  // Enable latched while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
