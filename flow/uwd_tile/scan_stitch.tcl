# ============================================================================
# scan_stitch.tcl  --  tile scan chains after the first placement
# ============================================================================

# Two chains on clk, stitched by the flops' places of the first global
# placement; the column registers are already at their sites then.
set ::scan_chains      {{0 clk} {1 clk}}
set ::scan_in_port     {scan_in[%d]}
set ::scan_out_port    {scan_out[%d]}
set ::scan_enable_port scan_en
set ::scan_exclude     {}
set ::scan_buffer      sg13g2_buf_2

source $::env(UWD_ROOT_DIR)/flow/scripts/scan_stitch.tcl
