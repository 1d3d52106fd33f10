# ============================================================================
# ties.tcl  --  one tie cell for up to eight loads that lie together
# ============================================================================

# The floorplan's tie repair gives every tied pin a tie cell of its own:
# 3,316 of them at release 1.1's floorplan. Placement repair then shared
# those of the registers' RESET_B pins, eight a cell, but left each of the
# 1,648 tied pins of the SRAMs (BIST inputs, the delay settings) its own
# cell. After the final global placement, the loads of each kind of tie
# (high, low) are cut by location into groups of at most 8, the library's
# fan-out limit, the pins of one SRAM apart from those of another and from
# the standard cells; one tie cell at the group's centre drives each group
# and the others go. Detailed placement legalises the moved cells.

namespace eval ::uwd_ties {

    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
    set fanout 8

    # The tie cells of one master, and their loads {iterm x y owner} by
    # owner: the macro whose pin it is, or "" for standard cells. Ties on a
    # port's net stay as they are.
    proc collect {master} {
        variable block
        set loads [dict create]
        set ties {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net eq ""} continue
            if {[llength [$net getBTerms]] > 0} continue
            set pins {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                # A macro's pin sits at its own place on the macro's edge
                if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                    lassign [$iterm getAvgXY] found x y
                    set owner [[$iterm getInst] getName]
                } else {
                    lassign [[$iterm getInst] getLocation] x y
                    set owner ""
                }
                lappend pins [list $iterm $x $y $owner]
            }
            lappend ties $inst
            foreach pin $pins { dict lappend loads [lindex $pin 3] $pin }
        }
        list $ties $loads
    }

    # Cuts a list of {iterm x y owner} across its longer side until each part
    # holds at most fanout loads.
    proc split_groups {loads} {
        variable fanout
        if {[llength $loads] <= $fanout} { return [list $loads] }
        set xs [lmap item $loads { lindex $item 1 }]
        set ys [lmap item $loads { lindex $item 2 }]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
        # Parts of whole groups of eight, so that few groups run short
        set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
        set cut [expr {(($groups + 1) / 2) * $fanout}]
        concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]]] [split_groups [lrange $sorted $cut end]]
    }

    proc on_site {x y} {
        variable core
        variable row_h
        variable site_w
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
        list $x $y
    }

    foreach master {sg13g2_tiehi sg13g2_tielo} {
        lassign [collect $master] ties loads
        if {![llength $ties]} continue
        set groups {}
        set count 0
        dict for {owner pins} $loads {
            lappend groups {*}[split_groups $pins]
            incr count [llength $pins]
        }
        set old_nets {}
        foreach tie $ties {
            foreach iterm [$tie getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { lappend old_nets [$iterm getNet] }
            }
        }
        set spare $ties
        set index 0
        foreach group $groups {
            # A tie cell of the kind moves to the group's centre and drives it
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set tie [lindex $spare 0]
            set spare [lrange $spare 1 end]
            set output ""
            foreach iterm [$tie getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set output $iterm }
            }
            set net [odb::dbNet_create $block ${master}_group_$index]
            $output disconnect
            $output connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            $tie setLocation {*}[on_site $x $y]
            $tie setPlacementStatus PLACED
            # Placement repair would give each macro pin its own tie again
            # (1,435 cells); a tie net carries no timing.
            if {[lindex $group 0 3] ne ""} { $net setDoNotTouch 1 }
            incr index
        }
        # Tie cells left without loads go, then the nets that the
        # regrouping emptied
        set removed 0
        foreach tie $spare {
            odb::dbInst_destroy $tie
            incr removed
        }
        foreach net $old_nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        puts [format "ties: %s, %d loads on %d cells (%d removed)" $master $count [llength $groups] $removed]
    }
}
