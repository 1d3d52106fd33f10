# ============================================================================
# scan_swap.tcl  --  top flops to scan flops after the floorplan
# ============================================================================

# Done before the power grid, which the swap would otherwise have to avoid.
# Every flop of the top joins a chain, the synchronisers' first stages too;
# the stitch keeps them off the chain ends.
source $::env(UWD_ROOT_DIR)/flow/uwd_tile/scan_map.tcl

set ::scan_exclude     {}
set ::scan_enable_port scan_en
set ::scan_enable_pin  SCE

source $::env(UWD_ROOT_DIR)/flow/scripts/scan_swap.tcl
