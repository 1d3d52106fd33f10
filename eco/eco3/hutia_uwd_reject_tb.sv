// ============================================================================
// hutia_uwd_reject_tb.sv  --  The floor's reject event and STATUS[5], checked
// at u_peak and u_cfg
// ============================================================================
//
// Revision 0x03 sets STATUS[5] floor_reject at each position that the run
// update takes whose best phase meets the threshold with 0 < E < floor
// (*Hutia-UWD burst preamble correlator*, section 21). The main bench sees
// the bit only through STATUS reads; this bench also checks the event where
// it arises, by hierarchical references into u_peak and u_cfg, so it runs on
// its own (make eco3-reject-bench) and not in the sign-off command's bench.
//
// At every clk edge it checks:
// - u_peak.floor_reject against a reference of its own: the position that
//   entered the detection stage at the edge before, live with its carrier
//   enabled, with 0 < E < floor_2 and metric * 2^THR_SHIFT >= threshold * E,
//   the threshold followed beside stages 1 and 2 and the product taken in
//   full. The event is therefore high in exactly one cycle per rejected
//   position, and in no cycle without a position.
// - floor_reject only while live[3] holds a position, and never with
//   detect_3 in the same cycle.
// - u_cfg: a STATUS[5] event in the cycle of a write of 1 to STATUS[5]
//   leaves the bit 1 after the edge (the new event wins); a write of 1 with
//   no event clears it.
//
// Traffic: carrier 0 on profile 0 (threshold 0, floor 20,000) sends noise,
// whose every position is rejected, with a stretch of zeros (E = 0 under the
// floor, not rejected); carrier 1 on profile 1 (threshold 12.0, floor 20,000)
// sends noise, which fails the threshold under the floor, and one noiseless
// word, which detects. Writes of 1 to STATUS[5] follow one another all
// through the traffic but its last segment, so that many meet an event.
// Carrier 0 ends the traffic: the last position is rejected. Then STATUS reads 0x20, a write of
// 1 clears it, and it reads 0 at once and 1,000 cycles later (*Hutia-UWD
// design review*, R15-1).
//
// The bench fails unless the references saw at least one rejected position,
// one event that met a write of 1 and one write of 1 that cleared the bit.

module hutia_uwd_reject_tb;

  import uwd_pkg::*;

  localparam logic [31:0] ID_VALUE     = {16'h5557, 8'h03, 8'(UWD_WIN)};
  localparam logic [11:0] ADDR_STATUS  = 12'h010;
  localparam logic [31:0] FLOOR_REJECT = 32'h20;
  localparam logic [31:0] NOISE_FLOOR  = 32'd20000;
  localparam logic [31:0] WORD_THRESHOLD = 32'h3000;   // 12.0 in UQ6.10
  localparam int          NOISE_LEVEL  = 6;            // noise of -6 to 6 on each axis
  localparam int          WORD_LEVEL   = 90;           // E0 = 2 W 90^2 = 388,800 at W = 24
  localparam real         PCLK_PERIOD  = 20.008;
  localparam real         SAMPLE_LEAD  = 0.2;
  localparam real         DRIVE_LAG    = 0.5;
  localparam real         RESET_NS     = 8.0 * PCLK_PERIOD;   // both minimum lengths
  localparam int          APB_TIMEOUT  = 64;      // pclk cycles in the access phase

  // Symbols of each segment: whole blocks of W + 32 symbols, then 32 a block
  localparam int NOISE_SYMBOLS = UWD_WIN + 8 * UWD_BLOCK;        // 8 blocks
  localparam int ZERO_FIRST    = 100;                            // zeros of carrier 0
  localparam int ZERO_LAST     = 140;
  localparam int WORD_FIRST    = 120;                            // carrier 1's word
  localparam int LAST_SYMBOLS  = 64;                             // carrier 0, 2 blocks more

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  hutia_uwd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (1'b1),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  real  clk_period = 7.5;
  bit   clocks_on = 1'b0;
  bit   checking = 1'b0;
  bit   clearing = 1'b1;
  int   errors = 0;
  event clk_sample;
  event clk_drive;
  event pclk_sample;
  event pclk_drive;

  // Every process samples just before a rising edge and drives just after it
  initial begin
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0 - SAMPLE_LEAD);
      -> clk_sample;
      #(SAMPLE_LEAD);
      clk = 1'b1;
      #(DRIVE_LAG);
      -> clk_drive;
      #(clk_period / 2.0 - DRIVE_LAG);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(3.3);
    forever begin
      #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      -> pclk_sample;
      #(SAMPLE_LEAD);
      pclk = 1'b1;
      #(DRIVE_LAG);
      -> pclk_drive;
      #(PCLK_PERIOD / 2.0 - DRIVE_LAG);
      pclk = 1'b0;
    end
  end

  initial begin
    #(2000000.0);
    $display("ERROR: watchdog time-out");
    $display("BENCH FAIL");
    $finish;
  end

  // The first 20 errors of the edge checks are printed, and every error of
  // the APB checks
  int edge_errors = 0;

  function automatic void fail(input string message, input bit at_edge = 1'b0);
    errors++;
    if (at_edge) edge_errors++;
    if (!at_edge || edge_errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ============================================================ checks
  // Sampled just before each clk edge: the values that the edge takes
  logic [THRESH_W-1:0] threshold_2 = '0;     // the threshold beside stage 2
  bit                  reject_want = 1'b0;   // the reference of floor_reject
  bit                  event_met = 1'b0;     // an event and a write of 1 at the last edge
  bit                  clear_only = 1'b0;    // a write of 1 and no event at the last edge
  int                  rejected = 0;
  int                  events_met = 0;
  int                  clears = 0;
  int                  positions = 0;

  always @(clk_sample) begin
    logic [63:0] left;
    logic [63:0] right;
    bit          write_one;
    if (!checking || !rst_n) begin
      reject_want = 1'b0;
      event_met   = 1'b0;
      clear_only  = 1'b0;
    end else begin
      // what the last edge did
      if (dut.u_peak.floor_reject !== reject_want)
        fail($sformatf("floor_reject %0b, expected %0b for the position in stage 3",
                       dut.u_peak.floor_reject, reject_want), 1'b1);
      if (dut.u_peak.floor_reject && !dut.u_peak.live[3])
        fail("floor_reject high with no position in stage 3", 1'b1);
      if (dut.u_peak.floor_reject && dut.u_peak.detect_3 && dut.u_peak.live[3])
        fail("a position both detected and rejected", 1'b1);
      if (event_met && !dut.u_cfg.status[5])
        fail("STATUS[5] cleared by a write of 1 in the cycle of its event", 1'b1);
      if (clear_only && dut.u_cfg.status[5])
        fail("STATUS[5] not cleared by a write of 1 without an event", 1'b1);
      if (dut.u_peak.live[3]) positions++;
      if (dut.u_peak.floor_reject) rejected++;

      // what this edge takes
      left  = 64'(dut.u_peak.stage[2].metric) << THR_SHIFT;
      right = 64'(threshold_2) * 64'(dut.u_peak.stage[2].energy);
      reject_want = dut.u_peak.stage_live[2]
                  && dut.u_peak.carrier_enable[dut.u_peak.stage[2].carrier]
                  && dut.u_peak.stage[2].energy != '0
                  && dut.u_peak.stage[2].energy < dut.u_peak.floor_2
                  && left >= right;
      if (dut.u_peak.stage_live[1]) threshold_2 = dut.u_peak.threshold_1;
      write_one  = dut.u_cfg.write && dut.u_cfg.xfer_address == 10'(ADDR_STATUS >> 2)
                   && dut.u_cfg.xfer_wdata[5];
      event_met  = write_one && dut.u_cfg.status_set[5];
      clear_only = write_one && !dut.u_cfg.status_set[5];
      if (event_met) events_met++;
      if (clear_only) clears++;
    end
  end

  // ============================================================ APB
  // One transfer; an error or a time-out fails the bench
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(pclk_drive);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    rdata = '0;
    waits = 0;
    @(pclk_drive);
    apb_penable = 1'b1;
    forever begin
      @(pclk_sample);
      if (apb_pready) begin
        rdata = apb_prdata;
        if (apb_pslverr) fail($sformatf("access to 0x%03h ended with apb_pslverr", address));
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("access to 0x%03h: no apb_pready after %0d access cycles", address, APB_TIMEOUT));
        break;
      end
    end
    @(pclk_drive);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, address, data, rdata);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    apb_access(1'b0, address, 32'h0, rdata);
    if (rdata != want)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, rdata, want));
  endtask

  // Profile p: valid QPSK, every symbol 0 (u = 1 + j), no mask
  task automatic profile(input int p, input logic [31:0] threshold, input logic [31:0] floor);
    logic [11:0] base;
    base = 12'h100 + 12'(32 * p);
    apb_write(base + 12'h08, 32'h0);
    apb_write(base + 12'h0C, 32'h0);
    apb_write(base + 12'h14, 32'h0);
    apb_write(base + 12'h04, threshold);
    apb_write(base + 12'h1C, floor);
    apb_write(base + 12'h00, 32'h1);
  endtask

  // ============================================================ samples
  function automatic logic [7:0] noise();
    return 8'($signed($urandom_range(2 * NOISE_LEVEL)) - NOISE_LEVEL);
  endfunction

  // One symbol of a carrier, four phases in four cycles
  task automatic symbol(input int carrier, input logic [7:0] i, input logic [7:0] q, input bit noisy);
    for (int phase = 0; phase < 4; phase++) begin
      @(clk_drive);
      s_axis_tvalid = 1'b1;
      s_axis_tuser  = 4'(carrier);
      s_axis_tdata  = noisy ? {noise(), noise()} : {q, i};
    end
  endtask

  task automatic idle(input int cycles);
    @(clk_drive);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(clk_drive);
  endtask

  // Writes of 1 to STATUS[5], one after another, up to the last segment
  task automatic clear_stream();
    while (clearing) apb_write(ADDR_STATUS, FLOOR_REJECT);
  endtask

  task automatic traffic();
    // carrier 0: noise with a stretch of zeros
    for (int s = 0; s < NOISE_SYMBOLS; s++)
      symbol(0, 8'h0, 8'h0, !(s >= ZERO_FIRST && s < ZERO_LAST));
    idle(256);
    // carrier 1: noise and one noiseless word of symbols 0 (1 + j)
    for (int s = 0; s < NOISE_SYMBOLS; s++)
      if (s >= WORD_FIRST && s < WORD_FIRST + UWD_WIN) symbol(1, 8'(WORD_LEVEL), 8'(WORD_LEVEL), 1'b0);
      else symbol(1, 8'h0, 8'h0, 1'b1);
    idle(256);
    // carrier 0 again: noise to the last position of two more blocks, with
    // no write of 1 after their first positions
    clearing = 1'b0;
    for (int s = 0; s < LAST_SYMBOLS; s++) symbol(0, 8'h0, 8'h0, 1'b1);
    idle(512);
  endtask

  // ============================================================ run
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.5;
    clocks_on = 1'b1;

    // Two power-up pulses, as the main bench gives
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(0.1);
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS);
      @(pclk_drive);
      #(8.3);
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (8) @(pclk_drive);
    end
    checking = 1'b1;
    apb_expect(12'h000, ID_VALUE, "ID");
    profile(0, 32'h0, NOISE_FLOOR);
    profile(1, WORD_THRESHOLD, NOISE_FLOOR);
    apb_write(12'h00C, 32'h4);        // PROFILE_SEL: carrier 0 on profile 0, 1 on 1
    apb_write(12'h008, 32'h3);        // CARRIER_EN: carriers 0 and 1
    apb_write(12'h004, 32'h1);        // CONTROL.enable
    apb_expect(ADDR_STATUS, 32'h0, "STATUS before traffic");

    fork
      traffic();
      clear_stream();
    join

    // The last position was rejected; the traffic has stopped
    apb_expect(ADDR_STATUS, FLOOR_REJECT, "STATUS after the last position");
    apb_write(ADDR_STATUS, FLOOR_REJECT);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write of 1, traffic stopped");
    repeat (1000) @(clk_drive);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS 1,000 cycles later");

    $display("positions %0d, rejected %0d, events met by a write of 1 %0d, writes of 1 that cleared %0d",
             positions, rejected, events_met, clears);
    if (rejected == 0) fail("no position was rejected");
    if (events_met == 0) fail("no event met a write of 1 to STATUS[5]");
    if (clears == 0) fail("no write of 1 cleared STATUS[5]");
    $display("reject event and STATUS[5]: %0d errors, %0d of them at the edge checks", errors, edge_errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
