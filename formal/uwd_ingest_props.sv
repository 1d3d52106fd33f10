// ============================================================================
// uwd_ingest_props.sv  --  Invariant of the ingest, bound into uwd_ingest
// ============================================================================
// The word register holds the word that the carrier's phase-3 sample
// completed at the edge before, so that carrier's phase count is 0 while the
// word is valid (a preset in that cycle also leaves it 0).
//
//   a_word_phase  with UWD_FORMAL_LOCAL: proved from reset, harness
//                 uwd_formal_queue
//   w_word_phase  with UWD_FORMAL_WINDOW: assumed in the first cycle of a
//                 busy period (Hutia-UWD formal checks, section 1.3)

module uwd_ingest_props (
  input logic       clk,
  input logic       rst_n,
  input logic       word_valid,
  input logic [3:0] word_carrier,
  input logic [1:0] phase [16]
);

  logic inv_word_phase;

  assign inv_word_phase = !word_valid || (phase[word_carrier] == '0);

`ifdef UWD_FORMAL_WINDOW
  // 1 in the first cycle of the window only
  logic window_start = 1'b1;

  always_ff @(posedge clk) window_start <= 1'b0;

  always_comb begin
    if (window_start) begin
      w_word_phase : assume (inv_word_phase);
    end
  end
`endif

`ifdef UWD_FORMAL_LOCAL
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_word_phase : assert (inv_word_phase);
    end
  end
`endif

endmodule

bind uwd_ingest uwd_ingest_props u_ingest_props (
  .clk          (clk),
  .rst_n        (rst_n),
  .word_valid   (word_valid),
  .word_carrier (word_carrier),
  .phase        (phase)
);
