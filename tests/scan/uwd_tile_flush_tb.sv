// ============================================================================
// uwd_tile_flush_tb.sv  --  Scan flush of the tile's netlist
// ============================================================================

`timescale 1ns/1ps

module uwd_tile_flush_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;

  logic        clk = 1'b0;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Shift mode, functional inputs held at 0
  uwd_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_first   (1'b0),
    .in_sample  ('0),
    .prof_bpsk  (1'b0),
    .prof_sym   ('0),
    .prof_mask  ('0),
    .out_valid  (),
    .out_metric (),
    .out_energy (),
    .out_diff_i (),
    .out_diff_q (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_flush_check #(.CHAINS(2)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
