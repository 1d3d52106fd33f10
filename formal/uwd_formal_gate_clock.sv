// ============================================================================
// uwd_formal_gate_clock.sv  --  Miter of uwd_cfg, the preset carriers' gate on clk inverted
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal), after the
// script of uwd_gate_clock.sby has made two modules of rtl/uwd_cfg.sv:
//   uwd_cfg         the RTL
//   uwd_cfg_mutant  a copy of it in which the CLK pin of the clock gate
//                   u_preset_carriers_gate.u_gate is driven from the input
//                   clk_n, which the harness ties to ~clk (the top's mutant 5
//                   of the second draw, --seed 2)
// Both take the same inputs. The gate is the cell model of
// tests/scan/sg13g2_slgcp_1.v, a latch open while CLK is low and
// GCLK = CLK & latch. In the mutant the latch is open while clk is high and
// the register preset_carriers loads at the falling clk edge inside the cycle
// of the write, half a cycle before the RTL's register loads at the rising
// edge that ends it.
//
// Model. The task runs with multiclock on: one solver step is a quarter of a
// clk period, clk is high for two steps and low for two, and every input may
// change at any step, as signals from the pclk domain do. uwd_reset_sync
// makes the clk domain's reset from an input that is free at every step
// after the first six steps, which are in reset; scan_en = 0. The event
// inputs of uwd_cfg are 0: they reach only the counters and STATUS, not
// the registers compared here.
//
// Two assumptions on the crossing, from uwd_apb (rtl/uwd_apb.sv) and the
// Specification, section 11:
//   - xfer_write, xfer_address and xfer_wdata change only in a step in which
//     xfer_req rises: uwd_apb loads them only in its state REQUEST, at the
//     pclk edge at which it raises the request, and holds them otherwise.
//   - xfer_req, once it falls, stays low for at least 16 steps (4 clk
//     periods, 30 ns): uwd_apb lowers it in the state WAIT, after which
//     COMPLETE, IDLE and REQUEST take a pclk edge each before it rises again
//     (3 pclk periods, 60 ns), or by presetn, whose minimum is 160 ns.
// So the crossing's data are stable from a rise of xfer_req to its next
// rise, which comes more than two clk periods after any edge at which the
// request synchroniser caught it high.
//
// What is compared, and why it covers the outputs.
//
//   a_preset   while preset_strobe is 1, preset_carriers is equal in both
//              copies, at every step
//
// The copies differ in one pin of one cell. The script checks that the
// gate's clock reaches one flop, that of preset_carriers, and no output but
// through it, and that no cell of uwd_cfg reads preset_carriers, so every
// other output of uwd_cfg is equal. In hutia_uwd,
// preset_carriers goes to uwd_ingest alone (rtl/hutia_uwd.sv), where the
// script checks that each of its bits is read by one AND gate with
// preset_strobe and by nothing else. Where preset_strobe is 0 those gates
// give 0 in both; where it is 1 their inputs are equal (a_preset). The
// ingest therefore sees the same values at every step.
//
// Broken copies: UWD_FORMAL_GATE_EVERY compares preset_carriers at every
// step, whatever preset_strobe is (task gate_bad): the mutant's register
// takes the write half a cycle early, so it must fail. UWD_FORMAL_GATE_FREE
// drops both assumptions on the crossing (task gate_free): data that change
// inside the write's cycle reach the two registers differently, so it must
// fail too.

module uwd_formal_gate_clock (
  input wire         reset_in_n,
  input wire         xfer_req,
  input wire         xfer_write,
  input wire [9:0]   xfer_address,
  input wire [31:0]  xfer_wdata
);

  // ------------------------------------------------------------------ clock
  // A quarter of a clk period a step: clk is high in steps 2 and 3 of 4
  reg [1:0] quarter = 2'd0;

  always @($global_clock) quarter <= quarter + 2'd1;

  wire clk = quarter[1];

  // ------------------------------------------------------------------ reset
  reg [2:0] age = 3'd0;

  always @($global_clock) if (age != 3'd7) age <= age + 3'd1;

  always @(*) if (age < 3'd6) assume (!reset_in_n);

  wire rst_n;

  uwd_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (reset_in_n),
    .test_mode  (1'b0),
    .sync_rst_n (rst_n)
  );

  // ------------------------------------------------------------ the crossing
  reg        past_req = 1'b0;
  reg        past_write = 1'b0;
  reg [9:0]  past_address = 10'd0;
  reg [31:0] past_wdata = 32'd0;
  reg [4:0]  low_steps = 5'd16;

  always @($global_clock) begin
    past_req     <= xfer_req;
    past_write   <= xfer_write;
    past_address <= xfer_address;
    past_wdata   <= xfer_wdata;
    if (xfer_req) low_steps <= 5'd0;
    else if (low_steps != 5'd16) low_steps <= low_steps + 5'd1;
  end

`ifndef UWD_FORMAL_GATE_FREE
  always @(*) begin
    if (age != 3'd0 && !(xfer_req && !past_req))
      assume ({xfer_write, xfer_address, xfer_wdata} == {past_write, past_address, past_wdata});
    if (xfer_req && !past_req)
      assume (low_steps == 5'd16);
  end
`endif

  // ------------------------------------------------------------ the units
  wire        gold_strobe;
  wire [15:0] gold_carriers, mutant_carriers;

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
    .preset_carriers   (gold_carriers),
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

  uwd_cfg_mutant u_mutant (
    .clk               (clk),
    .clk_n             (~clk),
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
    .preset_strobe     (),
    .preset_carriers   (mutant_carriers),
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

  // ------------------------------------------------------------ assertion
  always @(*) begin
`ifdef UWD_FORMAL_GATE_EVERY
    a_preset : assert (gold_carriers == mutant_carriers);
`else
    a_preset : assert (!gold_strobe || (gold_carriers == mutant_carriers));
`endif
  end

endmodule
