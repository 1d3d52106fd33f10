// ============================================================================
// uwd_ring.sv  --  Symbol ring: eight SRAM banks and read word
// ============================================================================

module uwd_ring
  import uwd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // read issued by the scheduler
  input  logic                      read_valid,
  input  logic [2:0]                read_bank,
  input  logic [7:0]                read_address,

  // write register of the queue
  input  logic                      write_valid,
  input  logic [CARRIER_W-1:0]      write_carrier,
  input  logic [6:0]                write_symbol,
  input  logic [UWD_PHASES*SAMPLE_W-1:0] write_data,

  // read word, four cycles after the read was issued
  output logic [UWD_PHASES*SAMPLE_W-1:0] read_word
);

  localparam int WORD_W = UWD_PHASES * SAMPLE_W;

  // ---------------------------------------------------------------- SRAM command
  logic       command_valid;
  logic [2:0] command_bank;
  logic [7:0] command_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid   <= 1'b0;
      command_bank    <= '0;
      command_address <= '0;
    end else begin
      command_valid   <= read_valid;
      command_bank    <= read_bank;
      command_address <= read_address;
    end
  end

  logic [2:0] write_bank;
  logic [7:0] write_address;

  assign write_bank    = write_symbol[2:0];
  assign write_address = {write_carrier, write_symbol[6:3]};

  // ---------------------------------------------------------------- banks
  logic [UWD_BANKS-1:0] bank_read;
  logic [UWD_BANKS-1:0] bank_loaded;
  logic [2:0]           loaded_bank;
  logic [WORD_W-1:0]    bank_word [UWD_BANKS];

  for (genvar b = 0; b < UWD_BANKS; b++) begin : g_bank
    logic              bank_write;
    logic [7:0]        bank_address;
    logic [WORD_W-1:0] sram_data;
    logic              bank_clk;
    logic [WORD_W-1:0] bank_value;

    // The queue never writes the bank that is read in the same cycle
    assign bank_read[b]  = command_valid & (command_bank == 3'(b));
    assign bank_write    = write_valid & (write_bank == 3'(b));
    assign bank_address  = bank_read[b] ? command_address : write_address;

    uwd_sram u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .read       (bank_read[b]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (sram_data)
    );

    // Bank register at the pins: the SRAM output has one cycle, nothing else
    uwd_clkgate u_bank_gate (
      .clk         (clk),
      .enable      (bank_loaded[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_value <= '0;
      end else begin
        bank_value <= sram_data;
      end
    end

    assign bank_word[b] = bank_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_loaded <= '0;
      loaded_bank <= '0;
    end else begin
      bank_loaded <= bank_read;
      loaded_bank <= command_bank;
    end
  end

  // ---------------------------------------------------------------- select
  logic       select_valid;
  logic [2:0] select_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_bank  <= '0;
    end else begin
      select_valid <= |bank_loaded;
      select_bank  <= loaded_bank;
    end
  end

  // ---------------------------------------------------------------- read word register
  logic word_clk;

  uwd_clkgate u_word_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= bank_word[select_bank];
    end
  end

  // ---------------------------------------------------------------- checks
  a_bank_conflict : assert property (@(posedge clk) disable iff (!rst_n)
      !(command_valid && write_valid && (command_bank == write_bank)))
    else $error("write and read meet on bank %0d", command_bank);

endmodule
