# ============================================================================
# scan_swap.tcl  --  tile flops to scan flops after the floorplan
# ============================================================================

# Before the power grid and placement, so that both see the scan flops' size.
source $::env(UWD_TILE_DIR)/scan_map.tcl

# The tile has one clock and no synchroniser, so every flop joins a chain.
set ::scan_exclude     {}
set ::scan_enable_port scan_en
set ::scan_enable_pin  SCE

source $::env(UWD_ROOT_DIR)/flow/scripts/scan_swap.tcl
