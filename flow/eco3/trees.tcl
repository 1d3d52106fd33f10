# ============================================================================
# trees.tcl  --  the clk reset, scan_en and clk trees of the metal-only
#                revision, with the spare buffers that it puts on them
# ============================================================================

# Revision 0x03 (architecture, Release 1.5) may take a spare buffer
# (spare_<cluster>_buf_reset, _buf_scan_en, _buf_clock) onto a full leaf of
# a tree, where it takes over the leaf's nearest sink and drives that sink
# and a new flop. The placed trees' own check, flow/hutia_uwd/static_trees.tcl,
# stops on such a buffer as foreign, and it cannot change: it is an input of
# the frozen top flow's placement stamp, and one byte more rebuilds the whole
# top. So this check stands apart. It loads that file's procedures and
# settings (everything before its main section, unchanged) and walks each
# tree as that check does, with spare_* buffers taken as tree cells:
#   reset_tree, scan_en_tree  every net, the spares' included, at most 8
#       loads, dont_touch (but for nets to macro pins) and within the
#       timer's slew and capacitance limits, as static_trees.tcl holds them;
#       each spare buffer's net on a line of its own, checked alone
#   clk  no other check of the project holds clk's network to fan-out, slew
#       or capacitance (the flat timing and the clock latency report give
#       arrivals and skew), so each spare cell on it is held here to the
#       same rules: its net at most 8 loads, within the slew and capacitance
#       limits with propagated clocks, and dont_touch where the net that it
#       is put on is
# With ECO3_USED, the used-spare list (read as scripts/used_spares.py reads
# it), each spare buffer on a tree is listed with the tree's use
# (tree_reset, tree_scan_en, tree_clock), a spare cell of another kind on
# clk's network is listed at all, and each cell of those uses stands on its
# tree. The layout script that sources this file has read the Liberty, the
# database, the flow's constraints and the kit's RC settings. Every line
# starts 'eco3 trees:'; the check ends with 'eco3 trees: pass' or stops with
# an error.

# ------------------------------------------------------------- the placed trees' procedures
set static_trees [file join $::env(UWD_ROOT_DIR) flow hutia_uwd static_trees.tcl]
set file [open $static_trees]
set text [read $file]
close $file
set marker "\n    # ------------------------------------------------------------- main\n"
set at [string first $marker $text]
if {$at < 0 || [string first $marker $text [expr {$at + 1}]] >= 0} {
    error "eco3 trees: $static_trees has not one main section to stop before"
}
uplevel #0 "[string range $text 0 $at]\n\}"
unset text

namespace eval ::uwd_eco3_trees {
    namespace path ::uwd_static_trees

    variable block [ord::get_db_block]
    variable problems {}
    variable used {}

    proc fail {tree text} {
        variable problems
        lappend problems [list $tree $text]
    }

    proc is_spare {inst} { string match spare_* [$inst getName] }

    proc master_of {inst} { [$inst getMaster] getName }

    proc load_count {net} {
        llength [lsearch -all -exact [lmap iterm [$net getITerms] { $iterm getIoType }] INPUT]
    }

    # The used-spare list: cell -> use. Cell, master, cluster, role and use
    # by tabs (by spaces in a line without a tab), then a note; # comments.
    proc read_used {path} {
        if {![file isfile $path]} { error "eco3 trees: no used-spare list $path" }
        set file [open $path]
        set found {}
        set number 0
        foreach line [split [read $file] \n] {
            incr number
            set line [string trimright $line \r]
            if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} continue
            set fields [expr {[string first \t $line] >= 0 ? [lmap field [split $line \t] { string trim $field }] : [regexp -all -inline {\S+} $line]}]
            if {[llength $fields] < 5 || "" in [lrange $fields 0 4]} { error "eco3 trees: unparsed line $number of $path: $line" }
            dict set found [lindex $fields 0] [lindex $fields 4]
        }
        close $file
        if {![dict size $found]} { error "eco3 trees: $path names no spare cell" }
        return $found
    }

    # A spare cell found on a tree: listed with the tree's use (buffers), or at all
    proc listed {tree inst use} {
        variable used
        if {![dict size $used]} return
        set name [$inst getName]
        if {![dict exists $used $name]} {
            fail $tree "spare $name ([master_of $inst]) is not in the used list"
        } elseif {[is_buffer $inst] && [dict get $used $name] ne $use} {
            fail $tree "spare $name is listed as [dict get $used $name], not $use"
        }
    }

    # Slew and capacitance of one net against the timer's limits:
    # {slew limit cap limit}; a limit not met is a problem of the tree
    proc held {tree net} {
        set found [limits $net]
        lassign [dict get $found slew] slew_limit slew slack verdict
        if {$verdict ne "MET"} { fail $tree "slew $slew ns over $slew_limit ns on [$net getName]" }
        lassign [dict get $found cap] cap_limit cap slack verdict
        if {$verdict ne "MET"} { fail $tree "capacitance $cap pF over $cap_limit pF on [$net getName]" }
        list $slew $slew_limit $cap $cap_limit
    }

    # The net of a spare cell put on the tree net in: loads, limits, dont_touch
    proc spare_net {tree inst in held_as} {
        variable ::uwd_static_trees::fanout
        set net [[driver_of_inst $inst] getNet]
        set kind [expr {[is_buffer $inst] ? "buffer" : "cell"}]
        if {$net eq "NULL"} {
            fail $tree "spare $kind [$inst getName]: its output is on no net"
            return
        }
        set loads [load_count $net]
        if {$loads > $fanout} {
            fail $tree "spare $kind [$inst getName]: net [$net getName] drives $loads loads, more than $fanout"
        }
        if {$held_as eq "dont_touch" && ![$net isDoNotTouch] && ![may_be_free $net]} {
            fail $tree "spare $kind [$inst getName]: net [$net getName] is not dont_touch"
        }
        if {$held_as eq "as its input" && [$in isDoNotTouch] && ![$net isDoNotTouch]} {
            fail $tree "spare $kind [$inst getName]: net [$net getName] is not dont_touch, as [$in getName] is"
        }
        lassign [held $tree $net] slew slew_limit cap cap_limit
        puts [format "eco3 trees: %s: spare %s (%s) on %s: net %s, %d loads, load slew %.3f ns (limit %s ns), %.4f pF (limit %s pF), %s" \
                  $tree [$inst getName] [master_of $inst] [$in getName] [$net getName] $loads \
                  [load_slew $net] $slew_limit $cap $cap_limit [expr {[$net isDoNotTouch] ? "dont_touch" : "not dont_touch"}]]
    }

    # ------------------------------------------------------------- reset and scan_en
    # The tree behind its root as static_trees.tcl walks it, spare buffers
    # taken as tree cells
    proc walk {prefix} {
        variable block
        set root [$block findInst ${prefix}_root]
        if {$root eq "NULL"} { error "eco3 trees: no ${prefix}_root" }
        set source [[$root findITerm A] getNet]
        set cells {}
        set spares {}
        set foreign {}
        set allowed {}
        set nets [list $source]
        set sinks {}
        set todo [list $source]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[is_diode $inst]} continue
                if {![is_buffer $inst] && ![tool_made $name]} { lappend sinks $iterm; continue }
                set out [[driver_of_inst $inst] getNet]
                if {[is_buffer $inst] && [string match ${prefix}_* $name]} {
                    lappend cells $inst
                    lappend nets $out
                } elseif {[is_buffer $inst] && [is_spare $inst]} {
                    lappend spares $inst
                    lappend nets $out
                } elseif {[is_buffer $inst] && [allowed $name]} {
                    lappend allowed $inst
                } else {
                    lappend foreign "$name ([master_of $inst]) on [$net getName]"
                }
                lappend todo $out
            }
        }
        list $source $cells $nets $sinks $foreign $allowed $spares
    }

    # static_trees.tcl's check of one tree, its spare buffers' nets apart
    proc check_tree {prefix use} {
        variable ::uwd_static_trees::fanout
        variable ::uwd_static_trees::dbu
        variable used
        lassign [walk $prefix] source cells nets sinks foreign allowed spares
        foreach entry $foreign { fail $prefix "foreign buffer $entry" }
        set spare_nets [lmap inst $spares { [driver_of_inst $inst] getNet }]

        set by_size {}
        foreach inst $cells { dict incr by_size [master_of $inst] }
        set longest {}
        set levels {}
        set repeaters 0
        set worst_slew {0.0 ""}
        set worst_cap {}
        set held 0
        set free 0
        foreach net $nets {
            set slew [load_slew $net]
            if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $net] }
            if {$net in $spare_nets} continue
            set loads [load_count $net]
            if {$loads > $fanout} { fail $prefix "[$net getName] drives $loads loads" }
            if {[$net isDoNotTouch]} {
                incr held
            } elseif {[may_be_free $net]} {
                incr free
            } else {
                fail $prefix "[$net getName] is not dont_touch"
            }
            # The source's driver (multiplexer or port) is not the tree's
            if {$net eq $source} continue
            set driver [driver_of $net]
            if {$driver eq ""} {
                fail $prefix "[$net getName] has no driver"
                continue
            }
            set name [[$driver getInst] getName]
            set level [level_of $prefix $name]
            if {$level ni $levels} { lappend levels $level }
            if {[regexp {_r\d+_\d+$} $name]} { incr repeaters }
            set wire [expr {double([mst_length [net_points $net]]) / $dbu}]
            if {![dict exists $longest $level] || $wire > [lindex [dict get $longest $level] 0]} {
                dict set longest $level [list $wire [$net getName]]
            }
            set cap [get_property [get_nets [$net getName]] capacitance]
            set master [master_of [$driver getInst]]
            if {![dict exists $worst_cap $master] || $cap > [lindex [dict get $worst_cap $master] 0]} {
                dict set worst_cap $master [list $cap $net]
            }
        }
        set level_count [llength [lsearch -all -regexp $levels {^\d+$}]]

        puts [format "eco3 trees: %s: %d sinks, %d buffer levels under the root, %d cells (%d repeaters), %d spare buffers, source %s" \
                  $prefix [llength $sinks] $level_count [llength $cells] $repeaters [llength $spares] [$source getName]]
        puts "eco3 trees: $prefix: buffers by size: [join [lmap {master count} [lsort -stride 2 $by_size] { string cat $master " " $count }] {, }]"
        foreach level [lsort -dictionary [dict keys $longest]] {
            lassign [dict get $longest $level] wire name
            puts [format "eco3 trees: %s: longest wire, level %s: %.0f um (%s)" $prefix $level $wire $name]
        }
        set hooks [lsort -unique [lmap inst $allowed { regsub {_\d+$} [$inst getName] {_*} }]]
        puts "eco3 trees: $prefix: $held nets dont_touch, $free nets to macro pins left free,\
              [llength $allowed] hook buffers at macro pins[expr {[llength $hooks] ? " ([join $hooks {, }])" : ""}]"

        lassign $worst_slew slew net
        if {$net ne ""} {
            lassign [dict get [limits $net] slew] limit value slack verdict
            puts [format "eco3 trees: %s: worst load slew %.3f ns on %s, limit %s ns" $prefix $slew [$net getName] $limit]
            if {$verdict ne "MET"} { fail $prefix "slew $value ns over $limit ns on [$net getName]" }
        }
        set worst_ratio 0.0
        dict for {master entry} $worst_cap {
            lassign $entry cap net
            lassign [dict get [limits $net] cap] limit value slack verdict
            if {$verdict ne "MET"} { fail $prefix "capacitance $value pF over $limit pF on [$net getName]" }
            if {$cap / $limit > $worst_ratio} {
                set worst_ratio [expr {$cap / $limit}]
                set worst_line [format "%.3f pF on %s (%s), limit %s pF" $cap [$net getName] $master $limit]
            }
        }
        if {$worst_ratio > 0} { puts "eco3 trees: $prefix: worst capacitance against its limit: $worst_line" }

        foreach inst $spares {
            spare_net $prefix $inst [[$inst findITerm A] getNet] dont_touch
            listed $prefix $inst $use
        }
        return $spares
    }

    # ------------------------------------------------------------- clk
    # Flops, latches and macros end clk's network; every other cell (buffer,
    # delay cell, clock gate) passes it on from its outputs.
    proc clock_sink {inst} {
        expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[lh])} [master_of $inst]]}
    }

    proc check_clock {} {
        variable block
        set port [$block findBTerm clk]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "eco3 trees: no clk port net" }
        set_propagated_clock [get_clocks clk]
        set nets 0
        set sinks 0
        set spares {}
        set input_of {}
        set seen [dict create]
        set todo [list [$port getNet]]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            incr nets
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_diode $inst]} continue
                if {[clock_sink $inst]} { incr sinks; continue }
                if {[is_spare $inst] && $inst ni $spares} {
                    lappend spares $inst
                    dict set input_of $inst $net
                }
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
        puts "eco3 trees: clk: $nets nets, $sinks flop, latch and macro clock pins, [llength $spares] spare cells on the network"
        foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] {
            spare_net clk $inst [dict get $input_of $inst] "as its input"
            listed clk $inst tree_clock
        }
        return $spares
    }

    # ------------------------------------------------------------- main
    if {[info exists ::env(ECO3_USED)] && $::env(ECO3_USED) ne ""} {
        set used [read_used $::env(ECO3_USED)]
        puts "eco3 trees: [dict size $used] cells in the used list $::env(ECO3_USED)"
    }
    estimate_parasitics -placement
    set found [dict create]
    foreach {prefix use} {reset_tree tree_reset scan_en_tree tree_scan_en} {
        dict set found $use [lmap inst [check_tree $prefix $use] { $inst getName }]
    }
    dict set found tree_clock [lmap inst [check_clock] { $inst getName }]
    # Each listed cell of a tree's use on that tree
    dict for {name use} $used {
        if {[dict exists $found $use] && $name ni [dict get $found $use]} {
            fail [dict get {tree_reset reset_tree tree_scan_en scan_en_tree tree_clock clk} $use] \
                "$name, listed as $use, is on no net of that tree"
        }
    }

    if {[llength $problems]} {
        foreach tree {reset_tree scan_en_tree clk} {
            set mine [lsearch -all -inline -index 0 -exact $problems $tree]
            foreach entry [lrange $mine 0 19] { puts "eco3 trees: $tree: FAIL: [lindex $entry 1]" }
            if {[llength $mine] > 20} { puts "eco3 trees: $tree: FAIL: and [expr {[llength $mine] - 20}] more" }
        }
        error "eco3 trees: [llength $problems] problem(s), the first: [join [lindex $problems 0] {: }]"
    }
    puts "eco3 trees: pass"
}
