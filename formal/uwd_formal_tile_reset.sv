// ============================================================================
// uwd_formal_tile_reset.sv  --  Miter of the tile with a register left unreset
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal), after the
// script of uwd_tile_reset.sby has made two modules of rtl/uwd_tile.sv:
//   uwd_tile         the RTL, with its block-control signals exposed as ports
//   uwd_tile_mutant  a copy of it in which one register (sample_position in
//                    the task position, out_valid in the task valid) has lost
//                    its asynchronous reset and loads its D at every clk edge
// Both take the same inputs. The tile's own latency assertion is removed from
// both; the testbench checks it in every run.
//
// Inputs: every tile input is free at every clk edge, but for the rule that
// the task first proves on the units that drive the tiles (harness
// uwd_formal_tile_first): the first in_valid after a reset comes with
// in_first. The ghost seen and that rule are written alike in both harnesses.
// rst_n is the synchronised reset of uwd_reset_sync, whose own input is free
// at every clk edge after a first cycle in reset (power-up); test_mode = 0
// and scan_en = 0 are the functional mode.
//
// What is compared, and why it covers the outputs. The mutated register is
// read only by the block control: sample_position by its own next state and
// by stage0_window and stage0_first; out_valid by nothing inside the tile.
// The script checks both on a copy of the tile cut at stage0_window and
// stage0_first, before the miter is built.
// The datapath (delay lines, profile and leaf registers, trees, output
// registers) reads from the block control only stage0_valid, stage_valid,
// stage0_window, stage_window, stage0_first and stage_first, as clock-gate
// enables and multiplexer selects, besides the tile's inputs. Where these are
// equal in every cycle, the two datapaths load the same values at the same
// edges from the same state, and their outputs are equal. The assertions
// therefore compare these signals and out_valid, and Yosys removes the
// datapath, which no assertion reads (cone of influence).
//
//   a_control    the six control signals equal, in every cycle
//   a_position   sample_position equal while stage0_valid, the only cycles in
//                which stage0_window and stage0_first read it
//   a_out_valid  out_valid equal while rst_n is high
//
// out_valid is compared only out of reset: in the first cycle of a reset the
// unreset copy still shows its old value. Inside hutia_uwd its one reader is
// the clock gate of uwd_peak's landing registers, which the same reset holds
// at 0, and the assertions a_tiles_equal and a_tile_latency are disabled in
// reset. The unreset copy loads stage_window[3], which the reset clears, at
// the first clk edge of the reset; uwd_reset_sync keeps rst_n low for at
// least two clk edges after its input rises.
//
// Broken copies: UWD_FORMAL_TILE_FREE drops the input rule, so that an
// in_valid without in_first after a reset meets the unreset sample_position
// (task position_bad); UWD_FORMAL_TILE_IN_RESET compares out_valid in every
// cycle after the power-up reset, in later resets too (task valid_bad). Each
// must fail.

module uwd_formal_tile_reset (
  input wire         clk,
  input wire         reset_in_n,
  input wire         in_valid,
  input wire         in_first,
  input wire [15:0]  in_sample,
  input wire         prof_bpsk,
  input wire [47:0]  prof_sym,
  input wire [23:0]  prof_mask
);

  // ------------------------------------------------------------------ reset
  reg power_up = 1'b1;

  always @(posedge clk) power_up <= 1'b0;

  always @(*) if (power_up) assume (!reset_in_n);

  wire rst_n;

  uwd_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (reset_in_n),
    .test_mode  (1'b0),
    .sync_rst_n (rst_n)
  );

  // ------------------------------------------------------------ input rule
  // seen: an in_valid has been taken since the reset
  reg seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) seen <= 1'b0;
    else if (in_valid) seen <= 1'b1;
  end

`ifndef UWD_FORMAL_TILE_FREE
  always @(*) assume (!(in_valid && !seen) || in_first);
`endif

`ifdef UWD_FORMAL_TILE_IN_RESET
  // released: rst_n has been high since power-up, so that the broken copy
  // fails in a reset that falls mid-traffic, not in the power-up state
  reg released = 1'b0;

  always @(posedge clk) if (rst_n) released <= 1'b1;
`endif

  // ------------------------------------------------------------ the tiles
  wire        gold_out_valid,     mutant_out_valid;
  wire [4:0]  gold_position,      mutant_position;
  wire        gold_stage0_valid,  mutant_stage0_valid;
  wire        gold_stage0_window, mutant_stage0_window;
  wire        gold_stage0_first,  mutant_stage0_first;
  wire [2:0]  gold_stage_valid,   mutant_stage_valid;
  wire [2:0]  gold_stage_window,  mutant_stage_window;
  wire [2:0]  gold_stage_first,   mutant_stage_first;

  uwd_tile u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_sample       (in_sample),
    .prof_bpsk       (prof_bpsk),
    .prof_sym        (prof_sym),
    .prof_mask       (prof_mask),
    .out_valid       (gold_out_valid),
    .out_metric      (),
    .out_energy      (),
    .out_diff_i      (),
    .out_diff_q      (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'b00),
    .scan_out        (),
    .sample_position (gold_position),
    .stage0_valid    (gold_stage0_valid),
    .stage0_window   (gold_stage0_window),
    .stage0_first    (gold_stage0_first),
    .stage_valid     (gold_stage_valid),
    .stage_window    (gold_stage_window),
    .stage_first     (gold_stage_first)
  );

  uwd_tile_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_sample       (in_sample),
    .prof_bpsk       (prof_bpsk),
    .prof_sym        (prof_sym),
    .prof_mask       (prof_mask),
    .out_valid       (mutant_out_valid),
    .out_metric      (),
    .out_energy      (),
    .out_diff_i      (),
    .out_diff_q      (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'b00),
    .scan_out        (),
    .sample_position (mutant_position),
    .stage0_valid    (mutant_stage0_valid),
    .stage0_window   (mutant_stage0_window),
    .stage0_first    (mutant_stage0_first),
    .stage_valid     (mutant_stage_valid),
    .stage_window    (mutant_stage_window),
    .stage_first     (mutant_stage_first)
  );

  // ------------------------------------------------------------ assertions
  always @(*) begin
    a_control : assert ({gold_stage0_valid, gold_stage0_window, gold_stage0_first,
                         gold_stage_valid, gold_stage_window, gold_stage_first}
                        == {mutant_stage0_valid, mutant_stage0_window, mutant_stage0_first,
                            mutant_stage_valid, mutant_stage_window, mutant_stage_first});
    a_position : assert (!gold_stage0_valid || (gold_position == mutant_position));
`ifdef UWD_FORMAL_TILE_IN_RESET
    a_out_valid : assert (!released || (gold_out_valid == mutant_out_valid));
`else
    a_out_valid : assert (!rst_n || (gold_out_valid == mutant_out_valid));
`endif
  end

endmodule
