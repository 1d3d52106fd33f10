# ============================================================================
# handoff_views.tcl  --  the routed top's timing view of one corner, and its LEF
# ============================================================================

# One corner a session: with several corners loaded, the fast view takes the
# slow corner's clock to output, which hides hold misses at the next level.
# The constraints come without their driving cells, which would count into
# every arc. The wires are the corner's hand-off SPEF, max RC at slow and min
# RC at fast, so that the view and the parasitics handed off agree. The SRAM
# and the tile are read by their views of the same corner; the SRAM's fast
# view is the kit's -55 C one. The LEF is written once, in the slow session.

set corner $::env(VIEW_CORNER)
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
if {![dict exists $cells $corner]} { error "handoff views: no corner $corner" }

set libraries [list $::env(PLATFORM_DIR)/lib/[dict get $cells $corner] \
                    $::env(PLATFORM_DIR)/lib/[dict get $srams $corner] \
                    $::env(VIEW_TILE_VIEWS)/uwd_tile_$corner.lib]
foreach path [concat $libraries [list $::env(VIEW_ODB) $::env(VIEW_SDC) $::env(VIEW_SPEF)]] {
    if {![file isfile $path]} { error "handoff views: no file $path" }
}

foreach library $libraries { read_liberty $library }
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The SDC's loads are in, so the parasitics are read once, after it.
read_spef $::env(VIEW_SPEF)

# Every driver of a loaded net has parasitics from the file.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} { lappend missing $name; continue }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "handoff views: [llength $missing] loaded nets lack parasitics, first [lrange $missing 0 4]"
}

write_timing_model -library_name hutia_uwd_$corner -cell_name hutia_uwd $::env(VIEW_LIB)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "handoff views: $corner written"
