// ============================================================================
// hutia_uwd.sv  --  Hutia-UWD top partition
// ============================================================================

module hutia_uwd
  import uwd_pkg::*;
(
  // clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  // samples
  input  logic                  s_axis_tvalid,
  input  logic [15:0]           s_axis_tdata,
  input  logic [3:0]            s_axis_tuser,

  // reports
  output logic                  rpt_valid,
  output logic [63:0]           rpt_data,
  input  logic                  rpt_ready,

  // configuration
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  localparam int WORD_W = UWD_PHASES * SAMPLE_W;
  localparam int TAG_W  = CARRIER_W + PHASE_W + ENERGY_W + SYM_W;

  // ---------------------------------------------------------------- resets
  logic clk_rst_n;
  logic pclk_rst_n;

  uwd_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (clk_rst_n)
  );

  uwd_reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (pclk_rst_n)
  );

  // ---------------------------------------------------------------- configuration
  logic                                   xfer_req;
  logic                                   xfer_ack;
  logic                                   xfer_write;
  logic [9:0]                             xfer_address;
  logic [31:0]                            xfer_wdata;
  logic [31:0]                            xfer_rdata;

  logic [UWD_CARRIERS-1:0]                carrier_enable;
  logic                                   hold;
  logic [UWD_CARRIERS-1:0][1:0]           profile_sel;
  logic [UWD_PROFILES-1:0]                profile_valid;
  logic [UWD_PROFILES-1:0]                profile_bpsk;
  logic [UWD_PROFILES-1:0][THRESH_W-1:0]  profile_threshold;
  logic [UWD_PROFILES-1:0][2*UWD_WIN-1:0] profile_sym;
  logic [UWD_PROFILES-1:0][UWD_WIN-1:0]   profile_mask;
  logic                                   preset_strobe;
  logic [UWD_CARRIERS-1:0]                preset_carriers;
  logic [SYM_W-1:0]                       preset_value;

  uwd_apb u_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .prst_n       (pclk_rst_n),
    .clk_rst_n    (clk_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .xfer_req     (xfer_req),
    .xfer_ack     (xfer_ack),
    .xfer_write   (xfer_write),
    .xfer_address (xfer_address),
    .xfer_wdata   (xfer_wdata),
    .xfer_rdata   (xfer_rdata)
  );

  // events
  logic                 sample_drop;
  logic                 overrun;
  logic [SYM_W-1:0]     overrun_positions;
  logic                 queue_overflow;
  logic [3:0]           queue_occupancy;
  logic                 report_sent;
  logic                 report_drop;
  logic [CARRIER_W:0]   runs_cleared;
  logic                 block_skip;
  logic                 position;

  uwd_cfg u_cfg (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .xfer_req          (xfer_req),
    .xfer_ack          (xfer_ack),
    .xfer_write        (xfer_write),
    .xfer_address      (xfer_address),
    .xfer_wdata        (xfer_wdata),
    .xfer_rdata        (xfer_rdata),
    .carrier_enable    (carrier_enable),
    .hold              (hold),
    .profile_sel       (profile_sel),
    .profile_valid     (profile_valid),
    .profile_bpsk      (profile_bpsk),
    .profile_threshold (profile_threshold),
    .profile_sym       (profile_sym),
    .profile_mask      (profile_mask),
    .preset_strobe     (preset_strobe),
    .preset_carriers   (preset_carriers),
    .preset_value      (preset_value),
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

  // ---------------------------------------------------------------- ingest and queue
  logic                 word_valid;
  logic                 word_first;
  logic [CARRIER_W-1:0] word_carrier;
  logic [SYM_W-1:0]     word_symbol;
  logic [WORD_W-1:0]    word_data;

  uwd_ingest u_ingest (
    .clk             (clk),
    .rst_n           (clk_rst_n),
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

  logic                 read_valid;
  logic [2:0]           read_bank;
  logic [7:0]           read_address;
  logic                 write_hold;
  logic                 write_valid;
  logic                 write_first;
  logic [CARRIER_W-1:0] write_carrier;
  logic [SYM_W-1:0]     write_symbol;
  logic [WORD_W-1:0]    write_data;

  uwd_queue u_queue (
    .clk           (clk),
    .rst_n         (clk_rst_n),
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

  // ---------------------------------------------------------------- ring
  logic [WORD_W-1:0] read_word;

  uwd_ring u_ring (
    .clk           (clk),
    .rst_n         (clk_rst_n),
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

  // ---------------------------------------------------------------- scheduler and context
  logic                 ctx_first;
  logic                 ctx_position;
  logic                 ctx_position_first;
  logic [CARRIER_W-1:0] ctx_carrier;
  logic [SYM_W-1:0]     ctx_symbol;
  logic [THRESH_W-1:0]  ctx_threshold;
  logic                 ctx_not_following;
  logic                 prof_bpsk;
  logic [2*UWD_WIN-1:0] prof_sym;
  logic [UWD_WIN-1:0]   prof_mask;

  uwd_sched u_sched (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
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

  logic                 tile_in_valid;
  logic                 tile_in_first;
  logic                 tile_out_position;
  logic                 land_position;
  logic                 land_live;
  logic                 land_first;
  logic                 land_not_following;
  logic [CARRIER_W-1:0] land_carrier;
  logic [SYM_W-1:0]     land_symbol;
  logic [THRESH_W-1:0]  land_threshold;

  uwd_context u_context (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .carrier_enable      (carrier_enable),
    .read_valid          (read_valid),
    .read_first          (ctx_first),
    .read_position       (ctx_position),
    .read_position_first (ctx_position_first),
    .read_carrier        (ctx_carrier),
    .read_symbol         (ctx_symbol),
    .read_threshold      (ctx_threshold),
    .read_not_following  (ctx_not_following),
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

  // ---------------------------------------------------------------- tiles
  // Tile p takes phase p of the read word, straight from its register
  logic [UWD_PHASES-1:0]               out_valid;
  logic [UWD_PHASES-1:0][METRIC_W-1:0] out_metric;
  logic [UWD_PHASES-1:0][ENERGY_W-1:0] out_energy;
  logic [UWD_PHASES-1:0][DIFF_W-1:0]   out_diff_i;
  logic [UWD_PHASES-1:0][DIFF_W-1:0]   out_diff_q;
  logic [UWD_PHASES-1:0][1:0]          tile_scan_in;
  logic [UWD_PHASES-1:0][1:0]          tile_scan_out;

  uwd_tile u_tile0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_valid   (tile_in_valid),
    .in_first   (tile_in_first),
    .in_sample  (read_word[0*SAMPLE_W +: SAMPLE_W]),
    .prof_bpsk  (prof_bpsk),
    .prof_sym   (prof_sym),
    .prof_mask  (prof_mask),
    .out_valid  (out_valid[0]),
    .out_metric (out_metric[0]),
    .out_energy (out_energy[0]),
    .out_diff_i (out_diff_i[0]),
    .out_diff_q (out_diff_q[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  uwd_tile u_tile1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_valid   (tile_in_valid),
    .in_first   (tile_in_first),
    .in_sample  (read_word[1*SAMPLE_W +: SAMPLE_W]),
    .prof_bpsk  (prof_bpsk),
    .prof_sym   (prof_sym),
    .prof_mask  (prof_mask),
    .out_valid  (out_valid[1]),
    .out_metric (out_metric[1]),
    .out_energy (out_energy[1]),
    .out_diff_i (out_diff_i[1]),
    .out_diff_q (out_diff_q[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  uwd_tile u_tile2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_valid   (tile_in_valid),
    .in_first   (tile_in_first),
    .in_sample  (read_word[2*SAMPLE_W +: SAMPLE_W]),
    .prof_bpsk  (prof_bpsk),
    .prof_sym   (prof_sym),
    .prof_mask  (prof_mask),
    .out_valid  (out_valid[2]),
    .out_metric (out_metric[2]),
    .out_energy (out_energy[2]),
    .out_diff_i (out_diff_i[2]),
    .out_diff_q (out_diff_q[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  uwd_tile u_tile3 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_valid   (tile_in_valid),
    .in_first   (tile_in_first),
    .in_sample  (read_word[3*SAMPLE_W +: SAMPLE_W]),
    .prof_bpsk  (prof_bpsk),
    .prof_sym   (prof_sym),
    .prof_mask  (prof_mask),
    .out_valid  (out_valid[3]),
    .out_metric (out_metric[3]),
    .out_energy (out_energy[3]),
    .out_diff_i (out_diff_i[3]),
    .out_diff_q (out_diff_q[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  // ---------------------------------------------------------------- peak
  logic                 report_valid;
  logic [CARRIER_W-1:0] report_carrier;
  logic [PHASE_W-1:0]   report_phase;
  logic [ENERGY_W-1:0]  report_energy;
  logic [SYM_W-1:0]     report_symbol;
  logic [DIFF_W-1:0]    report_diff_i;
  logic [DIFF_W-1:0]    report_diff_q;

  uwd_peak u_peak (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .carrier_enable     (carrier_enable),
    .tile_valid         (out_valid[0]),
    .tile_metric        (out_metric),
    .tile_energy        (out_energy),
    .tile_diff_i        (out_diff_i),
    .tile_diff_q        (out_diff_q),
    .land_live          (land_live),
    .land_first         (land_first),
    .land_not_following (land_not_following),
    .land_carrier       (land_carrier),
    .land_symbol        (land_symbol),
    .land_threshold     (land_threshold),
    .report_valid       (report_valid),
    .report_carrier     (report_carrier),
    .report_phase       (report_phase),
    .report_energy      (report_energy),
    .report_symbol      (report_symbol),
    .report_diff_i      (report_diff_i),
    .report_diff_q      (report_diff_q),
    .position           (position),
    .runs_cleared       (runs_cleared)
  );

  // ---------------------------------------------------------------- offset and reports
  logic                 offset_valid;
  logic [ANGLE_W-1:0]   offset_angle;
  logic [TAG_W-1:0]     offset_tag;

  uwd_cordic #(
    .TAG_W (TAG_W)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .in_valid  (report_valid),
    .in_diff_i (report_diff_i),
    .in_diff_q (report_diff_q),
    .in_tag    ({report_carrier, report_phase, report_energy, report_symbol}),
    .out_valid (offset_valid),
    .out_angle (offset_angle),
    .out_tag   (offset_tag)
  );

  uwd_report u_report (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .push_valid   (offset_valid),
    .push_carrier (offset_tag[TAG_W-1 -: CARRIER_W]),
    .push_phase   (offset_tag[ENERGY_W+SYM_W +: PHASE_W]),
    .push_offset  (offset_angle),
    .push_energy  (offset_tag[SYM_W +: ENERGY_W]),
    .push_symbol  (offset_tag[0 +: SYM_W]),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .sent         (report_sent),
    .dropped      (report_drop)
  );

  // ---------------------------------------------------------------- scan
  // Chains 0 to 3 run through the tiles; 4 to 7 are stitched in the layout.
  for (genvar k = 0; k < UWD_PHASES; k++) begin : g_scan
    assign tile_scan_in[k][0] = scan_in[k];
    assign tile_scan_in[k][1] = tile_scan_out[k][0];
    assign scan_out[k]        = tile_scan_out[k][1];
  end

  assign scan_out[7:4] = '0;

  // ---------------------------------------------------------------- checks
  // The tiles return no tags: their outputs must meet the context line.
  a_tiles_equal : assert property (@(posedge clk) disable iff (!clk_rst_n)
      out_valid == {UWD_PHASES{out_valid[0]}})
    else $error("tile out_valid differs between tiles: %b", out_valid);

  a_tile_latency : assert property (@(posedge clk) disable iff (!clk_rst_n)
      out_valid[0] == tile_out_position)
    else $error("tile out_valid %b against context %b: UWD_LAT does not match the tile",
                out_valid[0], tile_out_position);

  a_landing : assert property (@(posedge clk) disable iff (!clk_rst_n)
      land_live |-> land_position)
    else $error("live position without a tile result");

endmodule
