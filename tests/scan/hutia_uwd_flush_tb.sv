// ============================================================================
// hutia_uwd_flush_tb.sv  --  Scan flush of the top partition's netlist
// ============================================================================

`timescale 1ns/1ps

module hutia_uwd_flush_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;

  logic        clk = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Shift mode: both clocks shift together, functional inputs held at 0
  hutia_uwd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .rpt_valid     (),
    .rpt_data      (),
    .rpt_ready     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flush_check #(.CHAINS(8)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
