// ============================================================================
// uwd_clkgate.sv  --  Integrated clock gate wrapper
// ============================================================================

module uwd_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Latch-based gate, enable sampled while clk is low
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
