// ============================================================================
// uwd_formal_tile_draw2.sv  --  Miters of the tile and its second-draw survivors
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal), after the
// script of uwd_tile_draw2.sby has made two modules of rtl/uwd_tile.sv, its
// memories mapped to one flop a word:
//   uwd_tile         the RTL, with its block control, its leaf controls, the
//                    running energy's first stage and the product line's
//                    words exposed as outputs, and product_new, the product
//                    of the newest two samples, cut to an input
//   uwd_tile_mutant  a copy of it with one change of the tile's second mutant
//                    draw (--seed 2):
//                    hold91   bit 4 of sample_position's hold path (input A
//                             of the in_valid multiplexer) stuck at 0
//                             (mutant 91)
//                    hold103  bit 0 of the same input inverted (mutant 103)
//                    sce      pin SCE of u_gate_profile_delay's cell inverted
//                             (mutant 2): with scan_en = 0 the gate is open
//                             at every clk edge
//                    valid    stage0_valid left unreset (mutant 96): its flop
//                             loads in_valid at every clk edge
// Both take the same inputs; rtl/ is not changed. The tile's own latency
// assertion is removed from both; the testbench checks it in every run.
//
// Inputs. Every tile input is free at every clk edge, but for two rules that
// the task gap proves on the units that drive the tiles (harness
// uwd_formal_tile_gap): an in_valid without in_first follows a cycle with
// in_valid, out of reset (so a block's samples come back to back, and the
// first in_valid after a reset comes with in_first), and in_valid is 0
// while rst_n is low. rst_n is the synchronised reset of uwd_reset_sync,
// whose own input is free at every clk edge after a first cycle in reset
// (power-up); test_mode = 0 and scan_en = 0 are the functional mode.
//
// One start state. Registers without reset start from any value. In the
// tasks sce and valid the script merges the cells that are alike in both
// copies (opt_merge), after it has checked that no two flops of one copy
// merge: the flops that the mutant does not reach (the sample line,
// energy_leave, the profile registers, and in the task sce the block
// control and the product line) are then one, as in two copies of one tile
// from one start state; each copy keeps its own start value of the others.
// The script checks that the sample line's 24 words are one. product_new is
// a function of the sample line's first two words alone, so one free input
// for both copies covers every value that it takes.
//
// What is compared, and why it covers the outputs. The datapath reads from
// the block control only stage0_valid, stage_valid, stage0_window,
// stage_window, stage0_first and stage_first, as clock-gate enables and
// multiplexer selects, besides the tile's inputs (the header of
// uwd_formal_tile_reset). sample_position is read only by the block control.
// The mutants hold91 and hold103 change only sample_position's next state;
// where the six control signals are equal in every cycle, the datapaths load
// the same values at the same edges from the same state.
//
// The mutants sce and valid also change when three groups of datapath
// registers load: sce the leaf controls (leaf_*) at every clk edge, valid
// the leaf controls, tree_energy_s1 and the product line at the first clk
// edge of a reset, through stage0_valid and stage0_first. The script checks
// on the tile that these registers reach no output and are read, through
// combinational logic, only by the product line itself and by the trees'
// first stages: the coherent stage (tree_coh_*_s1, on window_clk[1],
// enable stage0_window) reads the sample line and leaf_coh_*, leaf_qpsk;
// the differential stage (tree_diff_*_s2, on window_clk[2], enable
// stage_window[1]) reads the product line and leaf_diff_*; tree_energy_s2
// (on sample_clk[2], enable stage_valid[1]) reads tree_energy_s1. The
// harness compares the registers that each stage reads at the edges at
// which it loads. Where those are equal and the control signals are equal,
// every later register loads the same values at the same edges, and the
// outputs are equal. Each word of the product line takes the word before it
// whole (the first takes product_new), so each of its 34 bit columns is a
// shift register of its own on one enable; the harness compares column 0,
// whose data product_new[0] is free, and so stands for each column.
//
//   a_control      the six control signals equal in every cycle; in the task
//                  valid, stage0_valid and stage0_first only while rst_n is
//                  high (the unreset copy keeps its old stage0_valid until
//                  the first clk edge of a reset)
//   a_position     sample_position equal while stage0_valid and rst_n, the
//                  only cycles in which stage0_window and stage0_first read
//                  it
//   a_out_valid    out_valid equal while rst_n is high
//   a_coherent     (sce, valid) leaf_qpsk and leaf_coh_* equal while
//                  stage0_window
//   a_differential (sce, valid) leaf_diff_* equal while stage_window[1]
//   a_product      (sce, valid) bit 0 of the product line's 23 words equal
//                  while stage_window[1]
//   a_energy       (sce, valid) tree_energy_s1 equal while stage_valid[1]
//
// Broken copies, each of which must fail:
//   UWD_FORMAL_TILE_FIRST_ONLY  only the first in_valid after a reset must
//                               come with in_first, so a block may pause
//                               (hold91_free, hold103_free)
//   UWD_FORMAL_TILE_FREE        no input rule (sce_free)
//   UWD_FORMAL_TILE_BUSY_RESET  in_valid free in reset (valid_busy)

module uwd_formal_tile_draw2 (
  input wire         clk,
  input wire         reset_in_n,
  input wire         in_valid,
  input wire         in_first,
  input wire [15:0]  in_sample,
  input wire         prof_bpsk,
  input wire [47:0]  prof_sym,
  input wire [23:0]  prof_mask,
  input wire [33:0]  any_product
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

  // ------------------------------------------------------------ input rules
  // last_valid: in_valid in the cycle before, since the reset; seen: an
  // in_valid has been taken since the reset
  reg last_valid;
  reg seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      seen       <= 1'b0;
    end else begin
      last_valid <= in_valid;
      if (in_valid) seen <= 1'b1;
    end
  end

`ifdef UWD_FORMAL_TILE_FIRST_ONLY
  always @(*) assume (!(in_valid && !seen) || in_first);
  always @(*) assume (rst_n || !in_valid);
`elsif UWD_FORMAL_TILE_FREE
`elsif UWD_FORMAL_TILE_BUSY_RESET
  always @(*) assume (!(in_valid && !in_first) || last_valid);
`else
  always @(*) assume (!(in_valid && !in_first) || last_valid);
  always @(*) assume (rst_n || !in_valid);
`endif

  // ------------------------------------------------------------ the tiles
  wire                gold_out_valid,     mutant_out_valid;
  wire [4:0]          gold_position,      mutant_position;
  wire                gold_stage0_valid,  mutant_stage0_valid;
  wire                gold_stage0_window, mutant_stage0_window;
  wire                gold_stage0_first,  mutant_stage0_first;
  wire [2:0]          gold_stage_valid,   mutant_stage_valid;
  wire [2:0]          gold_stage_window,  mutant_stage_window;
  wire [2:0]          gold_stage_first,   mutant_stage_first;
  // Registers that the mutants sce and valid load at other edges: the leaf
  // controls, the running energy's first stage, the product line's words
  wire                gold_qpsk,          mutant_qpsk;
  wire [23:0]         gold_coh_select_i,  mutant_coh_select_i;
  wire [23:0]         gold_coh_select_q,  mutant_coh_select_q;
  wire [23:0]         gold_coh_negative_i, mutant_coh_negative_i;
  wire [23:0]         gold_coh_negative_q, mutant_coh_negative_q;
  wire [22:0]         gold_diff_select_i, mutant_diff_select_i;
  wire [22:0]         gold_diff_select_q, mutant_diff_select_q;
  wire [22:0]         gold_diff_negative_i, mutant_diff_negative_i;
  wire [22:0]         gold_diff_negative_q, mutant_diff_negative_q;
  wire [16:0]         gold_energy_s1,     mutant_energy_s1;
  wire [781:0]        gold_taps,          mutant_taps;     // word j at [34 j +: 34]
  // Bit 0 of each word of the product line, word j at bit j
  wire [22:0]         gold_product_bit,   mutant_product_bit;

  genvar word;
  for (word = 0; word < 23; word = word + 1) begin : g_product_bit
    assign gold_product_bit[word]   = gold_taps[34 * word];
    assign mutant_product_bit[word] = mutant_taps[34 * word];
  end

  // The product of the newest two samples: one free value for both copies,
  // whose sample lines are one (see the header)
  wire [33:0]         product_new;

  assign product_new = any_product;

  uwd_tile u_gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_first            (in_first),
    .in_sample           (in_sample),
    .prof_bpsk           (prof_bpsk),
    .prof_sym            (prof_sym),
    .prof_mask           (prof_mask),
    .out_valid           (gold_out_valid),
    .out_metric          (),
    .out_energy          (),
    .out_diff_i          (),
    .out_diff_q          (),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (2'b00),
    .scan_out            (),
    .sample_position     (gold_position),
    .stage0_valid        (gold_stage0_valid),
    .stage0_window       (gold_stage0_window),
    .stage0_first        (gold_stage0_first),
    .stage_valid         (gold_stage_valid),
    .stage_window        (gold_stage_window),
    .stage_first         (gold_stage_first),
    .leaf_qpsk            (gold_qpsk),
    .leaf_coh_select_i    (gold_coh_select_i),
    .leaf_coh_select_q    (gold_coh_select_q),
    .leaf_coh_negative_i  (gold_coh_negative_i),
    .leaf_coh_negative_q  (gold_coh_negative_q),
    .leaf_diff_select_i   (gold_diff_select_i),
    .leaf_diff_select_q   (gold_diff_select_q),
    .leaf_diff_negative_i (gold_diff_negative_i),
    .leaf_diff_negative_q (gold_diff_negative_q),
    .tree_energy_s1       (gold_energy_s1),
    .product_new          (product_new),
    .\product_tap[0]  (gold_taps[0 +: 34]),
    .\product_tap[1]  (gold_taps[34 +: 34]),
    .\product_tap[2]  (gold_taps[68 +: 34]),
    .\product_tap[3]  (gold_taps[102 +: 34]),
    .\product_tap[4]  (gold_taps[136 +: 34]),
    .\product_tap[5]  (gold_taps[170 +: 34]),
    .\product_tap[6]  (gold_taps[204 +: 34]),
    .\product_tap[7]  (gold_taps[238 +: 34]),
    .\product_tap[8]  (gold_taps[272 +: 34]),
    .\product_tap[9]  (gold_taps[306 +: 34]),
    .\product_tap[10] (gold_taps[340 +: 34]),
    .\product_tap[11] (gold_taps[374 +: 34]),
    .\product_tap[12] (gold_taps[408 +: 34]),
    .\product_tap[13] (gold_taps[442 +: 34]),
    .\product_tap[14] (gold_taps[476 +: 34]),
    .\product_tap[15] (gold_taps[510 +: 34]),
    .\product_tap[16] (gold_taps[544 +: 34]),
    .\product_tap[17] (gold_taps[578 +: 34]),
    .\product_tap[18] (gold_taps[612 +: 34]),
    .\product_tap[19] (gold_taps[646 +: 34]),
    .\product_tap[20] (gold_taps[680 +: 34]),
    .\product_tap[21] (gold_taps[714 +: 34]),
    .\product_tap[22] (gold_taps[748 +: 34])
  );

  uwd_tile_mutant u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_first            (in_first),
    .in_sample           (in_sample),
    .prof_bpsk           (prof_bpsk),
    .prof_sym            (prof_sym),
    .prof_mask           (prof_mask),
    .out_valid           (mutant_out_valid),
    .out_metric          (),
    .out_energy          (),
    .out_diff_i          (),
    .out_diff_q          (),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (2'b00),
    .scan_out            (),
    .sample_position     (mutant_position),
    .stage0_valid        (mutant_stage0_valid),
    .stage0_window       (mutant_stage0_window),
    .stage0_first        (mutant_stage0_first),
    .stage_valid         (mutant_stage_valid),
    .stage_window        (mutant_stage_window),
    .stage_first         (mutant_stage_first),
    .leaf_qpsk            (mutant_qpsk),
    .leaf_coh_select_i    (mutant_coh_select_i),
    .leaf_coh_select_q    (mutant_coh_select_q),
    .leaf_coh_negative_i  (mutant_coh_negative_i),
    .leaf_coh_negative_q  (mutant_coh_negative_q),
    .leaf_diff_select_i   (mutant_diff_select_i),
    .leaf_diff_select_q   (mutant_diff_select_q),
    .leaf_diff_negative_i (mutant_diff_negative_i),
    .leaf_diff_negative_q (mutant_diff_negative_q),
    .tree_energy_s1       (mutant_energy_s1),
    .product_new          (product_new),
    .\product_tap[0]  (mutant_taps[0 +: 34]),
    .\product_tap[1]  (mutant_taps[34 +: 34]),
    .\product_tap[2]  (mutant_taps[68 +: 34]),
    .\product_tap[3]  (mutant_taps[102 +: 34]),
    .\product_tap[4]  (mutant_taps[136 +: 34]),
    .\product_tap[5]  (mutant_taps[170 +: 34]),
    .\product_tap[6]  (mutant_taps[204 +: 34]),
    .\product_tap[7]  (mutant_taps[238 +: 34]),
    .\product_tap[8]  (mutant_taps[272 +: 34]),
    .\product_tap[9]  (mutant_taps[306 +: 34]),
    .\product_tap[10] (mutant_taps[340 +: 34]),
    .\product_tap[11] (mutant_taps[374 +: 34]),
    .\product_tap[12] (mutant_taps[408 +: 34]),
    .\product_tap[13] (mutant_taps[442 +: 34]),
    .\product_tap[14] (mutant_taps[476 +: 34]),
    .\product_tap[15] (mutant_taps[510 +: 34]),
    .\product_tap[16] (mutant_taps[544 +: 34]),
    .\product_tap[17] (mutant_taps[578 +: 34]),
    .\product_tap[18] (mutant_taps[612 +: 34]),
    .\product_tap[19] (mutant_taps[646 +: 34]),
    .\product_tap[20] (mutant_taps[680 +: 34]),
    .\product_tap[21] (mutant_taps[714 +: 34]),
    .\product_tap[22] (mutant_taps[748 +: 34])
  );

  // ------------------------------------------------------------ assertions
  always @(*) begin
`ifdef UWD_FORMAL_TILE_CONTROL_RUN
    a_control : assert ({gold_stage0_window, gold_stage_valid, gold_stage_window, gold_stage_first}
                        == {mutant_stage0_window, mutant_stage_valid, mutant_stage_window, mutant_stage_first}
                        && (!rst_n || {gold_stage0_valid, gold_stage0_first}
                                      == {mutant_stage0_valid, mutant_stage0_first}));
`else
    a_control : assert ({gold_stage0_valid, gold_stage0_window, gold_stage0_first,
                         gold_stage_valid, gold_stage_window, gold_stage_first}
                        == {mutant_stage0_valid, mutant_stage0_window, mutant_stage0_first,
                            mutant_stage_valid, mutant_stage_window, mutant_stage_first});
`endif
    a_position : assert (!(rst_n && gold_stage0_valid) || (gold_position == mutant_position));
    a_out_valid : assert (!rst_n || (gold_out_valid == mutant_out_valid));
`ifdef UWD_FORMAL_TILE_DATAPATH
    a_coherent : assert (!gold_stage0_window
                         || {gold_qpsk, gold_coh_select_i, gold_coh_select_q, gold_coh_negative_i,
                             gold_coh_negative_q}
                            == {mutant_qpsk, mutant_coh_select_i, mutant_coh_select_q,
                                mutant_coh_negative_i, mutant_coh_negative_q});
    a_differential : assert (!gold_stage_window[0]
                             || {gold_diff_select_i, gold_diff_select_q, gold_diff_negative_i,
                                 gold_diff_negative_q}
                                == {mutant_diff_select_i, mutant_diff_select_q, mutant_diff_negative_i,
                                    mutant_diff_negative_q});
    a_product : assert (!gold_stage_window[0] || (gold_product_bit == mutant_product_bit));
    a_energy : assert (!gold_stage_valid[0] || (gold_energy_s1 == mutant_energy_s1));
`endif
  end

endmodule
