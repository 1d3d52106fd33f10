// ============================================================================
// uwd_reset_sync.sv  --  Reset synchroniser with test bypass
// ============================================================================

module uwd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] release_stage;

  // Asserts at once, releases on the second clk edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Scan controls the reset directly
  assign sync_rst_n = test_mode ? rst_n : release_stage[1];

endmodule
