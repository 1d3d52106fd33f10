// ============================================================================
// uwd_ingest.sv  --  Sample ingest: symbol counts and word staging
// ============================================================================

module uwd_ingest
  import uwd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // samples
  input  logic                      s_axis_tvalid,
  input  logic [SAMPLE_W-1:0]       s_axis_tdata,
  input  logic [CARRIER_W-1:0]      s_axis_tuser,

  // configuration
  input  logic [UWD_CARRIERS-1:0]   carrier_enable,
  input  logic                      preset_strobe,
  input  logic [UWD_CARRIERS-1:0]   preset_carriers,
  input  logic [SYM_W-1:0]          preset_value,

  // words to the write queue
  output logic                      word_valid,
  output logic                      word_first,
  output logic [CARRIER_W-1:0]      word_carrier,
  output logic [SYM_W-1:0]          word_symbol,
  output logic [UWD_PHASES*SAMPLE_W-1:0] word_data,

  // events
  output logic                      sample_drop
);

  localparam int STAGED = UWD_PHASES - 1;

  // ---------------------------------------------------------------- pin registers
  logic                 pin_valid;
  logic [SAMPLE_W-1:0]  pin_data;
  logic [CARRIER_W-1:0] pin_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid   <= 1'b0;
      pin_data    <= '0;
      pin_carrier <= '0;
    end else begin
      pin_valid   <= s_axis_tvalid;
      pin_data    <= s_axis_tdata;
      pin_carrier <= s_axis_tuser;
    end
  end

  // ---------------------------------------------------------------- carrier state
  logic [PHASE_W-1:0] phase   [UWD_CARRIERS];
  logic [SYM_W-1:0]   symbol  [UWD_CARRIERS];
  logic               storing [UWD_CARRIERS];
  logic               first_pending [UWD_CARRIERS];
  logic [SAMPLE_W-1:0] staged [UWD_CARRIERS][STAGED];

  // ---------------------------------------------------------------- this sample
  logic [PHASE_W-1:0] sample_phase;
  logic [SYM_W-1:0]   sample_symbol;
  logic               sample_storing;
  logic               sample_first_pending;
  logic               sample_enabled;
  logic               store;
  logic               complete;

  always_comb begin
    sample_phase   = phase[pin_carrier];
    sample_symbol  = symbol[pin_carrier];
    sample_storing = storing[pin_carrier];
    sample_first_pending = first_pending[pin_carrier];
    sample_enabled = carrier_enable[pin_carrier];
  end

  // A carrier starts storing at phase 0 and stops at once when disabled
  assign store    = pin_valid & sample_enabled & (sample_storing | (sample_phase == '0));
  assign complete = store & (sample_phase == PHASE_W'(UWD_PHASES - 1));

  // ---------------------------------------------------------------- counts
  for (genvar c = 0; c < UWD_CARRIERS; c++) begin : g_carrier
    logic hit;
    logic preset;

    assign hit    = pin_valid & (pin_carrier == CARRIER_W'(c));
    assign preset = preset_strobe & preset_carriers[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[c]   <= '0;
        storing[c] <= 1'b0;
        first_pending[c] <= 1'b0;
      end else if (preset) begin
        phase[c]   <= '0;
        storing[c] <= 1'b0;
        first_pending[c] <= 1'b0;
      end else begin
        if (hit) begin
          phase[c] <= phase[c] + 1'b1;
        end
        if (!carrier_enable[c]) begin
          storing[c] <= 1'b0;
        end else if (hit && store) begin
          storing[c] <= 1'b1;
        end
        // The first word of a storing run restarts the scheduler
        if (hit && store && !storing[c]) begin
          first_pending[c] <= 1'b1;
        end else if (hit && complete) begin
          first_pending[c] <= 1'b0;
        end
      end
    end

    // Symbol count, loaded once a symbol
    logic symbol_clk;
    logic symbol_load;

    assign symbol_load = preset | (hit & (phase[c] == PHASE_W'(UWD_PHASES - 1)));

    uwd_clkgate u_symbol_gate (
      .clk         (clk),
      .enable      (symbol_load),
      .test_enable (scan_en),
      .gated_clk   (symbol_clk)
    );

    logic [SYM_W-1:0] symbol_count;

    always_ff @(posedge symbol_clk or negedge rst_n) begin
      if (!rst_n) begin
        symbol_count <= '0;
      end else if (preset) begin
        symbol_count <= preset_value;
      end else begin
        symbol_count <= sample_symbol + 1'b1;
      end
    end

    assign symbol[c] = symbol_count;

    // Staging, one gated slot a phase
    for (genvar p = 0; p < STAGED; p++) begin : g_slot
      logic                slot_clk;
      logic [SAMPLE_W-1:0] slot;

      uwd_clkgate u_slot_gate (
        .clk         (clk),
        .enable      (hit & store & (sample_phase == PHASE_W'(p))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot <= '0;
        end else begin
          slot <= pin_data;
        end
      end

      assign staged[c][p] = slot;
    end
  end

  // ---------------------------------------------------------------- word register
  logic [STAGED*SAMPLE_W-1:0] staged_word;
  logic                       word_clk;

  always_comb begin
    for (int p = 0; p < STAGED; p++) begin
      staged_word[p*SAMPLE_W +: SAMPLE_W] = staged[pin_carrier][p];
    end
  end

  uwd_clkgate u_word_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first   <= 1'b0;
      word_carrier <= '0;
      word_symbol  <= '0;
      word_data    <= '0;
    end else begin
      word_first   <= sample_first_pending;
      word_carrier <= pin_carrier;
      word_symbol  <= sample_symbol;
      word_data    <= {pin_data, staged_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      sample_drop <= 1'b0;
    end else begin
      word_valid  <= complete;
      sample_drop <= pin_valid & ~store;
    end
  end

endmodule
