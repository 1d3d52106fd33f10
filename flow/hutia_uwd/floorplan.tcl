# ============================================================================
# floorplan.tcl  --  starting utilization of the fixed top outline
# ============================================================================

# The outline is fixed in config.mk (DIE_AREA, CORE_AREA), derived once in
# the specification's floorplan section from the frozen netlist, so that a
# netlist change moves neither the outline nor the pins and macros. This
# hook reports the utilization that the netlist gives in that core, with the
# scan swap (3.84 um more on every flop) and a tie cell for every tied pin
# counted, as the flow reports it at the first placement: standard cells,
# the eight SRAMs and the four tiles over the core.

source $::env(UWD_ROOT_DIR)/flow/uwd_tile/scan_map.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    if {[dict exists $::scan_map [$master getName]]} {
        set master [$db findMaster [dict get $::scan_map [$master getName]]]
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]

    # Tie cells: one more for each load after the first
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            set net   [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            set cell_area [expr {$cell_area + ($loads - 1) * [master_area $master $dbu]}]
        }
    }
}

# Core from the fixed outline
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_w    [expr {$core_x1 - $core_x0}]
set core_h    [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_w * $core_h}]
puts [format "top outline: cells %.0f um2 with scan and ties, macros %.0f um2, core %.2f x %.2f um (%.0f um2), %.1f%% utilization" \
          $cell_area $macro_area $core_w $core_h $core_area \
          [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
