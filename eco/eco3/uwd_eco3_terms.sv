// ============================================================================
// uwd_eco3_terms.sv  --  Terms of revision 0x03 on the routed release 1.4 top
// ============================================================================
//
// The logic that revision 0x03 adds to revision 0x02, written against the
// nets of release 1.4's routed top (architecture, Release 1.5). Synthesised
// alone with the kinds that the spare clusters hold, each of its cells takes
// a spare of its kind in the metal-only stage (flow/eco3/eco3.tcl). Its
// ports are nets of that layout, named in flow/eco3/hutia_uwd.json:
//
//   inputs  existing nets (the terms they join) and the outputs of the two
//           new registers, which are spare flops
//   outputs the new registers' inputs, and an input of the NAND4 that
//           ends release 1.2's read leg of read-data bit 5, with the
//           STATUS[5] read term
//
// The registers themselves, ID bit 8 (a rewired constant) and the scan,
// clock, reset and scan_en connections are the stage's.

module uwd_eco3_terms (
  // u_peak: the input of live[3] (the position's live flag with its
  // carrier's enable), release 1.2's detection term (E > 0 and the
  // threshold comparison), and revision 0x02's E below the block's floor
  input  logic live_3_d,
  input  logic detect_d_old,
  input  logic below_floor,
  output logic reject_d,

  // u_cfg: the event, the STATUS write decode and write data bit 5, the
  // STATUS read select, the new status bit, and one input of the NAND4
  // that ends release 1.2's read leg of bit 5
  input  logic floor_reject,
  input  logic status_write,
  input  logic wdata_5,
  output logic status_5_d,
  input  logic status_read,
  input  logic status_5,
  input  logic leg_5_term_old,
  output logic leg_5_term_new
);

  // The event register's input: one cycle high for each rejected position
  assign reject_d = live_3_d & detect_d_old & below_floor;

  // W1C, a new event winning over a write of 1 in the same cycle
  assign status_5_d = floor_reject | (status_5 & ~(status_write & wdata_5));

  // The read term enters release 1.2's leg, which has slack, ahead of
  // revision 0x02's floor leg: the leg is the NAND of its terms, so the
  // status term is ANDed, inverted, into one of them
  assign leg_5_term_new = leg_5_term_old & ~(status_read & status_5);

endmodule
