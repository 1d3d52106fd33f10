# ============================================================================
# floorplan.tcl  --  starting utilization of the fixed tile outline
# ============================================================================

# The outline is fixed in config.mk (DIE_AREA, CORE_AREA), derived once in
# the specification's floorplan section from the frozen netlist, so that a
# netlist change moves neither the outline nor the tile's abstract. This
# hook reports the utilization that the netlist gives in that core, with the
# cells that the floorplan stage adds counted: the scan swap adds 3.84 um to
# every flop (about 11% of the area), and the flow gives every tied pin a
# tie cell of its own (every flop's unused reset, about 6%).

source $::env(UWD_TILE_DIR)/scan_map.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_map [$master getName]]} {
        set master [$db findMaster [dict get $::scan_map [$master getName]]]
    }
    set area [expr {$area + [master_area $master $dbu]}]

    # Tie cells: one more for each load after the first
    if {[string match sg13g2_tie* [$master getName]]} {
        set net   [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set net [$iterm getNet] }
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set area  [expr {$area + ($loads - 1) * [master_area $master $dbu]}]
    }
}

# Core from the fixed outline
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_w    [expr {$core_x1 - $core_x0}]
set core_h    [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_w * $core_h}]
puts [format "tile outline: %.0f um2 of cells with scan and ties, core %.2f x %.2f um, %.1f%% utilization" \
          $area $core_w $core_h \
          [expr {100.0 * $area / $core_area}]]
