# ============================================================================
# macros.tcl  --  SRAM rows, bank channel and the row of tiles
# ============================================================================

# The SRAMs stand in two rows across the north core edge with their pin edges
# facing one bank channel: the upper row R0 (pins south), the lower row MX
# (pins north). The selected read word and the write fan-out cross the lower
# row through gaps between its SRAMs. If the core is narrower than four SRAMs
# and three gaps, the rows hold three each and the last two stand below the
# lower row, pins south to the band. The four tiles stand R0 along the south
# core edge, ports north, centred under the band.

# The flow may source this file inside a procedure; the helpers below read
# these values as globals.
global block dbu x0 y0 x1 y1 row_h grid

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0    [$core xMin]
set y0    [$core yMin]
set x1    [$core xMax]
set y1    [$core yMax]

proc um {value} { expr {int(round($value * $::dbu))} }

# Placements snap to the manufacturing grid's 5 nm and to whole rows
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set grid  [um 0.005]
proc on_grid {value} { expr {$value / $::grid * $::grid} }
proc on_row  {value} { expr {$::y0 + ($value - $::y0) / $::row_h * $::row_h} }

# ------------------------------------------------------------- find macros
# Banks and tiles in index order, west to east
proc by_index {insts} {
    set keyed {}
    foreach inst $insts {
        set digits [regexp -all -inline {\d+} [$inst getName]]
        lappend keyed [list [lindex $digits 0] $inst]
    }
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch -glob [$master getName] {
        RM_IHPSG13_* { lappend srams $inst }
        uwd_tile     { lappend tiles $inst }
    }
}
set srams [by_index $srams]
set tiles [by_index $tiles]
if {[llength $srams] != 8 || [llength $tiles] != 4} {
    error "macros: expected 8 SRAMs and 4 tiles, found [llength $srams] and [llength $tiles]"
}

set sram_w [[[lindex $srams 0] getMaster] getWidth]
set sram_h [[[lindex $srams 0] getMaster] getHeight]
set tile_w [[[lindex $tiles 0] getMaster] getWidth]
set tile_h [[[lindex $tiles 0] getMaster] getHeight]

set channel [um $::env(UWD_BANK_CHANNEL)]
set gap_min [um $::env(UWD_ROW_GAP_MIN)]
set core_w  [expr {$x1 - $x0}]

proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [on_grid $x] [on_grid $y]
    $inst setPlacementStatus FIRM
}

proc blockage {xa ya xb yb {soft 0}} {
    set box [odb::dbBlockage_create $::block $xa $ya $xb $yb]
    if {$soft} { $box setSoft }
    return $box
}

# ------------------------------------------------------------- SRAM rows
# Upper row flush with the north edge; the lower row one channel below it.
set upper_y [on_row [expr {$y1 - $sram_h}]]
set lower_y [on_row [expr {$upper_y - $channel - $sram_h}]]

if {$core_w >= 4 * $sram_w + 3 * $gap_min} {
    set per_row 4
} else {
    set per_row 3
}
set gap [expr {($core_w - $per_row * $sram_w) / ($per_row - 1)}]

set column 0
foreach inst [lrange $srams 0 [expr {$per_row - 1}]] {
    place_macro $inst [expr {$x0 + $column * ($sram_w + $gap)}] $upper_y R0
    incr column
}
set column 0
foreach inst [lrange $srams $per_row [expr {2 * $per_row - 1}]] {
    place_macro $inst [expr {$x0 + $column * ($sram_w + $gap)}] $lower_y MX
    incr column
}

# Rows of three: the last two below the lower row, pins south, centred
set band_top $lower_y
if {$per_row == 3} {
    set third_y  [on_row [expr {$lower_y - $channel - $sram_h}]]
    set third_x  [expr {$x0 + ($core_w - 2 * $sram_w - $gap) / 2}]
    place_macro [lindex $srams 6] $third_x $third_y R0
    place_macro [lindex $srams 7] [expr {$third_x + $sram_w + $gap}] $third_y R0
    set band_top $third_y
}

# ------------------------------------------------------------- keep-outs
# The gaps of the lower row carry the crossing wires: no cells in them. Below
# each gap, the first rows of the band are kept thin so that logic does not
# choke the gap's mouth. Two rows along every SRAM pin edge stay free for the
# router's pin access.
set pin_keepout [expr {2 * $row_h}]
set mouth       [expr {8 * $row_h}]
for {set column 0} {$column < $per_row - 1} {incr column} {
    set gx0 [expr {$x0 + ($column + 1) * $sram_w + $column * $gap}]
    set gx1 [expr {$gx0 + $gap}]
    blockage $gx0 $lower_y $gx1 [expr {$lower_y + $sram_h}]
    blockage $gx0 [expr {$lower_y - $mouth}] $gx1 $lower_y 1
}
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        blockage [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_keepout}]
    } else {
        blockage [$box xMin] [expr {[$box yMin] - $pin_keepout}] [$box xMax] [$box yMin]
    }
}

# The channel holds cells only in strips along both pin edges: the bank
# registers, the select and the SRAM input drivers. Its middle is left to
# the wires that run along it, and no other logic settles there to cross
# the lower row.
set strip [expr {$::env(UWD_CHANNEL_ROWS) * $row_h}]
blockage $x0 [expr {$lower_y + $sram_h + $pin_keepout + $strip}] \
         $x1 [expr {$upper_y - $pin_keepout - $strip}]

# ------------------------------------------------------------- tiles
set tile_gap  [um $::env(UWD_TILE_GAP)]
set row_w     [expr {4 * $tile_w + 3 * $tile_gap}]
set tile_x    [expr {$x0 + ($core_w - $row_w) / 2}]
foreach inst $tiles {
    place_macro $inst $tile_x $y0 R0
    set tile_x [expr {$tile_x + $tile_w + $tile_gap}]
}

# The channels between tiles reach the band only at their north ends: no
# cells in them.
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    blockage [[$west getBBox] xMax] $y0 [[$east getBBox] xMin] [expr {$y0 + $tile_h}]
}

puts [format "macros: SRAM rows of %d, gaps %.1f um, channel %.1f um, band %.1f um high, tiles %.1f um apart" \
          $per_row [expr {double($gap) / $dbu}] [expr {double($channel) / $dbu}] \
          [expr {double($band_top - $y0 - $tile_h) / $dbu}] [expr {double($tile_gap) / $dbu}]]
