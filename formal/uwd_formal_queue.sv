// ============================================================================
// uwd_formal_queue.sv  --  Formal harness of the write queue and its drivers
// ============================================================================
// Read with Yosys's own Verilog frontend (read_verilog -formal), which has
// free values (anyseq, anyconst); the RTL beneath it is read with
// read_slang. The harness holds uwd_ingest, uwd_queue, uwd_sched and uwd_ring
// as hutia_uwd connects them. Every other unit of hutia_uwd only reads these
// four or drives their inputs through registers that the harness leaves free.
//
// Free inputs, each a register loaded at every clk edge with any value:
//   - the sample port s_axis_tvalid, s_axis_tdata, s_axis_tuser: the
//     Interface, section 3, allows any sample a cycle on any carrier, and the
//     ingest registers the port, as here;
//   - carrier_enable, hold, profile_sel, profile_valid, preset_strobe,
//     preset_carriers, preset_value: registers of uwd_cfg that APB writes
//     set. Any value at any edge includes every sequence of APB writes,
//     which change them at most once in several clk cycles (Interface,
//     section 5);
//   - the SRAM read data: the ring's banks are the kit's macro, read as a
//     black box; its read data reach neither the queue nor the scheduler.
// Constant inputs: scan_en = 0, the functional mode (Interface, section 2).
// Reset: the synchronised datapath reset, low until the second clk edge,
// then high. A later reset returns all four units to the same reset state,
// and the free configuration includes the reset values of uwd_cfg, so the
// states reached after a later reset are those reached after the first.
//
// One clock: the pass uwd_formal_icg turns each clock gate into the enable of
// the flops that it clocks, so one solver step is one clk cycle.
//
// The properties are those of the modules bound into the four units
// (uwd_queue_props, uwd_sched_props, uwd_ingest_props, uwd_ring_props), the
// RTL's assertions, and the busy count below.

module uwd_formal_queue (
  input wire clk
);

  // Longest busy period checked, in clk cycles (Hutia-UWD formal checks,
  // section 1.3)
  localparam int BUSY_MAX = `UWD_FORMAL_BUSY;

  // ---------------------------------------------------------------- reset
`ifdef UWD_FORMAL_WINDOW
  // A busy period: no reset, the first cycle's state free under the
  // assumptions of the bound property modules (queue empty, invariants).
  wire rst_n = 1'b1;
  reg  window_start = 1'b1;

  always @(posedge clk) window_start <= 1'b0;
`else
  reg [1:0] reset_edges = 2'd0;
  always @(posedge clk) if (reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;

  wire rst_n = reset_edges == 2'd2;
  wire window_start = 1'b0;
`endif

  // Checks run from the second cycle of a window on.
  wire checking = rst_n && !window_start;

  // ---------------------------------------------------------------- free inputs
  (* anyseq *) wire        any_tvalid;
  (* anyseq *) wire [15:0] any_tdata;
  (* anyseq *) wire [3:0]  any_tuser;
  (* anyseq *) wire [15:0] any_carrier_enable;
  (* anyseq *) wire        any_hold;
  (* anyseq *) wire [31:0] any_profile_sel;
  (* anyseq *) wire [3:0]  any_profile_valid;
  (* anyseq *) wire        any_preset_strobe;
  (* anyseq *) wire [15:0] any_preset_carriers;
  (* anyseq *) wire [23:0] any_preset_value;

  reg        s_axis_tvalid;
  reg [15:0] s_axis_tdata;
  reg [3:0]  s_axis_tuser;
  reg [15:0] carrier_enable;
  reg        hold;
  reg [31:0] profile_sel;
  reg [3:0]  profile_valid;
  reg        preset_strobe;
  reg [15:0] preset_carriers;
  reg [23:0] preset_value;

  always @(posedge clk) begin
    s_axis_tvalid   <= any_tvalid;
    s_axis_tdata    <= any_tdata;
    s_axis_tuser    <= any_tuser;
    carrier_enable  <= any_carrier_enable;
    hold            <= any_hold;
    profile_sel     <= any_profile_sel;
    profile_valid   <= any_profile_valid;
    preset_strobe   <= any_preset_strobe;
    preset_carriers <= any_preset_carriers;
    preset_value    <= any_preset_value;
  end

  wire scan_en = 1'b0;

  // ---------------------------------------------------------------- units
  wire        word_valid;
  wire        word_first;
  wire [3:0]  word_carrier;
  wire [23:0] word_symbol;
  wire [63:0] word_data;
  wire        sample_drop;

  uwd_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .carrier_enable  (carrier_enable),
    .preset_strobe   (preset_strobe),
    .preset_carriers (preset_carriers),
    .preset_value    (preset_value),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_carrier    (word_carrier),
    .word_symbol     (word_symbol),
    .word_data       (word_data),
    .sample_drop     (sample_drop)
  );

  wire        read_valid;
  wire [2:0]  read_bank;
  wire [7:0]  read_address;
  wire        write_hold;
  wire        write_valid;
  wire        write_first;
  wire [3:0]  write_carrier;
  wire [23:0] write_symbol;
  wire [63:0] write_data;
  wire        queue_overflow;
  wire [3:0]  queue_occupancy;

  uwd_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push_valid    (word_valid),
    .push_first    (word_first),
    .push_carrier  (word_carrier),
    .push_symbol   (word_symbol),
    .push_data     (word_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .write_hold    (write_hold),
    .write_valid   (write_valid),
    .write_first   (write_first),
    .write_carrier (write_carrier),
    .write_symbol  (write_symbol),
    .write_data    (write_data),
    .overflow      (queue_overflow),
    .occupancy     (queue_occupancy)
  );

  wire [63:0] read_word;

  uwd_ring u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_valid   (write_valid),
    .write_carrier (write_carrier),
    .write_symbol  (write_symbol[6:0]),
    .write_data    (write_data),
    .read_word     (read_word)
  );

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
    .scan_en            (scan_en),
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

  // ---------------------------------------------------------------- busy period
  // Cycles since the queue was last empty, held at 63
  reg [5:0] busy = 6'd0;

  always @(posedge clk) begin
    if (checking) begin
      busy <= (queue_occupancy == 4'd0) ? 6'd0 : (busy == 6'd63) ? busy : busy + 6'd1;
    end
  end

`ifdef UWD_FORMAL_WINDOW
`ifndef UWD_FORMAL_UNBOUNDED
  always @(posedge clk) begin
    if (checking) begin
      a_busy : assert (busy < BUSY_MAX);
    end
  end
`endif

  // Symmetry: the harness and the four units treat carriers alike (they
  // compare carrier numbers and index per-carrier state with them; the
  // scheduler's tie break by number is inside a cut). Any trace therefore
  // has a twin, with the carriers renumbered in the order of their first
  // word in the window, that meets the same assumptions and fails the same
  // assertions. The window keeps only such
  // traces: a word's carrier is at most one above those seen before.
  reg [4:0] carriers_seen = 5'd0;

  always @(posedge clk) begin
    if (word_valid && ({1'b0, word_carrier} == carriers_seen)) begin
      carriers_seen <= carriers_seen + 5'd1;
    end
  end

  always @(*) begin
    if (word_valid) begin
      w_carrier_order : assume ({1'b0, word_carrier} <= carriers_seen);
    end
  end
`endif

endmodule
