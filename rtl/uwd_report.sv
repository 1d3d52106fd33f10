// ============================================================================
// uwd_report.sv  --  Report FIFO with registered outputs
// ============================================================================

module uwd_report
  import uwd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // report from the CORDIC
  input  logic                   push_valid,
  input  logic [CARRIER_W-1:0]   push_carrier,
  input  logic [PHASE_W-1:0]     push_phase,
  input  logic [ANGLE_W-1:0]     push_offset,
  input  logic [ENERGY_W-1:0]    push_energy,
  input  logic [SYM_W-1:0]       push_symbol,

  // reports
  output logic                   rpt_valid,
  output logic [REPORT_W-1:0]    rpt_data,
  input  logic                   rpt_ready,

  // events
  output logic                   sent,
  output logic                   dropped
);

  localparam int N            = UWD_REPORT_FIFO;
  localparam int ENERGY_FIELD = 22;

  // ---------------------------------------------------------------- report word
  logic [REPORT_W-1:0] push_word;

  assign push_word = {push_carrier,
                      push_phase,
                      push_offset,
                      ENERGY_FIELD'(push_energy),
                      push_symbol};

  // ---------------------------------------------------------------- head register
  // The head register drives the port; seven more entries wait in a ring
  // of registers behind it.
  localparam int M     = N - 1;
  localparam int PTR_W = $clog2(M);
  localparam int CNT_W = $clog2(M + 1);

  logic                head_valid;
  logic [REPORT_W-1:0] head_word;
  logic [REPORT_W-1:0] entry [M];
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W-1:0]    write_ptr;
  logic [CNT_W-1:0]    stored;
  logic                pop;
  logic                head_free;
  logic                unload;
  logic                bypass;
  logic                store;
  logic                accept;

  assign pop       = head_valid & rpt_ready;
  assign head_free = ~head_valid | pop;
  assign unload    = head_free & (stored != '0);
  assign bypass    = head_free & (stored == '0) & push_valid;
  assign store     = push_valid & ~bypass & ((stored != CNT_W'(M)) | unload);
  assign accept    = bypass | store;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(M - 1)) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_ptr   <= '0;
      write_ptr  <= '0;
      stored     <= '0;
    end else begin
      if (head_free) begin
        head_valid <= unload | bypass;
      end
      if (unload) begin
        read_ptr <= advance(read_ptr);
      end
      if (store) begin
        write_ptr <= advance(write_ptr);
      end
      stored <= stored + CNT_W'(store) - CNT_W'(unload);
    end
  end

  logic                head_clk;
  logic [REPORT_W-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int k = 0; k < M; k++) begin
      if (read_ptr == PTR_W'(k)) begin
        oldest = entry[k];
      end
    end
  end

  uwd_clkgate u_head_gate (
    .clk         (clk),
    .enable      (unload | bypass),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else begin
      head_word <= unload ? oldest : push_word;
    end
  end

  for (genvar k = 0; k < M; k++) begin : g_entry
    logic                entry_clk;
    logic [REPORT_W-1:0] entry_word;

    uwd_clkgate u_entry_gate (
      .clk         (clk),
      .enable      (store & (write_ptr == PTR_W'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= push_word;
      end
    end

    assign entry[k] = entry_word;
  end

  // Events leave through a register, away from the rpt_ready input path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent    <= 1'b0;
      dropped <= 1'b0;
    end else begin
      sent    <= pop;
      dropped <= push_valid & ~accept;
    end
  end

  assign rpt_valid = head_valid;
  assign rpt_data  = head_word;

endmodule
