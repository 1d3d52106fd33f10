# ============================================================================
# route.tcl  --  routed timing repair, then unique cell names
# ============================================================================

source $::env(UWD_TOOLS_DIR)/route_repair.tcl
source $::env(UWD_ROOT_DIR)/flow/scripts/unique_names.tcl
