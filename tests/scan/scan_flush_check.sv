// ============================================================================
// scan_flush_check.sv  --  Scan chain stimulus and arrival check
// ============================================================================

// Each chain gets its length in zeros, which flush the unknown start state,
// then a marker 1 and the pattern 0011 repeated. Every bit must leave
// scan_out exactly the chain's length of shift cycles after it entered.
module scan_flush_check #(
  parameter int CHAINS  = 2,
  parameter int PATTERN = 64
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length   [CHAINS];
  bit inverted [CHAINS];
  int checked  [CHAINS];
  int failed   [CHAINS];
  int cycles;

  // Bit t of a chain's input stream
  function automatic logic stream(int chain, int t);
    int offset;
    offset = t - length[chain];
    if (offset < 0 || offset > PATTERN)
      return 1'b0;
    if (offset == 0)
      return 1'b1;
    return (offset - 1) % 4 >= 2;
  endfunction

  // ---------------------------------------------------------------- lengths
  initial begin
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inverted;

    scan_in = '0;
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan flush: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan flush: cannot read %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "scan flush: chain %0d out of range", chain);
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(file);

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] <= 0)
        $fatal(1, "scan flush: no length for chain %0d", k);
      cycles = (2 * length[k] + PATTERN + 1 > cycles) ? 2 * length[k] + PATTERN + 1 : cycles;
    end
  end

  // ---------------------------------------------------------------- shift
  // Inputs change and outputs are read at the falling edge, half a period
  // from the rising edge that shifts.
  initial begin
    logic expected;

    wait (cycles > 0);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle - length[k] <= length[k] + PATTERN) begin
          expected = stream(k, cycle - length[k]) ^ inverted[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            failed[k]++;
            if (failed[k] <= 5)
              $display("scan flush: chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
        end
        scan_in[k] = stream(k, cycle);
      end
    end

    // ---------------------------------------------------------------- result
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan flush: chain %0d: %0d flops, %0d bits checked, %0d wrong%s",
               k, length[k], checked[k], failed[k], inverted[k] ? ", inverted" : "");
      if (failed[k] != 0 || checked[k] != length[k] + PATTERN + 1)
        $error("scan flush: chain %0d failed", k);
    end
    $display("scan flush: %0d shift cycles", cycles);
    $finish;
  end

endmodule
