# ============================================================================
# floorplan.tcl  --  tile outline from the netlist with scan counted
# ============================================================================

# The core is sized for the cells that the floorplan stage adds: the scan
# swap adds 3.84 um to every flop (about 11% of the area), and the flow gives
# every tied pin a tie cell of its own (every flop's unused reset, about 6%).
# The stock sizing by utilization sees neither, so an explicit outline
# replaces it.

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)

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

# Core snapped to whole sites and rows
set site       [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_w     [expr {double([$site getWidth]) / $dbu}]
set row_h      [expr {double([$site getHeight]) / $dbu}]
set core_area  [expr {$area / $utilization}]
set core_w     [expr {sqrt($core_area / $aspect)}]
set sites      [expr {int(round($core_w / $site_w))}]
set rows       [expr {int(round($core_w * $aspect / $row_h))}]
set core_w     [expr {$sites * $site_w}]
set core_h     [expr {$rows * $row_h}]
set margin_x   [expr {ceil($margin / $site_w) * $site_w}]
set margin_y   [expr {ceil($margin / $row_h) * $row_h}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $core_w}] [expr {2 * $margin_y + $core_h}]]
unset ::env(CORE_UTILIZATION)

puts [format "tile outline: %.0f um2 of cells with scan and ties, core %.2f x %.2f um, %d rows of %d sites" \
          $area $core_w $core_h $rows $sites]
