// ============================================================================
// hutia_uwd_floor_tb.sv  --  Accesses to PROFp_FLOOR around the resets
// ============================================================================
//
// Revision 0x02 defines 0x11C + 0x20 p (PROFp_FLOOR). The main bench's reset
// run places its accesses during and right after the resets at fixed
// registers, so this bench places them at the four floor registers, with
// the outcomes of *Hutia-UWD interface*, sections 5 and 7:
//
// - rst_n low: the access ends in its first access cycle with apb_pslverr,
//   a read returns 0, a write has no effect.
// - Setup edge at the first pclk edge after rst_n rises: the same, since
//   the pclk view of the clk reset is released at the third edge at the
//   earliest.
// - presetn low, access waiting with apb_psel: served after the release,
//   with wait states and no error.
// - Setup edge at the first pclk edge after presetn rises, rst_n high:
//   served, with wait states and no error.
// - Both released together: served, or ended with apb_pslverr and no
//   effect; a served write stands.
//
// At release 1.2 the same addresses are undefined, and every access ends in
// its first access cycle with apb_pslverr, also after presetn.

module hutia_uwd_floor_tb;

  import uwd_pkg::*;

  localparam logic [31:0] ID_VALUE     = {16'h5557, 8'h02, 8'(UWD_WIN)};
  localparam logic [31:0] FLOOR_MASK   = (32'h1 << ENERGY_W) - 32'h1;
  localparam real         PCLK_PERIOD  = 20.008;
  localparam real         SAMPLE_LEAD  = 0.2;
  localparam real         DRIVE_LAG    = 0.5;
  localparam real         RELEASE_LAG  = 0.837;   // reset edges sit off every clock edge
  localparam real         RESET_NS     = 8.0 * PCLK_PERIOD;   // both minimum lengths
  localparam int          APB_TIMEOUT  = 64;      // pclk cycles in the access phase

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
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
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (16'h0),
    .s_axis_tuser  (4'h0),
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
  int   errors = 0;
  event pclk_sample;
  event pclk_drive;

  // Every process samples just before a rising edge and drives just after it
  initial begin
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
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

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [11:0] floor_address(input int profile);
    return 12'h11C + 12'(32 * profile);
  endfunction

  // One transfer. With immediate set, the setup phase starts at once, so
  // that its setup edge is the next pclk edge. status: 0 done, 1 time-out.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit slverr,
                            output int waits, output int status);
    if (!immediate) @(pclk_drive);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    rdata  = '0;
    slverr = 1'b0;
    waits  = 0;
    status = 0;
    @(pclk_drive);
    apb_penable = 1'b1;
    forever begin
      @(pclk_sample);
      if (apb_pready) begin
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        status = 1;
        break;
      end
    end
    @(pclk_drive);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    if (status != 0)
      fail($sformatf("APB access to 0x%03h: no apb_pready after %0d access cycles", address, APB_TIMEOUT));
  endtask

  // A transfer that must be served: wait states, no error
  task automatic served(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input bit immediate, output logic [31:0] rdata, input string what);
    bit slverr;
    int waits;
    int status;
    apb_access(write, address, wdata, immediate, rdata, slverr, waits, status);
    if (status == 0 && slverr)
      fail($sformatf("%s: access to 0x%03h ended with apb_pslverr", what, address));
    else if (status == 0 && waits == 0)
      fail($sformatf("%s: access to 0x%03h took no wait state", what, address));
  endtask

  // A transfer that must end in its first access cycle with an error
  task automatic refused(input bit write, input logic [11:0] address, input bit immediate,
                         input string what);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    int          status;
    apb_access(write, address, 32'hFFFF_FFFF, immediate, rdata, slverr, waits, status);
    if (status == 0 && !slverr)
      fail($sformatf("%s: access to 0x%03h ended without apb_pslverr", what, address));
    if (status == 0 && waits != 0)
      fail($sformatf("%s: access to 0x%03h took %0d wait states, expected 0", what, address, waits));
    if (status == 0 && !write && rdata != 32'h0)
      fail($sformatf("%s: read of 0x%03h with apb_pslverr returned 0x%08h", what, address, rdata));
  endtask

  task automatic check_floor(input int profile, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    served(1'b0, floor_address(profile), 32'h0, 1'b0, rdata, what);
    if (rdata != want)
      fail($sformatf("%s: PROF%0d_FLOOR reads 0x%08h, expected 0x%08h", what, profile, rdata, want));
  endtask

  task automatic set_floors(input logic [31:0] seed);
    logic [31:0] rdata;
    for (int p = 0; p < 4; p++)
      served(1'b1, floor_address(p), seed ^ (32'h1111_1111 * p), 1'b0, rdata, "floor write");
  endtask

  // Floor p after set_floors(seed): ENERGY_W bits, the bits above read 0
  function automatic logic [31:0] floor_value(input logic [31:0] seed, input int p);
    return (seed ^ (32'h1111_1111 * p)) & FLOOR_MASK;
  endfunction

  // Waits to an instant 8.3 ns after a pclk edge and at least 1 ns from every
  // rising clk edge, so that a reset edge there sits off both clocks
  task automatic release_off_edge();
    real phase;
    forever begin
      @(pclk_drive);
      phase = $realtime + RELEASE_LAG + 7.0 - clk_period / 2.0;
      phase = phase - $floor(phase / clk_period) * clk_period;
      if (phase > 1.0 && phase < clk_period - 1.0) break;
    end
    #(RELEASE_LAG + 7.0);
  endtask

  initial begin
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    int          status;
    logic [31:0] seed;

    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.5;
    clocks_on = 1'b1;

    // Two power-up pulses, as the main bench gives, then the ID and the
    // floors, each written with all bits set first
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(0.1);
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS);
      release_off_edge();
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (8) @(pclk_drive);
    end
    served(1'b0, 12'h000, 32'h0, 1'b0, rdata, "ID");
    if (rdata != ID_VALUE) fail($sformatf("ID reads 0x%08h, expected 0x%08h", rdata, ID_VALUE));
    for (int p = 0; p < 4; p++) begin
      check_floor(p, 32'h0, "reset value");
      served(1'b1, floor_address(p), 32'hFFFF_FFFF, 1'b0, rdata, "floor write");
      check_floor(p, FLOOR_MASK, "all bits written");
    end

    // rst_n low: each floor refused, read and write; rst_n clears the floors
    for (int p = 0; p < 4; p++) begin
      seed = $urandom();
      set_floors(seed);
      release_off_edge();
      rst_n = 1'b0;
      repeat (4) @(pclk_drive);
      refused(1'b0, floor_address(p), 1'b0, "rst_n low");
      refused(1'b1, floor_address(p), 1'b0, "rst_n low");
      #(RESET_NS);
      release_off_edge();
      rst_n = 1'b1;
      repeat (16) @(pclk_drive);
      for (int q = 0; q < 4; q++) check_floor(q, 32'h0, "after rst_n");
    end

    // First pclk cycle after rst_n rises: refused, and a write has no effect
    for (int k = 0; k < 8; k++) begin
      release_off_edge();
      rst_n = 1'b0;
      #(RESET_NS);
      release_off_edge();
      rst_n = 1'b1;
      refused(k % 2 == 0, floor_address(k / 2), 1'b1, "first cycle after rst_n");
      repeat (16) @(pclk_drive);
      check_floor(k / 2, 32'h0, "first cycle after rst_n, then");
    end

    // presetn low with an access waiting: served after the release; presetn
    // keeps the floors
    for (int k = 0; k < 8; k++) begin
      seed = $urandom();
      set_floors(seed);
      release_off_edge();
      presetn = 1'b0;
      fork
        begin
          repeat (2) @(pclk_drive);
          if (k % 2 == 0) begin
            served(1'b1, floor_address(k / 2), ~seed, 1'b0, rdata, "presetn low");
          end else begin
            served(1'b0, floor_address(k / 2), 32'h0, 1'b0, rdata, "presetn low");
            if (rdata != floor_value(seed, k / 2))
              fail($sformatf("presetn low: PROF%0d_FLOOR read 0x%08h, expected 0x%08h",
                             k / 2, rdata, floor_value(seed, k / 2)));
          end
        end
        begin
          #(RESET_NS);
          release_off_edge();
          presetn = 1'b1;
        end
      join
      for (int q = 0; q < 4; q++)
        check_floor(q, (k % 2 == 0 && q == k / 2) ? ~seed & FLOOR_MASK : floor_value(seed, q),
                    "after presetn low");
    end

    // First pclk cycle after presetn rises, rst_n high: served
    for (int k = 0; k < 8; k++) begin
      seed = $urandom();
      set_floors(seed);
      release_off_edge();
      presetn = 1'b0;
      #(RESET_NS);
      release_off_edge();
      presetn = 1'b1;
      if (k % 2 == 0) begin
        served(1'b1, floor_address(k / 2), ~seed, 1'b1, rdata, "first cycle after presetn");
      end else begin
        served(1'b0, floor_address(k / 2), 32'h0, 1'b1, rdata, "first cycle after presetn");
        if (rdata != floor_value(seed, k / 2))
          fail($sformatf("first cycle after presetn: PROF%0d_FLOOR read 0x%08h, expected 0x%08h",
                         k / 2, rdata, floor_value(seed, k / 2)));
      end
      repeat (4) @(pclk_drive);
      for (int q = 0; q < 4; q++)
        check_floor(q, (k % 2 == 0 && q == k / 2) ? ~seed & FLOOR_MASK : floor_value(seed, q),
                    "first cycle after presetn, then");
    end

    // Both released together: served, or refused with no effect
    for (int k = 0; k < 8; k++) begin
      seed = $urandom();
      set_floors(seed);
      release_off_edge();
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS);
      release_off_edge();
      rst_n = 1'b1;
      presetn = 1'b1;
      apb_access(k % 2 == 0, floor_address(k / 2), ~seed, 1'b1, rdata, slverr, waits, status);
      if (status == 0 && k % 2 == 1 && rdata != 32'h0)
        fail($sformatf("both resets: read of 0x%03h returned 0x%08h, expected 0", floor_address(k / 2), rdata));
      repeat (16) @(pclk_drive);
      for (int q = 0; q < 4; q++)
        check_floor(q, (k % 2 == 0 && q == k / 2 && status == 0 && !slverr) ? ~seed & FLOOR_MASK : 32'h0,
                    "both resets");
      $display("both resets, %s of PROF%0d_FLOOR in the first cycle: apb_pslverr %0d after %0d wait states",
               k % 2 == 0 ? "write" : "read", k / 2, slverr, waits);
    end

    $display("floor accesses around the resets: %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
