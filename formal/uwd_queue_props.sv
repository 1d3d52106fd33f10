// ============================================================================
// uwd_queue_props.sv  --  Properties of the write queue, bound into uwd_queue
// ============================================================================
// Checked at every clk edge out of reset, on the signals of uwd_queue.
//
// With UWD_FORMAL_LOCAL (proved from reset, harness uwd_formal_queue):
//   a_place       a word is placed only in a free entry, or in the entry that
//                 the write of the same edge frees
//   a_take        a write takes exactly one entry, and one that holds a word
//
// With UWD_FORMAL_WINDOW (checked over a busy period, Hutia-UWD formal
// checks, section 1.3):
//   w_start       assumption: the busy period starts with the queue empty
// With UWD_FORMAL_OCCUPANCY (over a busy period, or from reset):
//   a_bound       occupancy at most BOUND entries (Specification, section 4.1)
//   a_accept      every word offered by the ingest is accepted
// and with UWD_FORMAL_ENTRY7 as well, covers of the conditions that the
// surviving mutants of entry 7 change:
//   c_entry7_place  a word is placed in entry 7 (its clock gate's enable)
//   c_entry7_write  entry 7's word is chosen for the write register
//   c_entry7_older  a word is placed elsewhere while entry 7 holds a word
//                   and is older than another held word (the bit of
//                   older[k] that the placement keeps)
//
// With UWD_FORMAL_ORDER (invariants for k-induction, proved from reset):
//   a_order_self  a held word is not older than itself
//   a_order_total of two held words, exactly one is older
//   a_order_trans the age order of held words is transitive
//
// With UWD_FORMAL_ACCOUNT (proved from reset, harness uwd_formal_queue), on
// one accepted word, chosen freely (the tag), held in entry tag_slot:
//   a_tag_held    until it is chosen, its entry holds it unchanged: no
//                 other word is placed there
//   a_tag_write   in the cycle after it is chosen, the write register holds
//                 its carrier, symbol, first flag and data
//   a_tag_once    the entry that it left holds no word after the write,
//                 unless a new word was placed there at the same edge
//   a_tag_order   no later word of its carrier is chosen before it
// With UWD_FORMAL_WAIT as well (window):
//   a_tag_wait    it is chosen within TAG_WAIT cycles of its acceptance
//
// BOUND is 7, the bound of the specification. The task that shows the bound
// of 6 refuted sets it to 6, and the broken copy of the check to 5.

module uwd_queue_props #(
  parameter int BOUND = 7
) (
  input logic        clk,
  input logic        rst_n,
  input logic        push_valid,
  input logic        accept,
  input logic [7:0]  valid,
  input logic [7:0]  chosen,
  input logic [7:0]  placed,
  input logic        take,
  input logic [7:0]  older [8],
  input logic [3:0]  count,
  // words in and out, and the entries
  input logic        push_first,
  input logic [3:0]  push_carrier,
  input logic [23:0] push_symbol,
  input logic [63:0] push_data,
  input logic        write_valid,
  input logic        write_first,
  input logic [3:0]  write_carrier,
  input logic [23:0] write_symbol,
  input logic [63:0] write_data,
  input logic        first   [8],
  input logic [3:0]  carrier [8],
  input logic [23:0] symbol  [8],
  input logic [63:0] data    [8]
);

  // Cycles within which a tagged word is chosen: the oldest entry is chosen
  // within 4 cycles (its bank is read at most twice in 3 cycles, and the
  // scheduler holds the writes at most once in 4 cycles), and at most 6
  // entries are older than it.
  localparam int TAG_WAIT = 28;

`ifdef UWD_FORMAL_WINDOW
  // 1 in the first cycle of the window only
  logic window_start = 1'b1;

  always_ff @(posedge clk) window_start <= 1'b0;

  always_comb begin
    if (window_start) begin
      w_start : assume (valid == '0);
    end
  end
`endif

  // Held words other than entry 7 that entry 7 is older than
  logic [7:0] older_than7;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      older_than7[k] = valid[k] && !placed[k] && (k != 7) && older[k][7];
    end
  end

`ifdef UWD_FORMAL_ACCOUNT
  // Picks the tagged word. Left undriven here; the .sby script makes it free
  // in every cycle (setundef -anyseq).
  logic any_tag;

  logic        tag_on = 1'b0;
  logic        tag_left = 1'b0;       // chosen in the cycle before
  logic [7:0]  tag_slot;
  logic        tag_first;
  logic [3:0]  tag_carrier;
  logic [23:0] tag_symbol;
  logic [63:0] tag_data;
  logic [5:0]  tag_age;
  logic        slot_refilled;         // a new word placed at the write's edge

  always_ff @(posedge clk) begin
    if (rst_n) begin
      tag_left <= 1'b0;
      if (!tag_on && accept && any_tag) begin
        tag_on      <= 1'b1;
        tag_slot    <= placed;
        tag_first   <= push_first;
        tag_carrier <= push_carrier;
        tag_symbol  <= push_symbol;
        tag_data    <= push_data;
        tag_age     <= '0;
      end else if (tag_on) begin
        tag_age <= (tag_age == '1) ? tag_age : tag_age + 1'b1;
        if ((chosen & tag_slot) != '0) begin
          tag_on        <= 1'b0;
          tag_left      <= 1'b1;
          slot_refilled <= accept && ((placed & tag_slot) != '0);
        end
      end
    end
  end

  // The broken copy of the check expects the symbol one higher at the write
  logic [23:0] tag_symbol_out;
`ifdef UWD_FORMAL_ACCOUNT_BAD
  assign tag_symbol_out = tag_symbol + 24'd1;
`else
  assign tag_symbol_out = tag_symbol;
`endif

  // The tagged entry, one of eight
  logic        held_valid;
  logic        held_first;
  logic [3:0]  held_carrier;
  logic [23:0] held_symbol;
  logic [63:0] held_data;
  logic [7:0]  later_same;            // held words of its carrier younger than it

  always_comb begin
    held_valid   = 1'b0;
    held_first   = 1'b0;
    held_carrier = '0;
    held_symbol  = '0;
    held_data    = '0;
    for (int k = 0; k < 8; k++) begin
      if (tag_slot[k]) begin
        held_valid   = valid[k];
        held_first   = first[k];
        held_carrier = carrier[k];
        held_symbol  = symbol[k];
        held_data    = data[k];
      end
    end
    for (int k = 0; k < 8; k++) begin
      later_same[k] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (tag_slot[j] && (k != j) && valid[k] && (carrier[k] == tag_carrier) && older[k][j]) begin
          later_same[k] = 1'b1;
        end
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (rst_n) begin
`ifdef UWD_FORMAL_ACCOUNT
      if (tag_on) begin
        a_tag_held  : assert (held_valid && (held_first == tag_first) && (held_carrier == tag_carrier) &&
                              (held_symbol == tag_symbol) && (held_data == tag_data));
        a_tag_order : assert ((chosen & later_same) == '0);
      end
      if (tag_left) begin
        a_tag_write : assert (write_valid && (write_first == tag_first) && (write_carrier == tag_carrier) &&
                              (write_symbol == tag_symbol_out) && (write_data == tag_data));
        a_tag_once  : assert (((valid & tag_slot) == '0) || slot_refilled);
      end
`endif
`ifdef UWD_FORMAL_WAIT
      if (tag_on) begin
        a_tag_wait  : assert (tag_age < 6'(TAG_WAIT));
      end
`endif
`ifdef UWD_FORMAL_LOCAL
      a_place  : assert ((placed & valid & ~chosen & {8{accept}}) == '0);
      a_take   : assert (!take || (((chosen & valid) != '0) && ((chosen & (chosen - 8'd1)) == '0)));
`endif
`ifdef UWD_FORMAL_ORDER
      for (int k = 0; k < 8; k++) begin
        if (valid[k]) begin
          assert (!older[k][k]);
        end
        for (int j = 0; j < 8; j++) begin
          if (valid[k] && valid[j] && (j != k)) begin
            assert (older[k][j] != older[j][k]);
          end
          for (int i = 0; i < 8; i++) begin
            if (valid[k] && valid[j] && valid[i] && older[k][j] && older[j][i]) begin
              assert (older[k][i]);
            end
          end
        end
      end
`endif
`ifdef UWD_FORMAL_OCCUPANCY
      a_bound  : assert (count <= 4'(BOUND));
      a_accept : assert (!push_valid || accept);
`endif
`ifdef UWD_FORMAL_ENTRY7
      c_entry7_place : cover (accept && placed[7]);
      c_entry7_write : cover (take && chosen[7]);
      c_entry7_older : cover (accept && !placed[7] && valid[7] && (older_than7 != '0));
`endif
    end
  end

endmodule

bind uwd_queue uwd_queue_props #(.BOUND(`UWD_FORMAL_BOUND)) u_queue_props (
  .clk           (clk),
  .rst_n         (rst_n),
  .push_valid    (push_valid),
  .accept        (accept),
  .valid         (valid),
  .chosen        (chosen),
  .placed        (placed),
  .take          (take),
  .older         (older),
  .count         (4'(count)),
  .push_first    (push_first),
  .push_carrier  (push_carrier),
  .push_symbol   (push_symbol),
  .push_data     (push_data),
  .write_valid   (write_valid),
  .write_first   (write_first),
  .write_carrier (write_carrier),
  .write_symbol  (write_symbol),
  .write_data    (write_data),
  .first         (first),
  .carrier       (carrier),
  .symbol        (symbol),
  .data          (data)
);
