// ============================================================================
// uwd_queue7_probe.sv  --  Log of the write queue and the scheduler's reads
// ============================================================================
// Bound into uwd_queue for the bench run of the case from uwd_queue7_case.py:
// one line for each clk cycle in which the queue holds a word, a word
// arrives, or the scheduler reads or holds the writes; a line for each new
// peak of the occupancy; and a line when one of the conditions of the
// formal covers of entry 7 (formal/uwd_queue_props.sv) occurs.
// Simulation only.

module uwd_queue7_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        push_valid,
  input logic [3:0]  push_carrier,
  input logic [23:0] push_symbol,
  input logic        read_valid,
  input logic [2:0]  read_bank,
  input logic        write_hold,
  input logic        take,
  input logic [7:0]  valid,
  input logic        accept,
  input logic [7:0]  placed,
  input logic [7:0]  chosen,
  input logic [7:0]  older [8],
  input logic [3:0]  count
);

  logic [7:0] older_than7;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      older_than7[k] = valid[k] && !placed[k] && (k != 7) && older[k][7];
    end
  end

  int unsigned cycle = 0;
  logic [3:0]  peak  = '0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && (count != 0 || push_valid || read_valid || write_hold)) begin
      $display("queue7 probe: cycle %0d count %0d valid %b push %0d carrier %0d bank %0d read %0d bank %0d hold %0d take %0d",
               cycle, count, valid, push_valid, push_carrier, push_symbol[2:0], read_valid, read_bank,
               write_hold, take);
    end
    if (rst_n && accept && placed[7]) begin
      $display("queue7 probe: entry 7 placed at cycle %0d", cycle);
    end
    if (rst_n && take && chosen[7]) begin
      $display("queue7 probe: entry 7 chosen for the write at cycle %0d", cycle);
    end
    if (rst_n && accept && !placed[7] && valid[7] && (older_than7 != '0)) begin
      $display("queue7 probe: word placed while entry 7 holds an older word, cycle %0d", cycle);
    end
    if (rst_n && count > peak) begin
      peak <= count;
      $display("queue7 probe: new peak %0d at cycle %0d", count, cycle);
    end
  end

endmodule

bind uwd_queue uwd_queue7_probe u_queue7_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .push_valid   (push_valid),
  .push_carrier (push_carrier),
  .push_symbol  (push_symbol),
  .read_valid   (read_valid),
  .read_bank    (read_bank),
  .write_hold   (write_hold),
  .take         (take),
  .valid        (valid),
  .accept       (accept),
  .placed       (placed),
  .chosen       (chosen),
  .older        (older),
  .count        (4'(count))
);
