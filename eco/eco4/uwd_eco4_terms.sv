// ============================================================================
// uwd_eco4_terms.sv  --  Terms of revision 0x07 on the routed release 1.5 top
// ============================================================================
//
// ID[15:8] goes from 0x03 to 0x07: read-data bit 10 reads 1 at address 0,
// and bits 8 and 9 keep their ones. The term sits at the input of bit 10's
// read data register and takes revision 0x02's decode 'not ID'. Its cells
// are written out, of the kinds that the spare clusters hold, and pass the
// synthesis as they are; each takes a spare of its kind in the metal-only
// stage (flow/eco4/eco4.tcl). The ports are nets of that layout, named in
// flow/eco4/hutia_uwd.json, but for tied_low, the spare's own tie net,
// which the pin keeps. The read data's constant RESET_B is the stage's own.

module uwd_eco4_terms (
  input  logic tied_low,
  input  logic not_id,
  input  logic rdata_10_old,
  output logic rdata_10_new
);

  // The cluster beside the read multiplexer has no free inverter: a NOR2
  // with one input on tied_low stands in for one.
  logic bit_10_inverted;

  sg13g2_nor2_1 u_bit_10_invert (
    .A (rdata_10_old),
    .B (tied_low),
    .Y (bit_10_inverted)
  );

  sg13g2_nand2_1 u_bit_10_nand (
    .A (bit_10_inverted),
    .B (not_id),
    .Y (rdata_10_new)
  );

endmodule
