// ============================================================================
// uwd_formal_tile_gap.sv  --  The tiles' inputs: no gap inside a block, none in reset
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal). The harness
// holds the units that drive the tiles' in_valid and in_first, connected as
// hutia_uwd connects them: uwd_reset_sync makes the clk domain's reset,
// uwd_sched issues the reads, and uwd_context delays their valid and block
// start to the tiles' inputs (tile_valid, tile_first). It is the model of
// uwd_formal_tile_first with two other properties.
//
// Every input is free at every clk edge: the configuration (carrier_enable,
// hold, the profiles) and the write register's commits (write_valid,
// write_first, write_carrier, write_symbol), which include every sequence of
// words that the write queue can write. The scheduler's own assertion
// a_update_bus, a rule of the write queue that the free commits do not keep,
// is removed from the model; the task local of uwd_queue_bound.sby proves
// it. The reset input of uwd_reset_sync is free after a first cycle in reset
// (power-up), so a reset may fall in any cycle and last any number of
// cycles; test_mode = 0 and scan_en = 0 are the functional mode.
//
//   a_no_gap      a tile_valid without tile_first follows a cycle with
//                 tile_valid, out of reset: a block's reads are back to back,
//                 and the first tile_valid after a reset comes with tile_first
//   a_reset_idle  tile_valid is 0 while the clk domain's reset is low
//
// last_valid is written as in uwd_formal_tile_draw2, which assumes both
// rules on the tile's inputs. The broken copy (UWD_FORMAL_TILE_GAP_BAD)
// asks for tile_valid in the two cycles before, not one, so the cycle
// without tile_valid before a block's first read makes its second read fail
// a_no_gap: it must fail.

module uwd_formal_tile_gap (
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

  // ------------------------------------------------------------ the units
  wire        write_hold;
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

  wire        tile_valid;
  wire        tile_first;
  wire        tile_out_position;
  wire        land_position;
  wire        land_live;
  wire        land_first;
  wire        land_not_following;
  wire [3:0]  land_carrier;
  wire [23:0] land_symbol;
  wire [15:0] land_threshold;

  uwd_context u_context (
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
    .tile_valid          (tile_valid),
    .tile_first          (tile_first),
    .tile_out_position   (tile_out_position),
    .land_position       (land_position),
    .land_live           (land_live),
    .land_first          (land_first),
    .land_not_following  (land_not_following),
    .land_carrier        (land_carrier),
    .land_symbol         (land_symbol),
    .land_threshold      (land_threshold)
  );

  // ------------------------------------------------------------ properties
  // last_valid: tile_valid in the cycle before, since the reset;
  // earlier_valid: the same one cycle further back
  reg last_valid;
  reg earlier_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid    <= 1'b0;
      earlier_valid <= 1'b0;
    end else begin
      last_valid    <= tile_valid;
      earlier_valid <= last_valid;
    end
  end

  always @(*) begin
`ifdef UWD_FORMAL_TILE_GAP_BAD
    a_no_gap : assert (!(tile_valid && !tile_first) || (last_valid && earlier_valid));
`else
    a_no_gap : assert (!(tile_valid && !tile_first) || last_valid);
`endif
    a_reset_idle : assert (rst_n || !tile_valid);
  end

endmodule
