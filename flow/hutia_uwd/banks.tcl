# ============================================================================
# banks.tcl  --  bank registers at their SRAM's read data pins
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
}
