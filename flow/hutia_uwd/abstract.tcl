# ============================================================================
# abstract.tcl  --  top LEF and one corner's timing view
# ============================================================================

# One corner a session, so that each view keeps its own corner's clock to
# output. The SRAM and the tile are read by their views of the same corner;
# the SRAM's fast view is the kit's -55 C one.

set corner $::env(ABSTRACT_CORNER)
set cells {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set srams {
    slow RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    typ  RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    fast RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
}
read_liberty $::env(PLATFORM_DIR)/lib/[dict get $cells $corner]
read_liberty $::env(PLATFORM_DIR)/lib/[dict get $srams $corner]
read_liberty $::env(TILE_VIEWS)/uwd_tile_$corner.lib
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires, extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]

write_timing_model -library_name hutia_uwd_$corner $::env(ABSTRACT_DIR)/hutia_uwd_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/hutia_uwd.lef
}
