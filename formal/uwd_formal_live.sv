// ============================================================================
// uwd_formal_live.sv  --  Miter of uwd_context, one live stage's cancel removed
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal), after the
// script of uwd_live.sby has made two modules of rtl/uwd_context.sv:
//   uwd_context         the RTL
//   uwd_context_mutant  a copy of it in which one stage's cancel is removed:
//                       the operand live[k-1] of
//                       live[k] <= live[k-1] & carrier_enable[...] is tied to
//                       1, so that stage k is live whenever the carrier of
//                       its slot is enabled (the top's mutants 24, k = 10,
//                       task live9, and 101, k = 8, task live7, of the second
//                       draw, --seed 2)
//
// Model. The harness holds the units that drive uwd_context, connected as
// hutia_uwd connects them: uwd_reset_sync makes the clk domain's reset and
// uwd_sched issues the reads; both copies of uwd_context take them. Every
// input is free at every clk edge, as in uwd_formal_tile_first: the
// configuration (hold, the profiles) and the write register's commits, which
// include every sequence of words that the write queue can write. The
// scheduler's assertion a_update_bus, a rule of the write queue that free
// commits do not keep, is removed; the task local of uwd_queue_bound.sby
// proves it. The reset input of uwd_reset_sync is free after a first cycle
// in reset; test_mode = 0 and scan_en = 0.
//
// carrier_enable is free but for one rule, which the task pulse of this file
// proves on uwd_apb and uwd_cfg:
//
//   once carrier_enable[c] falls in a cycle in which rst_n is high, it stays
//   0 for at least UWD_FORMAL_LOW cycles (counted from the fall), or until
//   rst_n falls
//
// A reset clears every stage of both copies, so a rise after one needs no
// rule.
//
// Why the removed cancel is not seen. A position is cancelled at the first
// stage that it enters while its carrier is disabled, and each later stage
// cancels it again. The scheduler stops a block at once when its carrier is
// disabled, so a disabled carrier's reads enter stage 1 only in the first
// cycle of the disable. They reach the landing stage, 10, within 10 cycles,
// all inside the disable; the mutant stage then finds the carrier still
// disabled. The solver proves the consequence, not this argument:
//
//   a_outputs  every output of uwd_context equal in both copies, in every
//              cycle
//
// Broken copies: the task live9_raw compares the landing stage's flag
// live[10] itself (UWD_FORMAL_LIVE_RAW), which the script exposes in both
// copies: the mutant sets it in every cycle in which the carrier of the
// stage's slot is enabled, a position there or not, so it must fail. The
// task live9_bad allows a carrier to be enabled again 8 cycles after its
// disable (UWD_FORMAL_LOW = 8), and must fail too: a position cancelled at
// the disable lands while the carrier is enabled again. A block's positions
// come about 100 cycles after a reset, so for this task the script cuts the
// scheduler's carrier state and choice free, as uwd_queue_bound.sby does,
// and a block starts within a few cycles; it checks 60 cycles (BMC). With
// UWD_FORMAL_LOW = 12 the same cut model has no failure in 60 cycles.
//
// The task pulse (UWD_FORMAL_PULSE, module uwd_formal_pulse below) proves
// the rule from the APB side: the header of that module.

`ifndef UWD_FORMAL_PULSE

module uwd_formal_live (
  input wire          clk,
  input wire          reset_in_n,
  input wire [15:0]   carrier_enable,
  input wire          hold,
  input wire [31:0]   profile_sel,
  input wire [3:0]    profile_valid,
  input wire [3:0]    profile_bpsk,
  input wire [63:0]   profile_threshold,
  input wire [191:0]  profile_sym,
  input wire [95:0]   profile_mask,
  input wire          write_valid,
  input wire          write_first,
  input wire [3:0]    write_carrier,
  input wire [23:0]   write_symbol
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

  // ------------------------------------------------------------ enable rule
  // low[c]: cycles since carrier_enable[c] fell with rst_n high, up to
  // UWD_FORMAL_LOW; UWD_FORMAL_LOW where no such fall is pending
  reg [15:0] enable_before = 16'd0;
  reg [4:0]  low [16];

  integer c;

  initial for (c = 0; c < 16; c = c + 1) low[c] = `UWD_FORMAL_LOW;

  always @(posedge clk) begin
    enable_before <= carrier_enable;
    for (c = 0; c < 16; c = c + 1) begin
      if (!rst_n)
        low[c] <= `UWD_FORMAL_LOW;
      else if (enable_before[c] && !carrier_enable[c])
        low[c] <= 5'd1;
      else if (low[c] != `UWD_FORMAL_LOW)
        low[c] <= low[c] + 5'd1;
    end
  end

  always @(*)
    for (c = 0; c < 16; c = c + 1)
      if (rst_n && low[c] != `UWD_FORMAL_LOW)
        assume (!carrier_enable[c]);

  // ------------------------------------------------------------ the units
  wire        read_valid;
  wire        ctx_first;
  wire        ctx_position;
  wire        ctx_position_first;
  wire [3:0]  ctx_carrier;
  wire [23:0] ctx_symbol;
  wire [15:0] ctx_threshold;
  wire        ctx_not_following;

  uwd_sched u_sched (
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
    .read_valid         (read_valid),
    .read_bank          (),
    .read_address       (),
    .ctx_first          (ctx_first),
    .ctx_position       (ctx_position),
    .ctx_position_first (ctx_position_first),
    .ctx_carrier        (ctx_carrier),
    .ctx_symbol         (ctx_symbol),
    .ctx_threshold      (ctx_threshold),
    .ctx_not_following  (ctx_not_following),
    .prof_bpsk          (),
    .prof_sym           (),
    .prof_mask          (),
    .overrun            (),
    .overrun_positions  (),
    .block_skip         ()
  );

  wire [50:0] gold_outputs, mutant_outputs;
  wire [10:0] gold_live, mutant_live;

  uwd_context u_gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .carrier_enable      (carrier_enable),
    .read_valid          (read_valid),
    .read_first          (ctx_first),
    .read_position       (ctx_position),
    .read_position_first (ctx_position_first),
    .read_carrier        (ctx_carrier),
    .read_symbol         (ctx_symbol),
    .read_threshold      (ctx_threshold),
    .read_not_following  (ctx_not_following),
    .tile_valid          (gold_outputs[0]),
    .tile_first          (gold_outputs[1]),
    .tile_out_position   (gold_outputs[2]),
    .land_position       (gold_outputs[3]),
    .land_live           (gold_outputs[4]),
    .land_first          (gold_outputs[5]),
    .land_not_following  (gold_outputs[6]),
    .land_carrier        (gold_outputs[10:7]),
    .land_symbol         (gold_outputs[34:11]),
    .land_threshold      (gold_outputs[50:35])
`ifdef UWD_FORMAL_LIVE_RAW
   ,.live                (gold_live)
`endif
  );

  uwd_context_mutant u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .carrier_enable      (carrier_enable),
    .read_valid          (read_valid),
    .read_first          (ctx_first),
    .read_position       (ctx_position),
    .read_position_first (ctx_position_first),
    .read_carrier        (ctx_carrier),
    .read_symbol         (ctx_symbol),
    .read_threshold      (ctx_threshold),
    .read_not_following  (ctx_not_following),
    .tile_valid          (mutant_outputs[0]),
    .tile_first          (mutant_outputs[1]),
    .tile_out_position   (mutant_outputs[2]),
    .land_position       (mutant_outputs[3]),
    .land_live           (mutant_outputs[4]),
    .land_first          (mutant_outputs[5]),
    .land_not_following  (mutant_outputs[6]),
    .land_carrier        (mutant_outputs[10:7]),
    .land_symbol         (mutant_outputs[34:11]),
    .land_threshold      (mutant_outputs[50:35])
`ifdef UWD_FORMAL_LIVE_RAW
   ,.live                (mutant_live)
`endif
  );

  // ------------------------------------------------------------ assertion
`ifdef UWD_FORMAL_LIVE_RAW
  // live[10] is bit 0 of the exposed array, whose bits run from live[10]
  // up to live[0]
  always @(*) a_outputs : assert ((gold_outputs == mutant_outputs) && (gold_live[0] == mutant_live[0]));
`else
  always @(*) a_outputs : assert (gold_outputs == mutant_outputs);
`endif

endmodule

`endif

`ifdef UWD_FORMAL_PULSE

// ============================================================================
// uwd_formal_pulse  --  The clk domain's accesses from APB are far apart
// ============================================================================
// The task pulse proves the rule that the tasks live9 and live7 assume. The
// harness holds uwd_apb, uwd_cfg and the two reset synchronisers, connected
// as hutia_uwd connects them, with both clocks. uwd_cfg changes its enable
// and CARRIER_EN registers only at the clk edge that ends an access cycle
// (access, request & ~xfer_ack), and a reset clears them. A carrier that a
// write disables is therefore enabled again only by a later access, or after
// a reset. The harness asserts:
//
//   a_spacing  while the clk domain's reset is high, an access cycle comes
//              at least UWD_FORMAL_SPACING clk cycles after the one before
//
// With a spacing of 12, a disable that lands at the end of one access cycle
// lasts at least 12 cycles, the rule of the tasks live9 and live7.
//
// Model. The task runs with multiclock on: one solver step is 1.25 ns. clk
// has a period of 6 steps, 7.5 ns, as the Interface gives it, and pclk a
// period of at least 16 steps, 20 ns: each of its half periods lasts at
// least 8 steps and may last longer, so pclk may run at any phase against
// clk, and slower than 20 ns. An edge of the Interface's clocks that falls
// between two steps is taken at the next step, which keeps each half period
// of pclk at 8 steps or more; two edges at one step are the case in which a
// synchroniser's first flop misses the change, and pclk's free phase gives
// the case in which it takes it. The APB inputs are free at every step.
// rst_n and presetn are free after a power-up in which both are low, but for
// the Specification's minimum reset lengths (section 11): each stays low for
// at least 8 rising edges of pclk. test_mode = 0, scan_en = 0. The event
// inputs of uwd_cfg are 0; they reach no register of the handshake.
//
// Broken copy: the task pulse_bad asserts a spacing of 20 cycles, more than
// the handshake keeps, and must fail.

module uwd_formal_pulse (
  input wire         rst_in_n,
  input wire         presetn_in,
  input wire         pclk_stretch,
  input wire         apb_psel,
  input wire         apb_penable,
  input wire         apb_pwrite,
  input wire [11:0]  apb_paddr,
  input wire [31:0]  apb_pwdata
);

  // ------------------------------------------------------------------ clocks
  reg [2:0] clk_step = 3'd0;
  reg [3:0] pclk_step = 4'd0;
  reg       pclk = 1'b0;

  always @($global_clock) begin
    clk_step <= (clk_step == 3'd5) ? 3'd0 : clk_step + 3'd1;
    if (pclk_step >= 4'd7 && !pclk_stretch) begin
      pclk      <= !pclk;
      pclk_step <= 4'd0;
    end else if (pclk_step != 4'd15) begin
      pclk_step <= pclk_step + 4'd1;
    end
  end

  wire clk = clk_step >= 3'd3;

  // ------------------------------------------------------------------ resets
  // low_edges: rising pclk edges seen while a reset input is low, up to 8
  reg       pclk_before = 1'b0;
  reg [3:0] rst_low_edges = 4'd0;
  reg [3:0] presetn_low_edges = 4'd0;
  reg       powered = 1'b0;

  always @($global_clock) begin
    pclk_before <= pclk;
    if (rst_in_n) rst_low_edges <= 4'd0;
    else if (pclk && !pclk_before && rst_low_edges != 4'd8) rst_low_edges <= rst_low_edges + 4'd1;
    if (presetn_in) presetn_low_edges <= 4'd0;
    else if (pclk && !pclk_before && presetn_low_edges != 4'd8) presetn_low_edges <= presetn_low_edges + 4'd1;
  end

  // Each reset input rises only after 8 rising pclk edges low; at power-up
  // both start low
  reg rst_before = 1'b0;
  reg presetn_before = 1'b0;

  always @($global_clock) begin
    rst_before     <= rst_in_n;
    presetn_before <= presetn_in;
  end

  always @(*) begin
    if (rst_in_n && !rst_before) assume (rst_low_edges == 4'd8);
    if (presetn_in && !presetn_before) assume (presetn_low_edges == 4'd8);
  end

  initial assume (!rst_in_n && !presetn_in);

  wire clk_rst_n;
  wire pclk_rst_n;

  uwd_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_in_n),
    .test_mode  (1'b0),
    .sync_rst_n (clk_rst_n)
  );

  uwd_reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (presetn_in),
    .test_mode  (1'b0),
    .sync_rst_n (pclk_rst_n)
  );

  // ------------------------------------------------------------------ units
  wire        xfer_req;
  wire        xfer_ack;
  wire        xfer_write;
  wire [9:0]  xfer_address;
  wire [31:0] xfer_wdata;
  wire [31:0] xfer_rdata;
  wire        access;

  uwd_apb u_apb (
    .pclk         (pclk),
    .presetn      (presetn_in),
    .prst_n       (pclk_rst_n),
    .clk_rst_n    (clk_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .xfer_req     (xfer_req),
    .xfer_ack     (xfer_ack),
    .xfer_write   (xfer_write),
    .xfer_address (xfer_address),
    .xfer_wdata   (xfer_wdata),
    .xfer_rdata   (xfer_rdata)
  );

  uwd_cfg u_cfg (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (1'b0),
    .xfer_req          (xfer_req),
    .xfer_ack          (xfer_ack),
    .xfer_write        (xfer_write),
    .xfer_address      (xfer_address),
    .xfer_wdata        (xfer_wdata),
    .xfer_rdata        (xfer_rdata),
    .carrier_enable    (),
    .hold              (),
    .profile_sel       (),
    .profile_valid     (),
    .profile_bpsk      (),
    .profile_threshold (),
    .profile_sym       (),
    .profile_mask      (),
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
    .position          (1'b0),
    .access            (access)
  );

  // ------------------------------------------------------------------ spacing
  // since: clk cycles from the last access cycle, up to UWD_FORMAL_SPACING
  reg [4:0] since = `UWD_FORMAL_SPACING;

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) since <= `UWD_FORMAL_SPACING;
    else if (access) since <= 5'd1;
    else if (since != `UWD_FORMAL_SPACING) since <= since + 5'd1;
  end

  always @(*) if (clk_rst_n && access) a_spacing : assert (since == `UWD_FORMAL_SPACING);

endmodule

`endif
