# ============================================================================
# banks.tcl  --  registers fixed at the SRAM rows and tile ports
# ============================================================================

# The SRAM's clock to read data takes 5.2 ns of the 7.5 ns cycle at the slow
# corner, so each read data pin is registered next to it: the register that
# a DOUT pin drives is fixed in the first two free rows of the bank channel,
# under its pin, bits alternating between the rows. The 8:1 select and the
# rest of the channel logic are placed around them.

namespace eval ::uwd_banks {

    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set rows  [$block getRows]
    set site_w [[[lindex $rows 0] getSite] getWidth]
    set row_h  [[[lindex $rows 0] getSite] getHeight]

    # Pitch of the stronger scan flop, so that repair can upsize in place
    set flop_w [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]

    # Rows of the channel beside an SRAM's pin edge, nearest first
    proc channel_rows {sram} {
        variable rows
        set box [$sram getBBox]
        set found {}
        foreach row $rows {
            set rbox [$row getBBox]
            if {[$rbox xMin] > [$box xMin] || [$rbox xMax] < [$box xMax]} continue
            if {[$sram getOrient] eq "MX"} {
                if {[$rbox yMin] < [$box yMax]} continue
                lappend found [list [expr {[$rbox yMin] - [$box yMax]}] $row]
            } else {
                if {[$rbox yMax] > [$box yMin]} continue
                lappend found [list [expr {[$box yMin] - [$rbox yMax]}] $row]
            }
        }
        lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
    }

    # The register whose data pin a net reaches directly
    proc register_on {net} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} { return $inst }
        }
        return ""
    }

    set fixed 0
    foreach sram [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue

        # Rows free of the SRAM's pin keep-out: any blockage over a row skips it
        set free {}
        foreach row [channel_rows $sram] {
            set rbox [$row getBBox]
            set blocked 0
            foreach blockage [$block getBlockages] {
                set bbox [$blockage getBBox]
                if {[$blockage isSoft]} continue
                if {[$bbox yMin] < [$rbox yMax] && [$bbox yMax] > [$rbox yMin] &&
                    [$bbox xMin] < [[$sram getBBox] xMax] && [$bbox xMax] > [[$sram getBBox] xMin]} {
                    set blocked 1
                }
            }
            if {!$blocked} { lappend free $row }
            if {[llength $free] == 2} break
        }

        # Data pins west to east
        set pins {}
        foreach iterm [$sram getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set register [register_on $net]
            if {$register eq ""} continue
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $x $register]
        }
        set pins [lsort -integer -index 0 $pins]

        set next(0) [[$sram getBBox] xMin]
        set next(1) [[$sram getBBox] xMin]
        set index 0
        foreach entry $pins {
            lassign $entry x register
            set lane [expr {$index % 2}]
            set row  [lindex $free $lane]
            set x    [expr {max($x - $flop_w / 2, $next($lane))}]
            set x    [expr {[$core xMin] + (($x - [$core xMin] + $site_w - 1) / $site_w) * $site_w}]
            $register setOrient [$row getOrient]
            $register setLocation $x [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            set next($lane) [expr {$x + $flop_w}]
            incr index
            incr fixed
        }
    }
    puts "banks: $fixed bank registers fixed at their SRAM pins"

    # ------------------------------------------------------------- write word
    # The write word register drives the data pins of all eight SRAMs, so
    # each of its bits crosses the lower SRAM row through a gap. Left to the
    # placer it sits beside the write queue under the western gap, which the
    # read select's word and the write address also take, and that gap
    # overflows. Repair's buffer trees for its eight loads also cross the
    # row up to three times a bit. Its bits are fixed in two blocks in the
    # band, below the mouths of the western and eastern gaps,
    # UWD_WRITE_WEST_BITS of them west; the middle gap is left to the read
    # word. Each bit drives its SRAM pins through a buffer fixed in the
    # channel above its gap, so that it crosses the row once.
    set lower {}
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$inst getOrient] eq "MX"} {
            lappend lower [list [[$inst getBBox] xMin] $inst]
        }
    }
    set lower [lmap entry [lsort -integer -index 0 $lower] { lindex $entry 1 }]
    proc gap_x {west east} { expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2} }
    set gap(west) [gap_x [lindex $lower 0] [lindex $lower 1]]
    set gap(east) [gap_x [lindex $lower end-1] [lindex $lower end]]
    set row_top [expr {[[[lindex $lower 0] getBBox] yMin] - 8 * $row_h}]

    # Registers in the order of their SRAM data pins
    set word {}
    foreach iterm [[lindex $lower 0] getITerms] {
        if {![string match A_DIN* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            set inst [$driver getInst]
            if {[$driver getIoType] eq "OUTPUT" && [[$inst getMaster] isSequential]} {
                lassign [$iterm getAvgXY] found x y
                lappend word [list $x $inst]
            }
        }
    }
    set word [lmap entry [lsort -integer -index 0 $word] { lindex $entry 1 }]
    set west_bits $::env(UWD_WRITE_WEST_BITS)

    # Eight to a row, rows downward from the mouth
    proc place_block {registers centre} {
        variable core
        variable rows
        variable site_w
        variable flop_w
        variable row_top
        set per_row 8
        set left [expr {$centre - $per_row * $flop_w / 2}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_w) * $site_w}]
        set band_rows {}
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMax] <= $row_top && [$box xMin] <= $left && [$box xMax] >= $left + $per_row * $flop_w} {
                lappend band_rows [list [$box yMin] $row]
            }
        }
        set band_rows [lmap entry [lsort -integer -decreasing -index 0 $band_rows] { lindex $entry 1 }]
        set index 0
        foreach register $registers {
            set row [lindex $band_rows [expr {$index / $per_row}]]
            $register setOrient [$row getOrient]
            $register setLocation [expr {$left + ($index % $per_row) * $flop_w}] [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            incr index
        }
    }
    place_block [lrange $word 0 [expr {$west_bits - 1}]] $gap(west)
    place_block [lrange $word $west_bits end] $gap(east)

    # ------------------------------------------------------------- read word
    # The read word register takes the selected bank word from the channel
    # and drives the tiles' sample inputs. Fixed as a block under the
    # middle gap, its 64 data inputs cross the row there and nowhere else.
    set read_word {}
    foreach tile [$block getInsts] {
        if {[[$tile getMaster] getName] ne "uwd_tile"} continue
        foreach iterm [$tile getITerms] {
            if {![string match in_sample* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                set inst [$driver getInst]
                if {[$driver getIoType] eq "OUTPUT" && [[$inst getMaster] isSequential]} { lappend read_word $inst }
            }
        }
    }
    set read_word [lsort -unique $read_word]
    place_block $read_word [gap_x [lindex $lower 1] [lindex $lower 2]]

    # Channel rows over the gaps, above the pin keep-out and the two rows of
    # bank registers, nearest first
    set lower_top [[[lindex $lower 0] getBBox] yMax]
    set chan_rows {}
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] >= $lower_top + 4 * $row_h && [$box yMax] <= $lower_top + (2 + $::env(UWD_CHANNEL_ROWS)) * $row_h} {
            lappend chan_rows [list [$box yMin] $row]
        }
    }
    set chan_rows [lmap entry [lsort -integer -index 0 $chan_rows] { lindex $entry 1 }]

    set driver_cell [[ord::get_db] findMaster sg13g2_buf_8]
    set driver_w    [$driver_cell getWidth]
    proc channel_drivers {registers centre} {
        variable block
        variable core
        variable site_w
        variable chan_rows
        variable driver_cell
        variable driver_w
        set per_row [expr {([llength $registers] + [llength $chan_rows] - 1) / [llength $chan_rows]}]
        set left [expr {$centre - $per_row * $driver_w / 2}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_w) * $site_w}]
        set index 0
        foreach register $registers {
            set source [[$register findITerm Q] getNet]
            # Plain names, and the buffer apart from its net: a netlist
            # reader refuses a cell named like a wire.
            set name   "[regsub -all {[^A-Za-z0-9_]+} [$register getName] _]channel"
            set buffer [odb::dbInst_create $block $driver_cell ${name}_buffer]
            set net    [odb::dbNet_create $block $name]
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $net
            foreach iterm [$source getITerms] {
                if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            set row [lindex $chan_rows [expr {$index / $per_row}]]
            $buffer setOrient [$row getOrient]
            $buffer setLocation [expr {$left + ($index % $per_row) * $driver_w}] [[$row getBBox] yMin]
            $buffer setPlacementStatus FIRM
            $buffer setDoNotTouch 1
            incr index
        }
    }
    channel_drivers [lrange $word 0 [expr {$west_bits - 1}]] $gap(west)
    channel_drivers [lrange $word $west_bits end] $gap(east)
    puts "banks: [llength $word] write word registers and channel drivers fixed, $west_bits at the western gap"
    puts "banks: [llength $read_word] read word registers fixed under the middle gap"

    # ------------------------------------------------------------- landing
    # Each tile's output registers stand above its output ports, in the
    # band's first rows, in the order of the ports. Left to the placer, the
    # four tiles' sets gathered over the middle two tiles, and the band's
    # south edge ran out of horizontal tracks.
    set landed 0
    foreach tile [$block getInsts] {
        if {[[$tile getMaster] getName] ne "uwd_tile"} continue
        set top [[$tile getBBox] yMax]
        set landing {}
        foreach iterm [$tile getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            if {![string match out_* [[$iterm getMTerm] getName]]} continue
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend landing [list $x $inst]
                }
            }
        }
        if {[llength $landing] == 0} continue
        set landing [lsort -integer -index 0 $landing]

        # Rows from the tile's edge up, as wide as the tile's output ports
        set low  [lindex $landing 0 0]
        set high [expr {max([lindex $landing end 0], $low + 8 * $flop_w)}]
        set per_row [expr {max(1, ($high - $low) / $flop_w)}]
        set left [expr {[$core xMin] + (($low - [$core xMin]) / $site_w) * $site_w}]
        set tile_rows {}
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] >= $top + $row_h && [$box xMin] <= $left && [$box xMax] >= $left + $per_row * $flop_w} {
                lappend tile_rows [list [$box yMin] $row]
            }
        }
        set tile_rows [lmap entry [lsort -integer -index 0 $tile_rows] { lindex $entry 1 }]
        set index 0
        foreach entry $landing {
            set register [lindex $entry 1]
            set row [lindex $tile_rows [expr {$index / $per_row}]]
            $register setOrient [$row getOrient]
            $register setLocation [expr {$left + ($index % $per_row) * $flop_w}] [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            incr index
            incr landed
        }
    }
    puts "banks: $landed landing registers fixed above their tiles' output ports"
}
