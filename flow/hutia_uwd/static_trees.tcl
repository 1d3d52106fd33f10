# ============================================================================
# static_trees.tcl  --  placed fan-out trees of the clk reset and scan_en
# ============================================================================

# The clk reset and scan_en do not switch on the workload. Left to the
# flow, repair put 1,973 buffers on the reset and 1,249 on scan_en over
# the scan stitch hook's tree (Power and cells of the top at release 1.0,
# section 6). Before placement repair this hook replaces each by a placed
# tree of at most 8 loads a net, whose nets repair leaves alone. Sourced
# again where the trees stand, it reports them, and stops with an error
# on a foreign buffer, a tree net that lost its mark or drives more than
# 8 loads, or a tree pin over its slew or capacitance limit.

namespace eval ::uwd_static_trees {

    variable db    [ord::get_db]
    variable block [ord::get_db_block]
    variable dbu   [$block getDbUnitsPerMicron]
    variable core  [$block getCoreArea]
    variable row_h [[[lindex [$block getRows] 0] getSite] getHeight]
    variable site_w [[[lindex [$block getRows] 0] getSite] getWidth]

    # Loads a net: Liberty's fan-out limit
    variable fanout 8
    variable sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

    # Load per unit of drive, pF: buf_1 gives 0.30 ns of slew into 0.050 pF
    # at the slow corner. Recovery time grows by about 0.4 ns for each ns
    # of RESET_B slew, so the trees stay far under Liberty's 2.507 ns.
    variable load_per_drive 0.050
    # Wire per unit of drive, um. A coupled pulse on the reset clears
    # registers; one on scan_en at a clock edge loads scan data. On release
    # 1.1's final global placement, repair's crosstalk estimate found 17
    # reset nets that neighbours could flip (up to 0.65 of the supply) with
    # drivers sized by capacitance alone, 4 at 100 um a unit and none at
    # 50 um, after repair and after legalisation.
    variable wire_per_drive 50
    # Repeater reach, um: 300 for each edge of a parent with several
    # (8 such edges with buf_8 come to 0.42 pF), 400 on a single edge
    # (0.07 pF of wire, 30 ps of RC delay; buf_8 by the wire rule).
    variable first_reach 300
    variable segment     400
    # Load slew bound, ns, at any corner; above it a driver is upsized
    variable slew_bound 0.45

    # Foreign buffers allowed on a tree: the global-route hook's at tile inputs
    variable allowed_foreign {tile_input_*}

    # ------------------------------------------------------------- small procedures
    proc is_buffer {inst} {
        regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
    }

    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
        }
        return ""
    }

    proc position {iterm} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        list $x $y
    }

    # Macro boxes {xl yl xh yh}
    proc macro_boxes {} {
        variable block
        set found {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        return $found
    }

    # Hard placement blockage boxes; wires may cross them
    proc blockage_boxes {} {
        variable block
        set found {}
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set box [$blockage getBBox]
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        return $found
    }

    proc margin {} {
        variable row_h
        expr {2 * $row_h}
    }

    proc inside {x y boxes grow} {
        foreach box $boxes {
            lassign $box xl yl xh yh
            if {$x > $xl - $grow && $x < $xh + $grow && $y > $yl - $grow && $y < $yh + $grow} { return 1 }
        }
        return 0
    }

    # Nearest point on the site grid in the core, two rows clear of macros
    # and blockages, with room for buf_8 (13 sites) before the core's edge
    proc free_point {x y} {
        variable core
        variable row_h
        variable site_w
        variable macros
        variable blockages
        set margin [margin]
        for {set pass 0} {$pass < 8} {incr pass} {
            set x [expr {max([$core xMin] + $margin, min($x, [$core xMax] - $margin - 16 * $site_w))}]
            set y [expr {max([$core yMin] + $margin, min($y, [$core yMax] - $margin - $row_h))}]
            set moved 0
            foreach box [concat $macros $blockages] {
                lassign $box xl yl xh yh
                if {$x <= $xl - $margin || $x >= $xh + $margin || $y <= $yl - $margin || $y >= $yh + $margin} continue
                set ways [list [list [expr {$x - $xl + $margin}] [expr {$xl - $margin}] $y] \
                               [list [expr {$xh + $margin - $x}] [expr {$xh + $margin}] $y] \
                               [list [expr {$y - $yl + $margin}] $x [expr {$yl - $margin - $row_h}]] \
                               [list [expr {$yh + $margin - $y}] $x [expr {$yh + $margin}]]]
                lassign [lindex [lsort -integer -index 0 $ways] 0] distance x y
                set moved 1
            }
            if {!$moved} break
        }
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
        list $x $y
    }

    # ------------------------------------------------------------- regions
    # A macro row over 3/4 of the core's width (an SRAM row) parts the core;
    # only the top levels cross it, at its gaps. The tiles leave their sides open.
    proc barrier_rows {} {
        variable core
        variable macros
        set rows {}
        foreach box [lsort -integer -index 1 $macros] {
            lassign $box xl yl xh yh
            set last [lindex $rows end]
            if {[llength $last] && $yl < [lindex $last 1]} {
                lset rows end [list [lindex $last 0] [expr {max([lindex $last 1], $yh)}] [expr {[lindex $last 2] + $xh - $xl}]]
            } else {
                lappend rows [list $yl $yh [expr {$xh - $xl}]]
            }
        }
        set width [expr {[$core xMax] - [$core xMin]}]
        set found {}
        foreach row $rows {
            if {4 * [lindex $row 2] >= 3 * $width} { lappend found [lrange $row 0 1] }
        }
        return $found
    }

    proc region_of {y} {
        variable barriers
        set region 0
        foreach row $barriers {
            if {$y > ([lindex $row 0] + [lindex $row 1]) / 2} { incr region }
        }
        return $region
    }

    # ------------------------------------------------------------- wire paths
    # Axis-parallel segment clear of every macro
    proc clear {x1 y1 x2 y2} {
        variable macros
        set xl [expr {min($x1, $x2)}]
        set xh [expr {max($x1, $x2)}]
        set yl [expr {min($y1, $y2)}]
        set yh [expr {max($y1, $y2)}]
        foreach box $macros {
            lassign $box bxl byl bxh byh
            if {$xh > $bxl && $xl < $bxh && $yh > $byl && $yl < $byh} { return 0 }
        }
        return 1
    }

    # Corner of a clear L from a to b, or "" where both are blocked
    proc clear_l {a b} {
        lassign $a ax ay
        lassign $b bx by
        if {[clear $ax $ay $bx $ay] && [clear $bx $ay $bx $by]} { return [list $bx $ay] }
        if {[clear $ax $ay $ax $by] && [clear $ax $by $bx $by]} { return [list $ax $by] }
        return ""
    }

    # Wire path from a to b round the macros: an L, else the shortest chain
    # of Ls over the macros' corners two rows out
    proc route {a b} {
        variable corners
        set corner [clear_l $a $b]
        if {$corner ne ""} { return [list $a $corner $b] }
        set nodes [concat [list $a $b] $corners]
        set count [llength $nodes]
        set distance [lrepeat $count Inf]
        set from [lrepeat $count -1]
        set done [lrepeat $count 0]
        lset distance 0 0
        while {1} {
            set pick -1
            for {set i 0} {$i < $count} {incr i} {
                if {![lindex $done $i] && [lindex $distance $i] ne "Inf" &&
                    ($pick < 0 || [lindex $distance $i] < [lindex $distance $pick])} { set pick $i }
            }
            if {$pick < 0 || $pick == 1} break
            lset done $pick 1
            lassign [lindex $nodes $pick] px py
            for {set i 0} {$i < $count} {incr i} {
                if {[lindex $done $i]} continue
                lassign [lindex $nodes $i] qx qy
                set length [expr {[lindex $distance $pick] + abs($qx - $px) + abs($qy - $py)}]
                if {[lindex $distance $i] ne "Inf" && $length >= [lindex $distance $i]} continue
                if {[clear_l [lindex $nodes $pick] [lindex $nodes $i]] eq ""} continue
                lset distance $i $length
                lset from $i $pick
            }
        }
        # No way round: the straight L
        if {[lindex $from 1] < 0} { return [list $a [list [lindex $b 0] [lindex $a 1]] $b] }
        set chain [list 1]
        while {[lindex $chain 0] != 0} { set chain [linsert $chain 0 [lindex $from [lindex $chain 0]]] }
        set points [list $a]
        foreach i [lrange $chain 1 end] {
            set next [lindex $nodes $i]
            lappend points [clear_l [lindex $points end] $next] $next
        }
        return $points
    }

    proc path_length {points} {
        set total 0
        foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
            set total [expr {$total + abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
        }
        return $total
    }

    proc point_at {points s} {
        foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
            set length [expr {abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
            if {$s <= $length && $length > 0} {
                set f [expr {double($s) / $length}]
                return [list [expr {round([lindex $p 0] + ([lindex $q 0] - [lindex $p 0]) * $f)}] \
                             [expr {round([lindex $p 1] + ([lindex $q 1] - [lindex $p 1]) * $f)}]]
            }
            set s [expr {$s - $length}]
        }
        return [lindex $points end]
    }

    # Rectilinear minimum spanning tree length, DBU: a net's wire estimate,
    # within 1.5 times the Steiner tree
    proc mst_length {points} {
        set count [llength $points]
        if {$count < 2} { return 0 }
        set outside [lrange $points 1 end]
        set best {}
        foreach point $outside {
            lappend best [expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])}]
        }
        set total 0
        while {[llength $outside]} {
            set pick 0
            for {set i 1} {$i < [llength $best]} {incr i} {
                if {[lindex $best $i] < [lindex $best $pick]} { set pick $i }
            }
            set total [expr {$total + [lindex $best $pick]}]
            set new [lindex $outside $pick]
            set outside [lreplace $outside $pick $pick]
            set best [lreplace $best $pick $pick]
            for {set i 0} {$i < [llength $outside]} {incr i} {
                set point [lindex $outside $i]
                set distance [expr {abs([lindex $point 0] - [lindex $new 0]) + abs([lindex $point 1] - [lindex $new 1])}]
                if {$distance < [lindex $best $i]} { lset best $i $distance }
            }
        }
        return $total
    }

    proc net_points {net} {
        set points {}
        foreach iterm [$net getITerms] { lappend points [position $iterm] }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        return $points
    }

    # ------------------------------------------------------------- sources
    # clk reset: the net behind buffers that feeds the most RESET_B pins,
    # driven by the reset synchroniser's test bypass multiplexer
    proc reset_source {} {
        variable block
        set root_of {}
        set counts {}
        foreach inst [$block getInsts] {
            set iterm [$inst findITerm RESET_B]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set start [$net getName]
            if {![dict exists $root_of $start]} {
                while {1} {
                    set driver [driver_of $net]
                    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
                    set net [[[$driver getInst] findITerm A] getNet]
                }
                dict set root_of $start $net
            }
            dict incr counts [dict get $root_of $start]
        }
        if {![dict size $counts]} { error "static trees: no RESET_B pin on a net" }
        set best ""
        dict for {net count} $counts {
            if {$best eq "" || $count > [dict get $counts $best]} { set best $net }
        }
        if {[driver_of $best] eq ""} {
            error "static trees: the reset net [$best getName] has no driving cell"
        }
        return $best
    }

    proc scan_source {} {
        variable block
        set bterm [$block findBTerm scan_en]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "static trees: no scan_en port net" }
        return [$bterm getNet]
    }

    # Sinks and buffers behind a source net
    proc behind {source} {
        set sinks {}
        set buffers {}
        set nets [list $source]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[llength [$net getBTerms]] && $net ne $source} {
                error "static trees: the buffered net [$net getName] behind [$source getName] reaches a port"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_diode $inst]} continue
                if {[is_buffer $inst]} {
                    lappend buffers $inst
                    lappend nets [[$inst findITerm X] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        list $sinks $buffers
    }

    # ------------------------------------------------------------- clusters
    # Groups of at most $fanout items {handle x y region}: bisection across
    # the longer side, split in proportion to the groups on either side
    proc clusters {items} {
        variable fanout
        set count  [llength $items]
        set groups [expr {($count + $fanout - 1) / $fanout}]
        if {$groups <= 1} { return [list $items] }
        set xs [lmap item $items { lindex $item 1 }]
        set ys [lmap item $items { lindex $item 2 }]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set along  [expr {$dx >= $dy ? 1 : 2}]
        set across [expr {3 - $along}]
        set sorted [lsort -integer -index $along [lsort -integer -index $across $items]]
        set left   [expr {$groups / 2}]
        set cut    [expr {($count * $left + $groups / 2) / $groups}]
        concat [clusters [lrange $sorted 0 $cut-1]] [clusters [lrange $sorted $cut end]]
    }

    # ------------------------------------------------------------- building
    # Names: PREFIX_LEVEL_INDEX (leaves level 0), PREFIX_root, repeaters
    # PARENT_rCHILD_STEP; each drives NAME_net, so no cell and net share a name
    proc new_buffer {name x y} {
        variable db
        variable block
        variable sizes
        variable built_cells
        if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
            error "static trees: $name or ${name}_net exists already"
        }
        set inst [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] $name]
        set net  [odb::dbNet_create $block ${name}_net]
        [$inst findITerm X] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend built_cells $inst
        return $inst
    }

    # Load to the parent's net along a path round the macros, repeaters on a
    # long path. A repeater in a macro, blockage or SRAM row gap steps back
    # along the path until it stands clear.
    proc connect_load {parent net child load x y several} {
        variable dbu
        variable macros
        variable blockages
        set first_reach [expr {$::uwd_static_trees::first_reach * $dbu}]
        set segment     [expr {$::uwd_static_trees::segment * $dbu}]
        set path [route [position [$parent findITerm X]] [list $x $y]]
        set length [path_length $path]
        set reach [expr {$several ? $first_reach : $segment}]
        set steps {}
        if {$length > $reach} {
            set rest  [expr {$length - $reach}]
            set count [expr {($rest + $segment - 1) / $segment}]
            lappend steps $reach
            for {set k 1} {$k < $count} {incr k} {
                lappend steps [expr {$reach + $rest * $k / $count}]
            }
        }
        set step 0
        set last 0
        set back [expr {5 * $dbu}]
        foreach s $steps {
            set at [point_at $path $s]
            while {[inside {*}$at [concat $macros $blockages] [margin]] && $s - $back > $last} {
                set s [expr {$s - $back}]
                set at [point_at $path $s]
            }
            set last $s
            set repeater [new_buffer "[$parent getName]_r${child}_[incr step]" {*}[free_point {*}$at]]
            [$repeater findITerm A] connect $net
            set net [[$repeater findITerm X] getNet]
        }
        $load connect $net
    }

    # Buffer at a group's centre, driving it; returns its input's item
    proc group_buffer {name group} {
        set sx 0
        set sy 0
        foreach item $group {
            set sx [expr {$sx + [lindex $item 1]}]
            set sy [expr {$sy + [lindex $item 2]}]
        }
        lassign [free_point [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]] x y
        set inst [new_buffer $name $x $y]
        set net  [[$inst findITerm X] getNet]
        set child 0
        foreach item $group {
            lassign $item load lx ly
            connect_load $inst $net [incr child] $load $lx $ly [expr {[llength $group] > 1}]
        }
        list [$inst findITerm A] $x $y [lindex $group 0 3]
    }

    # Tree of sinks under source; returns its level count. Each macro pin
    # gets a leaf buffer of its own: a tile input wants a sharp edge from a
    # near driver, and its net stays free for the global-route hook's buffer.
    proc build {prefix source sinks root_x root_y} {
        variable fanout
        set items {}
        foreach iterm $sinks {
            lassign [position $iterm] x y
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_pins [list $iterm $x $y [region_of $y]]
            } else {
                lappend items [list $iterm $x $y [region_of $y]]
            }
        }
        set level 0
        while {[llength $items] > $fanout || ($level == 0 && [info exists macro_pins])} {
            set next {}
            set index 0
            set regions {}
            foreach item $items { dict lappend regions [lindex $item 3] $item }
            # A region's lone item goes up as it is; where all are lone, one region
            if {[llength $items] > $fanout && [dict size $regions] == [llength $items]} {
                set regions [dict create all $items]
            }
            dict for {region members} $regions {
                if {[llength $members] == 1 && [dict size $regions] > 1} {
                    lappend next [lindex $members 0]
                    continue
                }
                foreach group [clusters $members] {
                    lappend next [group_buffer ${prefix}_${level}_$index $group]
                    incr index
                }
            }
            if {$level == 0 && [info exists macro_pins]} {
                foreach item $macro_pins {
                    lappend next [group_buffer ${prefix}_${level}_$index [list $item]]
                    incr index
                }
                unset macro_pins
            }
            set items $next
            incr level
        }
        lassign [free_point $root_x $root_y] x y
        set root [new_buffer ${prefix}_root $x $y]
        [$root findITerm A] connect $source
        set net [[$root findITerm X] getNet]
        set child 0
        foreach item $items {
            lassign $item load lx ly
            connect_load $root $net [incr child] $load $lx $ly [expr {[llength $items] > 1}]
        }
        return $level
    }

    # ------------------------------------------------------------- sizing
    proc size_rank {inst} {
        variable sizes
        lsearch -exact $sizes [[$inst getMaster] getName]
    }

    proc resize {inst rank} {
        variable db
        variable sizes
        if {$rank == [size_rank $inst]} { return 0 }
        $inst swapMaster [$db findMaster [lindex $sizes $rank]]
        return 1
    }

    proc load_slew {net} {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        return $worst
    }

    # Smallest size for each net's capacitance and wire, twice (a parent's
    # load follows its children's sizes); then one size up while a load's
    # slew exceeds the bound, to buf_8 at most
    proc size_all {cells} {
        variable sizes
        variable dbu
        variable load_per_drive
        variable slew_bound
        set wire_per_drive [expr {$::uwd_static_trees::wire_per_drive * $dbu}]
        foreach inst $cells {
            set wire($inst) [mst_length [net_points [[$inst findITerm X] getNet]]]
        }
        for {set pass 0} {$pass < 2} {incr pass} {
            estimate_parasitics -placement
            foreach inst $cells {
                set cap [get_property [get_nets [[[$inst findITerm X] getNet] getName]] capacitance]
                set rank 0
                while {$rank < [llength $sizes] - 1 && ($cap > (1 << $rank) * $load_per_drive ||
                       $wire($inst) > (1 << $rank) * $wire_per_drive)} { incr rank }
                resize $inst $rank
            }
        }
        for {set pass 0} {$pass < 4} {incr pass} {
            estimate_parasitics -placement
            set changed 0
            foreach inst $cells {
                if {[load_slew [[$inst findITerm X] getNet]] <= $slew_bound} continue
                set rank [size_rank $inst]
                if {$rank < [llength $sizes] - 1} { incr changed [resize $inst [expr {$rank + 1}]] }
            }
            if {!$changed} break
        }
    }

    # ------------------------------------------------------------- holding
    proc reaches_macro {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
        }
        return 0
    }

    # Net that may stay free: to a macro pin, or to the global-route hook's buffer there
    proc may_be_free {net} {
        if {[reaches_macro $net]} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [allowed [[$iterm getInst] getName]]} { return 1 }
        }
        return 0
    }

    proc is_diode {inst} {
        expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
    }

    # Tree cells and nets dont_touch, but for nets to macro pins: the
    # global-route hook connects a buffer at each tile input, and a
    # dont_touch net refuses that connection.
    proc hold {source cells} {
        set free 0
        foreach net [concat [list $source] [lmap inst $cells { [$inst findITerm X] getNet }]] {
            if {[reaches_macro $net]} { incr free; continue }
            $net setDoNotTouch 1
        }
        foreach inst $cells { $inst setDoNotTouch 1 }
        return $free
    }

    # ------------------------------------------------------------- checking
    proc allowed {name} {
        variable allowed_foreign
        foreach pattern $allowed_foreign {
            if {[string match $pattern $name]} { return 1 }
        }
        return 0
    }

    # Repair's cell names: buffers and inverters of design, timing and hold repair
    proc tool_made {name} {
        regexp {^(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|input|output|hold)\d+$} $name
    }

    proc driver_of_inst {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
        }
        error "static trees: [$inst getName] has no output"
    }

    # The tree behind its root: cells, nets, sinks, foreign and allowed buffers
    proc walk {prefix} {
        variable block
        set root [$block findInst ${prefix}_root]
        set source [[$root findITerm A] getNet]
        set cells {}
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
                } elseif {[is_buffer $inst] && [allowed $name]} {
                    lappend allowed $inst
                } else {
                    lappend foreign "$name ([[$inst getMaster] getName]) on [$net getName]"
                }
                lappend todo $out
            }
        }
        list $source $cells $nets $sinks $foreign $allowed
    }

    # Level of a tree net's driver; a repeater's is its parent's
    proc level_of {prefix name} {
        if {[regexp "^${prefix}_root(_r|\$)" $name]} { return root }
        if {[regexp "^${prefix}_(\\d+)_\\d+" $name match level]} { return $level }
        return other
    }

    # Worst slew and capacitance pin of a net: limit, value, slack, verdict
    proc limits {net} {
        set file [file tempfile path]
        close $file
        report_check_types -max_slew -max_capacitance -net [$net getName] -digits 3 -no_line_splits > $path
        set text [read [set file [open $path]]]
        close $file
        file delete $path
        set found {}
        set kind ""
        foreach line [split $text \n] {
            if {[string match "max slew*" $line]} { set kind slew }
            if {[string match "max capacitance*" $line]} { set kind cap }
            if {$kind ne "" && [regexp {^\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((\w+)\)} $line match limit value slack verdict]} {
                dict set found $kind [list $limit $value $slack $verdict]
                set kind ""
            }
        }
        foreach kind {slew cap} {
            if {![dict exists $found $kind]} { error "static trees: no $kind limit reported on [$net getName]" }
        }
        return $found
    }

    proc check {prefix} {
        variable fanout
        variable dbu
        lassign [walk $prefix] source cells nets sinks foreign allowed
        set problems {}
        foreach entry $foreign { lappend problems "foreign buffer $entry" }

        estimate_parasitics -placement
        set by_size {}
        foreach inst $cells { dict incr by_size [[$inst getMaster] getName] }
        set longest {}
        set levels {}
        set repeaters 0
        set worst_slew {0.0 ""}
        set worst_cap  {}
        set held 0
        set free 0
        foreach net $nets {
            set loads [llength [lsearch -all -exact [lmap iterm [$net getITerms] { $iterm getIoType }] INPUT]]
            if {$loads > $fanout} { lappend problems "[$net getName] drives $loads loads" }
            if {[$net isDoNotTouch]} {
                incr held
            } elseif {[may_be_free $net]} {
                incr free
            } else {
                lappend problems "[$net getName] is not dont_touch"
            }
            set slew [load_slew $net]
            if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $net] }
            # The source's driver (multiplexer or port) is not the tree's
            if {$net eq $source} continue
            set driver [driver_of $net]
            if {$driver eq ""} {
                lappend problems "[$net getName] has no driver"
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
            # Largest capacitance by driving master, for that master's limit
            set cap [get_property [get_nets [$net getName]] capacitance]
            set master [[[$driver getInst] getMaster] getName]
            if {![dict exists $worst_cap $master] || $cap > [lindex [dict get $worst_cap $master] 0]} {
                dict set worst_cap $master [list $cap $net]
            }
        }
        set level_count [llength [lsearch -all -regexp $levels {^\d+$}]]

        puts [format "static trees: %s: %d sinks, %d buffer levels under the root, %d cells (%d repeaters), source %s" \
                  $prefix [llength $sinks] $level_count [llength $cells] $repeaters [$source getName]]
        puts "static trees: $prefix: buffers by size: [join [lmap {master count} [lsort -stride 2 $by_size] { string cat $master " " $count }] {, }]"
        foreach level [lsort -dictionary [dict keys $longest]] {
            lassign [dict get $longest $level] wire name
            puts [format "static trees: %s: longest wire, level %s: %.0f um (%s)" $prefix $level $wire $name]
        }
        set hooks [lsort -unique [lmap inst $allowed { regsub {_\d+$} [$inst getName] {_*} }]]
        puts "static trees: $prefix: $held nets dont_touch, $free nets to macro pins left free,\
              [llength $allowed] hook buffers at macro pins[expr {[llength $hooks] ? " ([join $hooks {, }])" : ""}]"

        # Worst slew and capacitance against the timer's limits
        lassign $worst_slew slew net
        if {$net ne ""} {
            lassign [dict get [limits $net] slew] limit value slack verdict
            puts [format "static trees: %s: worst load slew %.3f ns on %s, limit %s ns" $prefix $slew [$net getName] $limit]
            if {$verdict ne "MET"} { lappend problems "slew $value ns over $limit ns on [$net getName]" }
        }
        set worst_ratio 0.0
        dict for {master entry} $worst_cap {
            lassign $entry cap net
            lassign [dict get [limits $net] cap] limit value slack verdict
            if {$verdict ne "MET"} { lappend problems "capacitance $value pF over $limit pF on [$net getName]" }
            if {$cap / $limit > $worst_ratio} {
                set worst_ratio [expr {$cap / $limit}]
                set worst_line [format "%.3f pF on %s (%s), limit %s pF" $cap [$net getName] $master $limit]
            }
        }
        if {$worst_ratio > 0} { puts "static trees: $prefix: worst capacitance against its limit: $worst_line" }

        if {[llength $problems]} {
            foreach problem [lrange $problems 0 19] { puts "static trees: $prefix: FAIL: $problem" }
            error "static trees: $prefix: [llength $problems] problem(s), the first: [lindex $problems 0]"
        }
        puts "static trees: $prefix: pass"
    }

    # ------------------------------------------------------------- main
    set have_reset [expr {[$block findInst reset_tree_root] ne "NULL"}]
    set have_scan  [expr {[$block findInst scan_en_tree_root] ne "NULL"}]
    if {$have_reset != $have_scan} {
        error "static trees: only one of reset_tree_root and scan_en_tree_root stands"
    }

    if {!$have_reset} {
        set macros    [macro_boxes]
        set blockages [blockage_boxes]
        set barriers  [barrier_rows]
        set corners   {}
        foreach box $macros {
            lassign $box xl yl xh yh
            set m [margin]
            foreach corner [list [list [expr {$xl - $m}] [expr {$yl - $m}]] [list [expr {$xh + $m}] [expr {$yl - $m}]] \
                                 [list [expr {$xl - $m}] [expr {$yh + $m}]] [list [expr {$xh + $m}] [expr {$yh + $m}]]] {
                lassign $corner cx cy
                if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
                if {![inside $cx $cy $macros 0]} { lappend corners $corner }
            }
        }
        puts "static trees: [llength $macros] macros, [llength $barriers] rows of them that part regions, [llength $corners] corners to route round"
        foreach {prefix source} [list reset_tree [reset_source] scan_en_tree [scan_source]] {
            # Old buffers (the scan stitch hook's scan_en_tree_*) and nets go;
            # sinks wait unconnected
            lassign [behind $source] sinks buffers
            foreach iterm $sinks { $iterm disconnect }
            set old_nets {}
            foreach inst $buffers {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL" && $out ne $source} { lappend old_nets $out }
                odb::dbInst_destroy $inst
            }
            foreach net $old_nets {
                if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                    error "static trees: the old net [$net getName] keeps pins"
                }
                odb::dbNet_destroy $net
            }
            set built_cells {}
            if {[driver_of $source] ne ""} {
                set at [position [driver_of $source]]
            } else {
                set box [[lindex [$source getBTerms] 0] getBBox]
                set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            set levels [build $prefix $source $sinks {*}$at]
            size_all $built_cells
            set free [hold $source $built_cells]
            puts [format "static trees: %s built: %d sinks, %d old buffers removed, %d levels, %d cells, %d nets to macro pins left free" \
                      $prefix [llength $sinks] [llength $buffers] $levels [llength $built_cells] $free]
        }
    }

    check reset_tree
    check scan_en_tree
}
