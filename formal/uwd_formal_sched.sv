// ============================================================================
// uwd_formal_sched.sv  --  Formal harness of the scheduler alone
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal). Every input
// of uwd_sched is free at every clk edge but the reset and scan_en: the
// configuration (carrier_enable, hold, the profiles) and the write register's
// commits (write_valid, write_first, write_carrier, write_symbol), but for
// one rule of the write queue: it writes nothing in the cycle after
// write_hold (uwd_queue, eligible; the RTL assertion a_update_bus holds it
// in the harness of the queue). Free commits include every sequence of words
// that the write queue can write.
// scan_en = 0 is the functional mode (Interface, section 2). The
// synchronised reset is low until the second clk edge, then high; a later
// reset returns uwd_sched to the same reset state.
// The properties are those of uwd_sched_props, bound into uwd_sched.

module uwd_formal_sched (
  input wire         clk,
  input wire [15:0]  carrier_enable,
  input wire         hold,
  input wire [31:0]  profile_sel,
  input wire [3:0]   profile_valid,
  input wire         write_valid,
  input wire         write_first,
  input wire [3:0]   write_carrier,
  input wire [23:0]  write_symbol
);

  reg [1:0] reset_edges = 2'd0;
  always @(posedge clk) if (reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;

  wire rst_n = reset_edges == 2'd2;

  wire        write_hold;
  reg         write_held = 1'b0;

  always @(posedge clk) write_held <= write_hold;

  always @(*) assume (!(write_held && write_valid));

  wire        read_valid;
  wire [2:0]  read_bank;
  wire [7:0]  read_address;
  wire        ctx_first;
  wire        ctx_position;
  wire        ctx_position_first;
  wire [3:0]  ctx_carrier;
  wire [23:0] ctx_symbol;
  wire [15:0] ctx_threshold;
  wire        ctx_not_following;
  wire        prof_bpsk;
  wire [47:0] prof_sym;
  wire [23:0] prof_mask;
  wire        overrun;
  wire [23:0] overrun_positions;
  wire        block_skip;

  // The profile contents reach only the tiles; they are tied to 0.
  uwd_sched u_sched (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .carrier_enable     (carrier_enable),
    .hold               (hold),
    .profile_sel        (profile_sel),
    .profile_valid      (profile_valid),
    .profile_bpsk       (4'd0),
    .profile_threshold  (64'd0),
    .profile_sym        (192'd0),
    .profile_mask       (96'd0),
    .write_valid        (write_valid),
    .write_first        (write_first),
    .write_carrier      (write_carrier),
    .write_symbol       (write_symbol),
    .write_hold         (write_hold),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .ctx_first          (ctx_first),
    .ctx_position       (ctx_position),
    .ctx_position_first (ctx_position_first),
    .ctx_carrier        (ctx_carrier),
    .ctx_symbol         (ctx_symbol),
    .ctx_threshold      (ctx_threshold),
    .ctx_not_following  (ctx_not_following),
    .prof_bpsk          (prof_bpsk),
    .prof_sym           (prof_sym),
    .prof_mask          (prof_mask),
    .overrun            (overrun),
    .overrun_positions  (overrun_positions),
    .block_skip         (block_skip)
  );

endmodule
