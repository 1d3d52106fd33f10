# ============================================================================
# grt.tcl  --  tile-edge diodes before global routing
# ============================================================================

# The tile's abstract carries no antenna values, so a top net that crosses
# its edge can break the antenna rule inside the tile while the checker
# passes. Each tile input gets a diode just outside the tile, at the pin, and
# each gate that a tile output drives gets one beside it.

set db     [ord::get_db]
set block  [ord::get_db_block]
set diode  [$db findMaster sg13g2_antennanp]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set count  0

proc add_diode {block diode name net x y} {
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "uwd_tile"} continue
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            add_diode $block $diode "tile_antenna_[incr count]" $net $x [expr {$top + $row_h}]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT" || [[$load getInst] getMaster] eq [$inst getMaster]} continue
                set box [[$load getInst] getBBox]
                add_diode $block $diode "tile_antenna_[incr count]" $net [$box xMax] [$box yMin]
            }
        }
    }
}
puts "antennas: $count diodes at the tiles' edges"

global_connect
detailed_placement
check_placement
