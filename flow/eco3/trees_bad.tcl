# ============================================================================
# trees_bad.tcl  --  a bad input of the eco3 trees check: a spare buffer on
#                    the reset tree that drives 9 loads
# ============================================================================

# Sourced after the database is read and before flow/eco3/trees.tcl, which
# must then fail. The first spare_* buffer behind reset_tree_root (by name)
# gets the reset sinks nearest to it, taken from the tree's other nets, until
# its net drives one load more than the trees' limit of 8. The nets keep
# their dont_touch marks, so that the load count is the only fault. A layout
# without such a buffer cannot give the bad input, and the script stops.

namespace eval ::uwd_eco3_trees_bad {
    set block [ord::get_db_block]
    # One load over the limit that static_trees.tcl sets (Liberty's fan-out)
    set loads_wanted 9

    proc is_buffer {inst} { regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName] }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getNet] }
        }
        return NULL
    }

    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc inputs {net} {
        lsearch -all -inline -exact -index 1 [lmap iterm [$net getITerms] { list $iterm [$iterm getIoType] }] INPUT
    }

    # Connect or disconnect on a dont_touch net, keeping its mark
    proc with_net_free {net script} {
        set mark [$net isDoNotTouch]
        $net setDoNotTouch 0
        uplevel 1 $script
        $net setDoNotTouch $mark
    }

    set root [$block findInst reset_tree_root]
    if {$root eq "NULL"} { error "eco3 trees bad input: no reset_tree_root" }
    # The tree's buffers and nets behind the root, and its sinks by net
    set spares {}
    set sinks {}
    set todo [list [output_net $root]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach entry [inputs $net] {
            set iterm [lindex $entry 0]
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                if {[string match spare_* [$inst getName]]} { lappend spares $inst }
                lappend todo [output_net $inst]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks [list $iterm $net]
            }
        }
    }
    if {![llength $spares]} { error "eco3 trees bad input: no spare buffer behind reset_tree_root" }
    set spare [lindex [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] 0]
    set target [output_net $spare]
    set have [llength [inputs $target]]
    lassign [centre $spare] sx sy
    set ranked {}
    foreach entry $sinks {
        lassign $entry iterm net
        if {$net eq $target} continue
        lassign [centre [$iterm getInst]] x y
        lappend ranked [list [expr {abs($x - $sx) + abs($y - $sy)}] $iterm $net]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set moved 0
    foreach entry [lrange $ranked 0 [expr {$loads_wanted - $have - 1}]] {
        lassign $entry distance iterm net
        with_net_free $net { $iterm disconnect }
        with_net_free $target { $iterm connect $target }
        incr moved
    }
    set now [llength [inputs $target]]
    if {$now != $loads_wanted} {
        error "eco3 trees bad input: [$target getName] drives $now loads, not $loads_wanted"
    }
    puts "eco3 trees bad input: $moved reset sinks moved onto [$target getName] of [$spare getName]: $now loads"
}
