// ============================================================================
// uwd_ring_props.sv  --  Window assumption, bound into uwd_ring
// ============================================================================
// With UWD_FORMAL_WINDOW only (Hutia-UWD formal checks, section 1.3): in the
// first cycle of a busy period, the SRAM command and the write register meet
// no bank together. That is the RTL assertion a_bank_conflict, which the
// harness of the queue proves from reset.

module uwd_ring_props (
  input logic       clk,
  input logic       command_valid,
  input logic [2:0] command_bank,
  input logic       write_valid,
  input logic [2:0] write_bank
);

  // 1 in the first cycle of the window only
  logic window_start = 1'b1;

  always_ff @(posedge clk) window_start <= 1'b0;

  always_comb begin
    if (window_start) begin
      w_bank_conflict : assume (!(command_valid && write_valid && (command_bank == write_bank)));
    end
  end

endmodule

bind uwd_ring uwd_ring_props u_ring_props (
  .clk           (clk),
  .command_valid (command_valid),
  .command_bank  (command_bank),
  .write_valid   (write_valid),
  .write_bank    (write_bank)
);
