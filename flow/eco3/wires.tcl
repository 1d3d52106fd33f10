# ============================================================================
# wires.tcl  --  wire shapes of a routed net: read, cut back, made anew,
#                joined by a branch
# ============================================================================
# Procedures of the metal-only stage eco3 (flow/eco3/eco3.tcl). A shape is
# {id kind name x1 y1 x2 y2 object via_x via_y flag}: kind seg (flag: a
# patch) or via (flag: a technology via), name its layer or via.

# Every shape of a net's wire
proc shapes_of {net} {
    set w [$net getWire]
    if {$w eq "NULL"} { return {} }
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    set out {}
    $itr begin $w
    while {[$itr next $shape]} {
        set id [$itr getShapeId]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set tech 1
            if {$via eq "NULL"} { set via [$shape getVia]; set tech 0 }
            lassign [$shape getViaXY] vx vy
            lappend out [list $id via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $via $vx $vy $tech]
        } else {
            lappend out [list $id seg [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                             [$shape getTechLayer] 0 0 [$itr isPatch]]
        }
    }
    return $out
}

# A shape's geometry without its id, for comparing wires
proc geometry_of {shapes} { lsort [lmap s $shapes { lrange $s 1 6 }] }

# The metal boxes of a shape: {layer x1 y1 x2 y2} each
proc metal_boxes {s} {
    lassign $s id kind name x1 y1 x2 y2 obj vx vy flag
    if {$kind eq "seg"} { return [list [list $name $x1 $y1 $x2 $y2]] }
    set out {}
    foreach b [$obj getBoxes] {
        set l [$b getTechLayer]
        if {$l eq "NULL" || [$l getType] ne "ROUTING"} continue
        lappend out [list [$l getName] [expr {$vx + [$b xMin]}] [expr {$vy + [$b yMin]}] [expr {$vx + [$b xMax]}] [expr {$vy + [$b yMax]}]]
    }
    return $out
}

proc boxes_touch {a b} {
    lassign $a la ax1 ay1 ax2 ay2
    lassign $b lb bx1 by1 bx2 by2
    if {$la ne $lb} { return 0 }
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc touches_any {boxes others} {
    foreach b $boxes { foreach o $others { if {[boxes_touch $b $o]} { return 1 } } }
    return 0
}

# The pin shapes of an instance pin, in the die's coordinates
proc iterm_boxes {it} {
    set t [[$it getInst] getTransform]
    set out {}
    foreach mpin [[$it getMTerm] getMPins] {
        foreach b [$mpin getGeometry] {
            set l [$b getTechLayer]
            if {$l eq "NULL"} continue
            set r [odb::Rect]
            $r init [$b xMin] [$b yMin] [$b xMax] [$b yMax]
            $t apply $r
            lappend out [list [$l getName] [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
        }
    }
    return $out
}

# The pins of a net, less those in 'skip': one list of pin shapes for each
# instance pin and port
proc pins_of_net {net {skip {}}} {
    set out {}
    foreach it [$net getITerms] {
        if {$it in $skip} continue
        lappend out [iterm_boxes $it]
    }
    foreach bt [$net getBTerms] {
        set boxes {}
        foreach bp [$bt getBPins] {
            foreach b [$bp getBoxes] {
                lappend boxes [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            }
        }
        lappend out $boxes
    }
    return $out
}

proc is_upper {s} {
    if {[lindex $s 1] eq "via"} { return [expr {![regexp {^Via[12]_} [lindex $s 2]]}] }
    expr {[lindex $s 2] ni {Metal1 Metal2 Metal3}}
}

# The keep pins that the shapes not in 'out' reach, counted from the first
# pin that any of them touches: a breadth-first walk over touching shapes
proc pins_reached {n adj pins_of out} {
    set seen [dict create]
    set todo {}
    for {set i 0} {$i < $n} {incr i} {
        if {![dict exists $out $i] && [llength [lindex $pins_of $i]]} { set todo [list $i]; break }
    }
    set pins [dict create]
    while {[llength $todo]} {
        set i [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen $i]} continue
        dict set seen $i 1
        foreach p [lindex $pins_of $i] { dict set pins $p 1 }
        foreach j [lindex $adj $i] { if {![dict exists $out $j] && ![dict exists $seen $j]} { lappend todo $j } }
    }
    # shapes on a pin that the walk reached join through the pin's metal
    set grew 1
    while {$grew} {
        set grew 0
        for {set i 0} {$i < $n} {incr i} {
            if {[dict exists $out $i] || [dict exists $seen $i]} continue
            foreach p [lindex $pins_of $i] {
                if {[dict exists $pins $p]} {
                    set todo [list $i]
                    while {[llength $todo]} {
                        set k [lindex $todo end]
                        set todo [lrange $todo 0 end-1]
                        if {[dict exists $seen $k]} continue
                        dict set seen $k 1
                        foreach q [lindex $pins_of $k] { dict set pins $q 1 }
                        foreach j [lindex $adj $k] { if {![dict exists $out $j] && ![dict exists $seen $j]} { lappend todo $j } }
                    }
                    set grew 1
                    break
                }
            }
        }
    }
    list [dict size $pins] $seen
}

# The shapes that stay when a net's branch to the pin shapes 'gone' is cut
# back: the shapes on those pins go, then every shape next to what went
# whose loss leaves the other pins ('keep') as connected as before, one
# after the other, so that exactly the branch that served the pins goes;
# with 'hold_upper', shapes on Via3 and above stay. Shapes that reach no
# pin go too.
proc cut_back {shapes gone keep {hold_upper 1}} {
    set n [llength $shapes]
    set boxes [lmap s $shapes { metal_boxes $s }]
    set adj {}
    set pins_of {}
    for {set i 0} {$i < $n} {incr i} {
        set row {}
        set bi [lindex $boxes $i]
        for {set j 0} {$j < $n} {incr j} {
            if {$i != $j && [touches_any $bi [lindex $boxes $j]]} { lappend row $j }
        }
        lappend adj $row
        set touched {}
        for {set p 0} {$p < [llength $keep]} {incr p} {
            if {[touches_any $bi [lindex $keep $p]]} { lappend touched $p }
        }
        lappend pins_of $touched
    }
    set out [dict create]
    # a net left with one pin keeps no wire, but for what holds its upper
    # layers
    if {[llength $keep] < 2} {
        set live {}
        foreach s $shapes { if {$hold_upper && [is_upper $s]} { lappend live $s } }
        return $live
    }
    set frontier {}
    for {set i 0} {$i < $n} {incr i} {
        set bi [lindex $boxes $i]
        if {[touches_any $bi $gone] && ![llength [lindex $pins_of $i]]} {
            dict set out $i 1
            lappend frontier {*}[lindex $adj $i]
        }
    }
    lassign [pins_reached $n $adj $pins_of $out] want seen
    while {[llength $frontier]} {
        set i [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $out $i]} continue
        if {$hold_upper && [is_upper [lindex $shapes $i]]} continue
        dict set out $i 1
        lassign [pins_reached $n $adj $pins_of $out] got -
        if {$got < $want} {
            dict unset out $i
            continue
        }
        foreach j [lindex $adj $i] { if {![dict exists $out $j]} { lappend frontier $j } }
    }
    # islands that reach no pin (a branch whose last pin went)
    lassign [pins_reached $n $adj $pins_of $out] got seen
    set live {}
    for {set i 0} {$i < $n} {incr i} {
        if {[dict exists $out $i]} continue
        set s [lindex $shapes $i]
        if {![dict exists $seen $i] && !($hold_upper && [is_upper $s])} continue
        lappend live $s
    }
    return $live
}

# Paths for shapes, one each, added to an encoder's wire: a segment on its
# centre line with the half width as its extension, so that its ends meet
# the vias and joints that they met; a patch as a rectangle at its centre
proc encode_into {enc shapes} {
    foreach s $shapes {
        lassign $s id kind name x1 y1 x2 y2 obj vx vy flag
        if {$kind eq "via"} {
            $enc newPath [$obj getBottomLayer] ROUTED
            $enc addPoint $vx $vy
            if {$flag} { $enc addTechVia $obj } else { $enc addVia $obj }
        } elseif {$flag} {
            set cx [expr {($x1 + $x2) / 2}]
            set cy [expr {($y1 + $y2) / 2}]
            $enc newPath $obj ROUTED
            $enc addPoint $cx $cy
            $enc addRect [expr {$x1 - $cx}] [expr {$y1 - $cy}] [expr {$x2 - $cx}] [expr {$y2 - $cy}]
        } elseif {$x2 - $x1 >= $y2 - $y1} {
            set h [expr {($y2 - $y1) / 2}]
            set cy [expr {$y1 + $h}]
            $enc newPath $obj ROUTED
            $enc addPoint [expr {$x1 + $h}] $cy
            $enc addPoint [expr {$x2 - $h}] $cy
        } else {
            set h [expr {($x2 - $x1) / 2}]
            set cx [expr {$x1 + $h}]
            $enc newPath $obj ROUTED
            $enc addPoint $cx [expr {$y1 + $h}]
            $enc addPoint $cx [expr {$y2 - $h}]
        }
    }
}

# A net's wire made anew from shapes
proc encode_shapes {net shapes} {
    set w [$net getWire]
    if {$w ne "NULL"} { odb::dbWire_destroy $w }
    if {![llength $shapes]} return
    set w [odb::dbWire_create $net]
    set enc [odb::dbWireEncoder]
    $enc begin $w
    encode_into $enc $shapes
    $enc end
}

# Shapes added to a net's wire, whose own paths stay as they are
proc append_shapes {net shapes} {
    set enc [odb::dbWireEncoder]
    $enc append [$net getWire]
    encode_into $enc $shapes
    $enc end
}

# Places where a branch may join a net: points on its Metal2 and Metal3
# segments, at least 'end' from each segment's ends and 'margin' from the
# net's other shapes on that layer, nearest to (x, y) first; the nearest
# such point of each segment. Each is {shape px py horizontal distance};
# segments not in 'protected' (those that reach the driver through Metal3
# and below, whose diffusion then guards a branch's gates against antenna
# charge while Metal3 is etched) count 'penalty' more.
proc join_points {shapes x y margin end {protected {}} {penalty 0}} {
    set out {}
    set step 240
    foreach s $shapes {
        lassign $s id kind name x1 y1 x2 y2
        if {$kind ne "seg" || $name ni {Metal2 Metal3} || [lindex $s 10]} continue
        set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
        if {$horizontal} {
            lassign [list $x1 $x2 $y1 $y2 $x] lo hi c1 c2 want
        } else {
            lassign [list $y1 $y2 $x1 $x2 $y] lo hi c1 c2 want
        }
        if {$lo + 2 * $end > $hi} continue
        # the stretches of the segment that the net's other shapes cover
        set blocked {}
        foreach t $shapes {
            if {$t eq $s} continue
            foreach b [metal_boxes $t] {
                lassign $b l bx1 by1 bx2 by2
                if {$l ne $name} continue
                if {$horizontal} {
                    if {$by2 < $c1 || $by1 > $c2} continue
                    lappend blocked [list $bx1 $bx2]
                } else {
                    if {$bx2 < $c1 || $bx1 > $c2} continue
                    lappend blocked [list $by1 $by2]
                }
            }
        }
        set best {}
        for {set p [expr {$lo + $end}]} {$p <= $hi - $end} {incr p $step} {
            set clear 1
            foreach iv $blocked {
                lassign $iv a b
                if {$a <= $p + $margin && $b >= $p - $margin} { set clear 0; break }
            }
            if {!$clear} continue
            set d [expr {abs($p - $want)}]
            if {$best eq "" || $d < [lindex $best 1]} { set best [list $p $d] }
        }
        if {$best eq ""} continue
        set p [lindex $best 0]
        if {$horizontal} {
            set px $p
            set py [expr {($y1 + $y2) / 2}]
        } else {
            set px [expr {($x1 + $x2) / 2}]
            set py $p
        }
        set cost [expr {abs($px - $x) + abs($py - $y) + ([lindex $s 0] in $protected ? 0 : $penalty)}]
        lappend out [list $s $px $py $horizontal $cost]
    }
    lsort -real -index 4 $out
}

# Ids of the shapes that reach a pin of 'drivers' (a list of pin shape
# lists) through shapes on Metal3 and below
proc lower_reach {shapes drivers} {
    set flat {}
    foreach p $drivers { lappend flat {*}$p }
    set reached {}
    set todo {}
    foreach s $shapes {
        if {![is_upper $s] && [touches_any [metal_boxes $s] $flat]} { lappend todo $s }
    }
    set seen [dict create]
    while {[llength $todo]} {
        set s [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen [lindex $s 0]]} continue
        dict set seen [lindex $s 0] 1
        lappend reached [lindex $s 0]
        set mb [metal_boxes $s]
        foreach t $shapes {
            if {[is_upper $t] || [dict exists $seen [lindex $t 0]]} continue
            if {[touches_any $mb [metal_boxes $t]]} { lappend todo $t }
        }
    }
    return $reached
}

# A routed wire less its dead ends: one round at a time, a via without
# metal or a pin at one of its layers goes, and a segment with fewer than
# two neighbours (pins counted); 'pins' is a list of pin shape lists
proc drop_dead_ends {shapes pins} {
    set flat {}
    foreach p $pins { lappend flat {*}$p }
    set live $shapes
    while 1 {
        set next {}
        foreach s $live {
            set mb [metal_boxes $s]
            set others {}
            foreach t $live { if {$t ne $s} { lappend others {*}[metal_boxes $t] } }
            if {[lindex $s 1] eq "via"} {
                set ok 1
                foreach b $mb { if {![touches_any [list $b] $others] && ![touches_any [list $b] $flat]} { set ok 0 } }
            } else {
                set degree 0
                foreach p $pins { if {[touches_any $mb $p]} { incr degree } }
                foreach t $live { if {$t ne $s && [touches_any $mb [metal_boxes $t]]} { incr degree } }
                set ok [expr {$degree > 1}]
            }
            if {$ok} { lappend next $s }
        }
        if {[llength $next] == [llength $live]} break
        set live $next
    }
    return $live
}

# Vias of a wire whose pad on Metal2 or Metal3 touches no segment (patches
# included) on that layer: a pad alone is under the layers' minimum area,
# so a cut back that leaves one has to route the net again
proc bare_pads {shapes} {
    set segs {}
    foreach s $shapes { if {[lindex $s 1] eq "seg"} { lappend segs [metal_boxes $s] } }
    set out {}
    foreach s $shapes {
        if {[lindex $s 1] ne "via"} continue
        foreach b [metal_boxes $s] {
            if {[lindex $b 0] ni {Metal2 Metal3}} continue
            set touched 0
            foreach g $segs { if {[touches_any [list $b] $g]} { set touched 1; break } }
            if {!$touched} { lappend out [concat [lindex $s 0] $b] }
        }
    }
    return $out
}
