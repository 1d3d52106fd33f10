# ============================================================================
# floorplan.tcl  --  top outline from the netlist, macros and scan
# ============================================================================

# Utilization counts the standard cells, the eight SRAMs and the four tiles
# over the core, as the flow reports it at the first placement. The stock
# sizing sees the netlist before the scan swap (3.84 um more on every flop)
# and before every tied pin gets its own tie cell, so the outline is derived
# here with both counted.

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)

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

# Core snapped to whole sites and rows
set site      [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_w    [expr {double([$site getWidth]) / $dbu}]
set row_h     [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_w    [expr {sqrt($core_area / $aspect)}]
set sites     [expr {int(round($core_w / $site_w))}]
set rows      [expr {int(round($core_w * $aspect / $row_h))}]
set core_w    [expr {$sites * $site_w}]
set core_h    [expr {$rows * $row_h}]
set margin_x  [expr {ceil($margin / $site_w) * $site_w}]
set margin_y  [expr {ceil($margin / $row_h) * $row_h}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $core_w}] [expr {2 * $margin_y + $core_h}]]
unset ::env(CORE_UTILIZATION)

puts [format "top outline: cells %.0f um2 with scan and ties, macros %.0f um2, core %.2f x %.2f um (%.0f um2), %d rows of %d sites" \
          $cell_area $macro_area $core_w $core_h [expr {$core_w * $core_h}] $rows $sites]
