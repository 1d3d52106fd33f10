# ============================================================================
# timing.tcl  --  slow-corner setup of a tile stage, worst paths
# ============================================================================

# Slow corner alone, the functional sign-off constraints with their 5%
# derates, placement or global-route wires as the stage has them.
# After the tree, the port budgets count from the registers' mean arrival.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# Extracted wires once routed, else the global routes, else placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
set ::clock_tree_built $::env(TIMING_TREE)
read_sdc $::env(TIMING_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3
