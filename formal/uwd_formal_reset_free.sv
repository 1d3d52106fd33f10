// ============================================================================
// uwd_formal_reset_free.sv  --  Miters of uwd_cfg and uwd_sched, one register unreset
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal), after the
// script of uwd_reset_free.sby has made a copy of one unit in which one
// register has lost its asynchronous reset (its ALOAD port tied off): it then
// loads its D at every clk edge, in reset or not, and starts from any value.
//
//   uwd_formal_strobe   uwd_cfg and uwd_cfg_mutant, preset_strobe unreset
//                       (the top's mutant 8 of the second draw)
//   uwd_formal_started  uwd_sched and uwd_sched_mutant, the 16 flops of
//                       started unreset (the top's mutant 92 of the second
//                       draw removes the reset of one of them)
//
// Model. uwd_reset_sync makes the clk domain's reset from an input that is
// free at every clk edge after a first cycle in reset (power-up), so a reset
// may fall in any cycle and last any number of cycles. Every other input is
// free at every clk edge: the request, address, data and direction of the
// APB crossing (uwd_cfg is its only clk-side reader), the event inputs of
// uwd_cfg, and the write register's commit of the write queue
// (write_valid, write_first, write_carrier, write_symbol), which include
// every sequence that uwd_queue gives. In uwd_formal_started the
// configuration of uwd_sched (carrier_enable, hold, profiles) comes from one
// uwd_cfg on the same reset, as in hutia_uwd: its registers are 0 while the
// reset is low. scan_en = 0 and test_mode = 0 are the functional mode.
//
// Why the reset value is not seen. The D input of preset_strobe is
// write & (address == PRESET_CMD), 0 while the request synchroniser is in
// reset; the D input of started[c] is 0 while carrier_enable[c] is 0, and
// uwd_cfg's enable and CARRIER_EN registers are 0 while the reset is low.
// uwd_reset_sync keeps its output low for at least two clk edges after its
// input rises, so each unreset flop loads 0 at an edge inside every reset.
// The solver proves the consequence, not this argument:
//
//   a_strobe   preset_strobe equal in both copies while rst_n is high
//   a_started  started equal in both copies while rst_n is high
//
// What the assertions give. The script checks, before the miters are built:
// in uwd_cfg, preset_strobe is read by no cell, only by its output port; in
// uwd_ingest, its one reader in hutia_uwd (rtl/hutia_uwd.sv), preset_strobe
// and preset_carriers reach no output port but through a flop, and every
// flop is an active-low asynchronous load from rst_n; in uwd_sched, started
// reaches no output port but through a flop, every flop but started is such
// a flop, and no started flop reads another. In hutia_uwd, uwd_cfg,
// uwd_ingest and uwd_sched share one reset, clk_rst_n. While that reset is
// low, every other register of these units holds its reset value, so the two
// copies and their outputs are equal; while it is high, the mutated register
// is equal (the assertion), so every register loads the same value at the
// next edge. A started flop reads only its own carrier's enable and restart,
// so the proof with all 16 unreset covers each one left unreset alone.
//
// Broken copies: UWD_FORMAL_IN_RESET compares in every cycle after the
// power-up reset, in later resets too (tasks strobe_bad and started_bad).
// In the first cycle of a reset the reset copy shows 0 at once and the
// unreset copy its old value, so each must fail.

module uwd_formal_strobe (
  input wire         clk,
  input wire         reset_in_n,
  input wire         xfer_req,
  input wire         xfer_write,
  input wire [9:0]   xfer_address,
  input wire [31:0]  xfer_wdata,
  input wire         sample_drop,
  input wire         overrun,
  input wire [23:0]  overrun_positions,
  input wire         queue_overflow,
  input wire [3:0]   queue_occupancy,
  input wire         report_sent,
  input wire         report_drop,
  input wire [4:0]   runs_cleared,
  input wire         block_skip,
  input wire         position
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

`ifdef UWD_FORMAL_IN_RESET
  // released: rst_n has been high since power-up
  reg released = 1'b0;

  always @(posedge clk) if (rst_n) released <= 1'b1;
`endif

  // ------------------------------------------------------------ the units
  wire gold_strobe, mutant_strobe;

  uwd_cfg u_gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .xfer_req          (xfer_req),
    .xfer_ack          (),
    .xfer_write        (xfer_write),
    .xfer_address      (xfer_address),
    .xfer_wdata        (xfer_wdata),
    .xfer_rdata        (),
    .carrier_enable    (),
    .hold              (),
    .profile_sel       (),
    .profile_valid     (),
    .profile_bpsk      (),
    .profile_threshold (),
    .profile_sym       (),
    .profile_mask      (),
    .preset_strobe     (gold_strobe),
    .preset_carriers   (),
    .preset_value      (),
    .sample_drop       (sample_drop),
    .overrun           (overrun),
    .overrun_positions (overrun_positions),
    .queue_overflow    (queue_overflow),
    .queue_occupancy   (queue_occupancy),
    .report_sent       (report_sent),
    .report_drop       (report_drop),
    .runs_cleared      (runs_cleared),
    .block_skip        (block_skip),
    .position          (position)
  );

  uwd_cfg_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .xfer_req          (xfer_req),
    .xfer_ack          (),
    .xfer_write        (xfer_write),
    .xfer_address      (xfer_address),
    .xfer_wdata        (xfer_wdata),
    .xfer_rdata        (),
    .carrier_enable    (),
    .hold              (),
    .profile_sel       (),
    .profile_valid     (),
    .profile_bpsk      (),
    .profile_threshold (),
    .profile_sym       (),
    .profile_mask      (),
    .preset_strobe     (mutant_strobe),
    .preset_carriers   (),
    .preset_value      (),
    .sample_drop       (sample_drop),
    .overrun           (overrun),
    .overrun_positions (overrun_positions),
    .queue_overflow    (queue_overflow),
    .queue_occupancy   (queue_occupancy),
    .report_sent       (report_sent),
    .report_drop       (report_drop),
    .runs_cleared      (runs_cleared),
    .block_skip        (block_skip),
    .position          (position)
  );

  // ------------------------------------------------------------ assertion
  always @(*) begin
`ifdef UWD_FORMAL_IN_RESET
    a_strobe : assert (!released || (gold_strobe == mutant_strobe));
`else
    a_strobe : assert (!rst_n || (gold_strobe == mutant_strobe));
`endif
  end

endmodule


module uwd_formal_started (
  input wire         clk,
  input wire         reset_in_n,
  input wire         xfer_req,
  input wire         xfer_write,
  input wire [9:0]   xfer_address,
  input wire [31:0]  xfer_wdata,
  input wire         write_valid,
  input wire         write_first,
  input wire [3:0]   write_carrier,
  input wire [23:0]  write_symbol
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

`ifdef UWD_FORMAL_IN_RESET
  reg released = 1'b0;

  always @(posedge clk) if (rst_n) released <= 1'b1;
`endif

  // ------------------------------------------------------------ configuration
  // One uwd_cfg on the same reset; its event inputs are 0, which no
  // register that uwd_sched reads depends on
  wire [15:0]   carrier_enable;
  wire          hold;
  wire [31:0]   profile_sel;
  wire [3:0]    profile_valid;
  wire [3:0]    profile_bpsk;
  wire [63:0]   profile_threshold;
  wire [191:0]  profile_sym;
  wire [95:0]   profile_mask;

  uwd_cfg u_cfg (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .xfer_req          (xfer_req),
    .xfer_ack          (),
    .xfer_write        (xfer_write),
    .xfer_address      (xfer_address),
    .xfer_wdata        (xfer_wdata),
    .xfer_rdata        (),
    .carrier_enable    (carrier_enable),
    .hold              (hold),
    .profile_sel       (profile_sel),
    .profile_valid     (profile_valid),
    .profile_bpsk      (profile_bpsk),
    .profile_threshold (profile_threshold),
    .profile_sym       (profile_sym),
    .profile_mask      (profile_mask),
    .preset_strobe     (),
    .preset_carriers   (),
    .preset_value      (),
    .sample_drop       (1'b0),
    .overrun           (1'b0),
    .overrun_positions (24'd0),
    .queue_overflow    (1'b0),
    .queue_occupancy   (4'd0),
    .report_sent       (1'b0),
    .report_drop       (1'b0),
    .runs_cleared      (5'd0),
    .block_skip        (1'b0),
    .position          (1'b0)
  );

  // ------------------------------------------------------------ the units
  wire [15:0] gold_started, mutant_started;

  uwd_sched u_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .carrier_enable     (carrier_enable),
    .hold               (hold),
    .profile_sel        (profile_sel),
    .profile_valid      (profile_valid),
    .profile_bpsk       (profile_bpsk),
    .profile_threshold  (profile_threshold),
    .profile_sym        (profile_sym),
    .profile_mask       (profile_mask),
    .write_valid        (write_valid),
    .write_first        (write_first),
    .write_carrier      (write_carrier),
    .write_symbol       (write_symbol),
    .write_hold         (),
    .read_valid         (),
    .read_bank          (),
    .read_address       (),
    .ctx_first          (),
    .ctx_position       (),
    .ctx_position_first (),
    .ctx_carrier        (),
    .ctx_symbol         (),
    .ctx_threshold      (),
    .ctx_not_following  (),
    .prof_bpsk          (),
    .prof_sym           (),
    .prof_mask          (),
    .overrun            (),
    .overrun_positions  (),
    .block_skip         (),
    .started            (gold_started)
  );

  uwd_sched_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .carrier_enable     (carrier_enable),
    .hold               (hold),
    .profile_sel        (profile_sel),
    .profile_valid      (profile_valid),
    .profile_bpsk       (profile_bpsk),
    .profile_threshold  (profile_threshold),
    .profile_sym        (profile_sym),
    .profile_mask       (profile_mask),
    .write_valid        (write_valid),
    .write_first        (write_first),
    .write_carrier      (write_carrier),
    .write_symbol       (write_symbol),
    .write_hold         (),
    .read_valid         (),
    .read_bank          (),
    .read_address       (),
    .ctx_first          (),
    .ctx_position       (),
    .ctx_position_first (),
    .ctx_carrier        (),
    .ctx_symbol         (),
    .ctx_threshold      (),
    .ctx_not_following  (),
    .prof_bpsk          (),
    .prof_sym           (),
    .prof_mask          (),
    .overrun            (),
    .overrun_positions  (),
    .block_skip         (),
    .started            (mutant_started)
  );

  // ------------------------------------------------------------ assertion
  always @(*) begin
`ifdef UWD_FORMAL_IN_RESET
    a_started : assert (!released || (gold_started == mutant_started));
`else
    a_started : assert (!rst_n || (gold_started == mutant_started));
`endif
  end

endmodule
