// ============================================================================
// uwd_formal_peak_land.sv  --  Miter of uwd_peak, one landing register unreset
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal), after the
// script of uwd_peak_land.sby has made two modules of rtl/uwd_peak.sv:
//   uwd_peak         the RTL
//   uwd_peak_mutant  a copy of it in which the landing register of tile 0's
//                    differential Q sum (land_tile[0].diff_q) has lost its
//                    asynchronous reset: it loads tile_diff_q[0] at every edge
//                    of its gated clock, in reset or not, and starts from any
//                    value
// Both take the same inputs. Stage 1's state of the two is compared in every
// cycle, the reset cycles included, and in the task outputs every output too.
//
// Model. uwd_reset_sync makes the clk domain's reset from an input that is
// free at every clk edge after a first cycle in reset (power-up), so a reset
// may fall in any cycle and last any number of cycles. uwd_context makes the
// context of the landing registers (land_live, land_first, land_carrier,
// land_symbol, land_threshold, land_not_following) from read inputs that are
// free at every clk edge; they include every sequence of reads that uwd_sched
// issues. The tile outputs (tile_metric, tile_energy, tile_diff_i,
// tile_diff_q) and carrier_enable are free at every clk edge. scan_en = 0 and
// test_mode = 0 are the functional mode.
//
// tile_valid, which hutia_uwd takes from tile 0's out_valid, is free at every
// clk edge but for the RTL assertion a_tile_latency of hutia_uwd: while the
// reset is high, it equals the context's tile_out_position. In reset it is
// free, so that the mutant may load any value before the reset releases.
//
// Why the reset value is not seen. The mutated register is read by one path
// only: stage[0].diff_q = land_diff_q[best_phase], which stage 1 loads in the
// cycles with land_live (its clock gate's enable). land_live is
// live[LAND_STAGE] & position[LAND_STAGE] of the context, so the cycle before
// it had tile_out_position, hence tile_valid, with the reset high, and at that
// edge both copies loaded the same tile_diff_q[0]. The solver proves the
// consequence, a_stage1, not this argument.
//
// Abstraction of the multipliers. The script exposes stage 1's state
// (live, threshold_1, g_stage[1].stage_value) of both copies, and cuts the
// two partial-product registers (product_low_2, product_high_2) of both: each
// copy's readers of a product take it from the input product_*.i. The gold
// copy takes its own registers; the mutant takes the gold copy's. The mutant's
// own product registers and multipliers are then unread and removed. This is
// exact while the registers' inputs are equal in both copies: the reset,
// threshold_1, stage 1's energy and the gate enable live[1], all in stage 1's
// state, which a_stage1 compares in every cycle. In a run of the RTL in which
// an assertion fails, up to its first failing cycle stage 1's state is equal
// before it, so the two copies' products are equal up to that cycle, and the
// model makes the same run and fails at the same cycle. A PASS therefore holds
// for the RTL, and the solver needs no proof that two multipliers agree.
//
//   a_stage1   stage 1's state equal, in every cycle (every task)
//   a_outputs  every output of uwd_peak equal, in every cycle (task outputs,
//              UWD_FORMAL_PEAK_OUTPUTS)
//   a_reject   floor_reject equal, in every cycle (revision 0x03, task outputs)
//
// What a_stage1 gives. The two copies differ in one cell, the mutated
// register (the script ties one port of one cell). The script checks, on a
// copy of uwd_peak mapped to single-bit cells, that the register's 21 bits
// reach, through multiplexers, only 21 flops of g_stage[1].stage_value, and no
// other flop, clock gate or output; and that every flop loads its reset value
// while rst_n is low. So every other register and every output of a copy is
// the same function of the inputs, of stage 1's state and of the other
// registers, in both copies. From the reset, in which those registers are
// equal, and with stage 1's state equal in every cycle (a_stage1), they stay
// equal, and so do the outputs. The task outputs checks the outputs by the
// solver instead.
//
// Revision 0x03 (UWD_FORMAL_REVISION_3, uwd_peak_land_eco3.sby): the
// patched uwd_context and uwd_peak of build/hutia_uwd_eco3/src/rtl/, with
// the block's floor (read_floor, free at every clk edge, through the context
// to land_floor) and the output floor_reject among the outputs compared.
//
// Broken copies: UWD_FORMAL_PEAK_FREE drops the tile_valid rule, so that
// land_live may come before any landing load after a reset (task land_free);
// the task land_bad instead holds the mutant register at 0 (its asynchronous
// load always active), a difference that the outputs show. Each must fail.

module uwd_formal_peak_land (
  input wire          clk,
  input wire          reset_in_n,
  input wire [15:0]   carrier_enable,
  input wire          read_valid,
  input wire          read_first,
  input wire          read_position,
  input wire          read_position_first,
  input wire [3:0]    read_carrier,
  input wire [23:0]   read_symbol,
  input wire [15:0]   read_threshold,
  input wire          read_not_following,
`ifdef UWD_FORMAL_REVISION_3
  input wire [19:0]   read_floor,
`endif
  input wire          tile_valid,
  input wire [63:0]   tile_metric,
  input wire [79:0]   tile_energy,
  input wire [83:0]   tile_diff_i,
  input wire [83:0]   tile_diff_q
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

  // ---------------------------------------------------------------- context
  wire        tile_in_valid;
  wire        tile_in_first;
  wire        tile_out_position;
  wire        land_position;
  wire        land_live;
  wire        land_first;
  wire        land_not_following;
  wire [3:0]  land_carrier;
  wire [23:0] land_symbol;
  wire [15:0] land_threshold;
`ifdef UWD_FORMAL_REVISION_3
  wire [19:0] land_floor;
`endif

  uwd_context u_context (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .carrier_enable      (carrier_enable),
    .read_valid          (read_valid),
    .read_first          (read_first),
    .read_position       (read_position),
    .read_position_first (read_position_first),
    .read_carrier        (read_carrier),
    .read_symbol         (read_symbol),
    .read_threshold      (read_threshold),
    .read_not_following  (read_not_following),
`ifdef UWD_FORMAL_REVISION_3
    .read_floor          (read_floor),
    .land_floor          (land_floor),
`endif
    .tile_valid          (tile_in_valid),
    .tile_first          (tile_in_first),
    .tile_out_position   (tile_out_position),
    .land_position       (land_position),
    .land_live           (land_live),
    .land_first          (land_first),
    .land_not_following  (land_not_following),
    .land_carrier        (land_carrier),
    .land_symbol         (land_symbol),
    .land_threshold      (land_threshold)
  );

  // a_tile_latency of hutia_uwd, which is disabled in reset
`ifndef UWD_FORMAL_PEAK_FREE
  always @(*) if (rst_n) assume (tile_valid == tile_out_position);
`endif

  // ------------------------------------------------------------- the peaks
  wire        gold_report_valid,   mutant_report_valid;
  wire [3:0]  gold_report_carrier, mutant_report_carrier;
  wire [1:0]  gold_report_phase,   mutant_report_phase;
  wire [19:0] gold_report_energy,  mutant_report_energy;
  wire [23:0] gold_report_symbol,  mutant_report_symbol;
  wire [20:0] gold_report_diff_i,  mutant_report_diff_i;
  wire [20:0] gold_report_diff_q,  mutant_report_diff_q;
  wire        gold_position,       mutant_position;
  wire [4:0]  gold_runs_cleared,   mutant_runs_cleared;
  wire        gold_floor_reject,   mutant_floor_reject;
  wire [2:0]  gold_live,           mutant_live;
  wire [15:0] gold_threshold_1,    mutant_threshold_1;
  wire [109:0] gold_stage_1,       mutant_stage_1;
  wire [25:0] gold_product_low,    gold_product_high;

  uwd_peak u_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .carrier_enable     (carrier_enable),
    .tile_valid         (tile_valid),
    .tile_metric        (tile_metric),
    .tile_energy        (tile_energy),
    .tile_diff_i        (tile_diff_i),
    .tile_diff_q        (tile_diff_q),
    .land_live          (land_live),
    .land_first         (land_first),
    .land_not_following (land_not_following),
    .land_carrier       (land_carrier),
    .land_symbol        (land_symbol),
    .land_threshold     (land_threshold),
    .report_valid       (gold_report_valid),
    .report_carrier     (gold_report_carrier),
    .report_phase       (gold_report_phase),
    .report_energy      (gold_report_energy),
    .report_symbol      (gold_report_symbol),
    .report_diff_i      (gold_report_diff_i),
    .report_diff_q      (gold_report_diff_q),
    .position           (gold_position),
    .runs_cleared       (gold_runs_cleared),
`ifdef UWD_FORMAL_REVISION_3
    .land_floor         (land_floor),
    .floor_reject       (gold_floor_reject),
`endif
    .live               (gold_live),
    .threshold_1        (gold_threshold_1),
    .\g_stage[1].stage_value (gold_stage_1),
    .product_low_2      (gold_product_low),
    .product_high_2     (gold_product_high),
    .\product_low_2.i  (gold_product_low),
    .\product_high_2.i (gold_product_high)
  );

  uwd_peak_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .carrier_enable     (carrier_enable),
    .tile_valid         (tile_valid),
    .tile_metric        (tile_metric),
    .tile_energy        (tile_energy),
    .tile_diff_i        (tile_diff_i),
    .tile_diff_q        (tile_diff_q),
    .land_live          (land_live),
    .land_first         (land_first),
    .land_not_following (land_not_following),
    .land_carrier       (land_carrier),
    .land_symbol        (land_symbol),
    .land_threshold     (land_threshold),
    .report_valid       (mutant_report_valid),
    .report_carrier     (mutant_report_carrier),
    .report_phase       (mutant_report_phase),
    .report_energy      (mutant_report_energy),
    .report_symbol      (mutant_report_symbol),
    .report_diff_i      (mutant_report_diff_i),
    .report_diff_q      (mutant_report_diff_q),
    .position           (mutant_position),
    .runs_cleared       (mutant_runs_cleared),
`ifdef UWD_FORMAL_REVISION_3
    .land_floor         (land_floor),
    .floor_reject       (mutant_floor_reject),
`endif
    .live               (mutant_live),
    .threshold_1        (mutant_threshold_1),
    .\g_stage[1].stage_value (mutant_stage_1),
    .product_low_2      (),
    .product_high_2     (),
    .\product_low_2.i  (gold_product_low),
    .\product_high_2.i (gold_product_high)
  );

  // ----------------------------------------------------------- assertions
  always @(*) begin
    a_stage1 : assert ({gold_live, gold_threshold_1, gold_stage_1}
                       == {mutant_live, mutant_threshold_1, mutant_stage_1});
`ifdef UWD_FORMAL_PEAK_OUTPUTS
`ifdef UWD_FORMAL_REVISION_3
    a_reject : assert (gold_floor_reject == mutant_floor_reject);
`endif
    a_outputs : assert ({gold_report_valid, gold_report_carrier, gold_report_phase,
                         gold_report_energy, gold_report_symbol, gold_report_diff_i,
                         gold_report_diff_q, gold_position, gold_runs_cleared}
                        == {mutant_report_valid, mutant_report_carrier, mutant_report_phase,
                            mutant_report_energy, mutant_report_symbol, mutant_report_diff_i,
                            mutant_report_diff_q, mutant_position, mutant_runs_cleared});
`endif
  end

endmodule
