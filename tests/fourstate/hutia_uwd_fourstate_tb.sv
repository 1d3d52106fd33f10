// ============================================================================
// hutia_uwd_fourstate_tb.sv  --  Control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module hutia_uwd_fourstate_tb;

  // ---------------------------------------------------------------- timing
  localparam real CLK_PERIOD   = 7.5;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_START   = 3.3;       // pclk phase against clk
  localparam real RESET_LENGTH = 160.0;     // 8 pclk periods, both resets' minimum
  localparam int  IDLE_CYCLES  = 300;
  localparam int  APB_TIMEOUT  = 16;        // pclk cycles in the access phase

  localparam logic [11:0] ADDR_ID = 12'h000;

  // ---------------------------------------------------------------- ports
  // Every register starts unknown, as do the resets until time 0 and the
  // data inputs that no valid qualifies.
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        presetn = 1'bx;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = 'x;
  logic [3:0]  s_axis_tuser = 'x;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_START);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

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
    .rpt_ready     (rpt_ready),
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
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- controls
  logic [3:0] tile_valid;

  assign tile_valid = {dut.u_tile3.out_valid, dut.u_tile2.out_valid,
                       dut.u_tile1.out_valid, dut.u_tile0.out_valid};

  bit watching = 1'b0;
  int checks   = 0;
  int unknown  = 0;

  // +netlist: a layout's netlist, where scan_out is the last flop of each
  // chain, an inserted port that functional mode leaves as it may be
  // (registers without reset end some chains); the RTL ties it to 0.
  bit netlist = 1'b0;
  initial netlist = $test$plusargs("netlist");

  task automatic check_controls(string where);
    checks++;
    if ($isunknown({rpt_valid, apb_pready, apb_pslverr, netlist ? 8'h00 : scan_out, tile_valid})) begin
      unknown++;
      if (unknown <= 5)
        $display("four-state: %s at %0.3f ns: rpt_valid %b apb_pready %b apb_pslverr %b scan_out %b out_valid %b",
                 where, $realtime, rpt_valid, apb_pready, apb_pslverr, scan_out, tile_valid);
    end
  endtask

  // Every falling edge of either clock from the end of reset on
  always @(negedge clk)
    if (watching)
      check_controls("clk");

  always @(negedge pclk)
    if (watching)
      check_controls("pclk");

  // ---------------------------------------------------------------- bad case
  // +force_x=NAME holds one control output unknown, which must fail the run.
  initial begin
    string name;
    if ($value$plusargs("force_x=%s", name)) begin
      wait (watching);
      $display("four-state: %s forced unknown", name);
      case (name)
        "rpt_valid":   force dut.rpt_valid = 1'bx;
        "apb_pready":  force dut.apb_pready = 1'bx;
        "apb_pslverr": force dut.apb_pslverr = 1'bx;
        "scan_out":    force dut.scan_out[5] = 1'bx;
        "out_valid":   force dut.u_tile2.out_valid = 1'bx;
        default:       $fatal(1, "four-state: no control output %s", name);
      endcase
    end
  end

  // ---------------------------------------------------------------- run
  initial begin
    logic [31:0] read_data;
    logic        read_error;
    int          waits;

    // Both resets at their minimum length, together
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    check_controls("reset release");
    watching = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    check_controls("idle end");

    // One read of ID
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_ID;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      read_data  = apb_prdata;
      read_error = apb_pslverr;
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 'x;
    if (waits >= APB_TIMEOUT)
      $error("four-state: ID read got no apb_pready in %0d pclk cycles", APB_TIMEOUT);
    else if (read_error !== 1'b0 || read_data[31:16] !== 16'h5557)
      $error("four-state: ID read returned %h, apb_pslverr %b", read_data, read_error);
    else
      $display("four-state: ID read %h after %0d access cycles", read_data, waits);

    repeat (32) @(posedge clk);
    check_controls("after access");

    // ---------------------------------------------------------------- result
    $display("four-state: %0d checks of the control outputs, %0d unknown", checks, unknown);
    if (unknown != 0)
      $error("four-state: control outputs unknown after reset");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "four-state: time-out");
  end

endmodule
