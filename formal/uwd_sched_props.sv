// ============================================================================
// uwd_sched_props.sv  --  Properties of the scheduler, bound into uwd_sched
// ============================================================================
// Checked at every clk edge out of reset, on the signals of uwd_sched.
//
// Reads (proved from reset, harness uwd_formal_sched):
//   a_read_loaded  while a block is read, read_symbol holds a value loaded
//                  by a block start since reset, never its reset value
//   a_read_symbol  while a block is read, read_symbol is the block's first
//                  symbol (act_begin at its start) plus read_index
//
// read_symbol reaches the outputs read_bank, read_address and ctx_symbol.
// Each user outside uwd_sched takes them only with read_valid, which is
// reading: the write queue's bank check (uwd_queue, eligible), the ring's
// command (uwd_ring, bank_read from command_valid) and the context's block
// start (uwd_context, block_start). a_read_loaded therefore shows that the
// reset value of read_symbol is never used.
//
// Invariants of the launch and read state (proved from reset, harness
// uwd_formal_sched; assumed in the first cycle of a busy period with
// UWD_FORMAL_WINDOW, Hutia-UWD formal checks, section 1.3):
//   a_read_index   while a block is read, read_index is at most LAST
//   a_holdoff      holdoff is at most DRAIN
//   a_act_read     in the action cycle no block is read, or its last read is
//   a_act_holdoff  in the action cycle holdoff is 0, or DRAIN after an abort
//                  that ended the reads
// and the RTL assertion a_update_bus (no commit in the action cycle), which
// the harness of the queue proves.
//
// Restart at launch (with UWD_FORMAL_RESTART, proved from reset, harness
// uwd_formal_sched):
//   a_restart_negative  in an action cycle whose launch met the carrier's
//                       restart (act_restarted) and whose carrier is enabled
//                       and started, act_backlog is negative. act_ready
//                       therefore equals act_valid & act_enabled &
//                       ~act_backlog[SYM_W-1] with or without its
//                       ~act_restarted term: the term never decides an
//                       action.
// The broken copy (UWD_FORMAL_RESTART_BAD) claims the opposite sign, so it
// must fail at a reachable restart.

module uwd_sched_props (
  input logic        clk,
  input logic        rst_n,
  input logic        act_valid,
  input logic        act_start,
  input logic [23:0] act_begin,
  input logic [3:0]  holdoff,
  input logic        reading,
  input logic [5:0]  read_index,
  input logic [23:0] read_symbol,
  input logic        write_valid,
  input logic        act_restarted,
  input logic        act_enabled,
  input logic [23:0] act_backlog
);

  localparam int LAST  = 55;      // UWD_WIN + UWD_BLOCK - 1 at W = 24
  localparam int DRAIN = 10;      // 6 + UWD_LAT

  logic inv_read_index;
  logic inv_holdoff;
  logic inv_act_read;
  logic inv_act_holdoff;

  assign inv_read_index  = !reading || (read_index <= 6'(LAST));
  assign inv_holdoff     = holdoff <= 4'(DRAIN);
  assign inv_act_read    = !act_valid || !reading || (read_index == 6'(LAST));
  assign inv_act_holdoff = !act_valid || (holdoff == '0) || ((holdoff == 4'(DRAIN)) && !reading);

`ifdef UWD_FORMAL_WINDOW
  // 1 in the first cycle of the window only
  logic window_start = 1'b1;

  always_ff @(posedge clk) window_start <= 1'b0;

  always_comb begin
    if (window_start) begin
      w_read_index  : assume (inv_read_index);
      w_holdoff     : assume (inv_holdoff);
      w_act_read    : assume (inv_act_read);
      w_act_holdoff : assume (inv_act_holdoff);
      w_update_bus  : assume (!(act_valid && write_valid));
    end
  end
`else
  // The broken copy of the check never sees a block start, so it must fail
  // as soon as a block is read.
  logic        loaded;
  logic [23:0] begin_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded       <= 1'b0;
      begin_symbol <= '0;
    end else if (act_start) begin
`ifndef UWD_FORMAL_SCHED_BAD
      loaded       <= 1'b1;
`endif
      begin_symbol <= act_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_read_loaded : assert (!reading || loaded);
      a_read_symbol : assert (!reading || (read_symbol == begin_symbol + 24'(read_index)));
      a_read_index  : assert (inv_read_index);
      a_holdoff     : assert (inv_holdoff);
      a_act_read    : assert (inv_act_read);
      a_act_holdoff : assert (inv_act_holdoff);
    end
  end

`ifdef UWD_FORMAL_RESTART
  logic restart_sign;

`ifdef UWD_FORMAL_RESTART_BAD
  assign restart_sign = !act_backlog[23];
`else
  assign restart_sign = act_backlog[23];
`endif

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_restart_negative : assert (!(act_valid && act_restarted && act_enabled) || restart_sign);
    end
  end
`endif
`endif

endmodule

bind uwd_sched uwd_sched_props u_sched_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .act_valid   (act_valid),
  .act_start   (act_start),
  .act_begin   (act_begin),
  .holdoff     (holdoff),
  .reading     (reading),
  .read_index  (read_index),
  .read_symbol (read_symbol),
  .write_valid (write_valid),
  .act_restarted (act_restarted),
  .act_enabled (act_enabled),
  .act_backlog (act_backlog)
);
