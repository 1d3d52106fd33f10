# ============================================================================
# abstract.tcl  --  tile LEF and one corner's timing view
# ============================================================================

# One corner a session: with several corners loaded the fast view takes the
# slow corner's clock to output, which hides hold misses at the top. The
# constraints come without their driving cells, which would count into
# every arc.

set corner $::env(ABSTRACT_CORNER)
set libraries {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
read_liberty $::env(PLATFORM_DIR)/lib/[dict get $libraries $corner]
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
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

# A built tree's latency belongs in the view, which the top balances against.
if {$::env(ABSTRACT_TREE)} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name uwd_tile_$corner $::env(ABSTRACT_DIR)/uwd_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/uwd_tile.lef
}
