# ============================================================================
# scan_map.tcl  --  plain flops and their scan twins in IHP SG13G2
# ============================================================================

# Same footprint of pins plus SCD and SCE; the q-only twins are 16.8 um wide.
set ::scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
