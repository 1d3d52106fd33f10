# ============================================================================
# grt.tcl  --  routing reserve, tile-edge buffers and diodes, hold repair
# ============================================================================

source $::env(UWD_TOP_DIR)/grt_layers.tcl

# The tile's abstract carries no antenna values, so a top net that crosses
# its edge can break the antenna rule inside the tile while the checker
# passes. Each tile input gets a diode just outside the tile, at the pin, and
# each gate that a tile output drives gets one beside it.
#
# With the diode alone, sign-off, which reads the layout back from DEF,
# still found 336 and 519 on Metal3 (limit 200) at two profile inputs fed
# by 400 um wires, where the flow's own check, which sees those pins reached
# on Metal4, found none. So each tile input is also driven by a buffer of
# its own beside the pin: the net into the tile is a few microns long, and
# the long wire ends on a cell's gate, which the flow repairs.

set db     [ord::get_db]
set block  [ord::get_db_block]
set diode  [$db findMaster sg13g2_antennanp]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer [$db findMaster sg13g2_buf_2]
set count  0
set inputs 0

proc add_buffer {block master name iterm x y} {
    set source [$iterm getNet]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block $name]
    [$inst findITerm A] connect $source
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $net
}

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
            set net [add_buffer $block $buffer "tile_input_[incr inputs]" $iterm $x [expr {$top + 2 * $row_h}]]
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
puts "antennas: $inputs buffers and $count diodes at the tiles' edges"

global_connect
detailed_placement
check_placement

# The stage's repair after global routing pads only the ends that miss the
# hold margin: by default it also padded ends that met it, 1,637 hold cells
# where no end missed (run top-w24-closure, cell classes).
rename ::repair_timing_helper ::uwd_repair_timing_stock
proc ::repair_timing_helper {args} { ::uwd_repair_timing_stock -hold_missed_only {*}$args }
