# ============================================================================
# eco4.tcl  --  revision 0x07 on release 1.5's routed top, in metal only
# ============================================================================
# The eco3 stage (flow/eco3/eco3.tcl) on release 1.5's top, for revision
# 0x07. No cell is added, removed, moved or resized. flow/eco4/plan.py
# chooses the spares and the pins that move; this script moves them, cuts
# back the wires that lead to pins that left a net, and routes only the new
# wires on Metal1 to Metal3: every existing net is held as special wiring
# while the router works, and a net that gains a pin gets it by a branch
# that starts on one of its own Metal2 or Metal3 segments, so that none of
# its existing shapes changes.

set platform $::env(PLATFORM_DIR)
set out      $::env(ECO4_OUT)
set dump     $out/dump
file mkdir $out $dump
source [file join [file dirname [info script]] .. eco3 wires.tcl]

# ------------------------------------------------------------- design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ECO4_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO4_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO4_BASE_ODB)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set report [open $out/eco4_report.txt w]
proc note {text} {
    puts "eco4: $text"
    puts $::report $text
    flush $::report
}
proc fail {text} {
    note "FAIL: $text"
    error "eco4: $text"
}
proc um {v} { format %.3f [expr {$v / double($::dbu)}] }
proc setting {key} {
    if {![regexp "\"$key\":\\s*(\"\[^\"\]*\"|\[0-9.\]+)" $::settings -> value]} { fail "no $key in the settings" }
    string trim $value \"
}
set fh [open $::env(ECO4_SETTINGS)]
set settings [read $fh]
close $fh
set route_layers [setting route_layers]
set top_layer [lindex [split $route_layers -] end]
set allowed_shapes {Metal1 Metal2 Metal3}

# ------------------------------------------------------------- the start
set existing [dict create]
foreach i [$block getInsts] {
    dict set existing [$i getName] [list [$i getLocation] [[$i getMaster] getName] [$i getPlacementStatus] [$i getOrient]]
}
set wires_before [dict create]
set special_before [dict create]
proc special_shapes {net} {
    set shapes {}
    foreach sw [$net getSWires] {
        foreach sb [$sw getWires] {
            lappend shapes [list [$sb getTechLayer] [$sb xMin] [$sb yMin] [$sb xMax] [$sb yMax] [$sb isVia]]
        }
    }
    return $shapes
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict set special_before [$net getName] [special_shapes $net]
    } else {
        dict set wires_before [$net getName] [shapes_of $net]
    }
}
note "start: [dict size $existing] cells, [dict size $wires_before] signal and clock nets, [dict size $special_before] supply nets"

# ------------------------------------------------------------- timing before
# Each register's setup and hold slack at D, SCD, SCE and RESET_B and its
# clock arrival, on wires extracted here, before and after the change, so
# that the stage reports what the change moved and times every sink of a
# touched tree net again at both corners.
set ::clock_tree_built 1
foreach sdc $::env(ECO4_TIMING_SDC) { source $sdc }
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
proc timing_figures {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set values [dict create]
    foreach i [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq* [[$i getMaster] getName]]} continue
        set name [$i getName]
        if {[string match spare_* $name] && ![dict exists $::used $name]} continue
        set row {}
        foreach pin {D SCD SCE RESET_B} {
            set p [get_pins $name/$pin]
            lappend row [get_property $p slack_max] [get_property $p slack_min]
        }
        set c [get_pins $name/CLK]
        lappend row [get_property $c arrival_max_rise] [get_property $c arrival_min_rise]
        dict set values $name $row
    }
    return $values
}
set used [dict create]
set timing_before [timing_figures]
note "timing before: [dict size $timing_before] registers timed"

# ------------------------------------------------------------- dump
set fh [open $dump/instances.tsv w]
puts $fh "# name\tmaster\tx_um\ty_um\tkind (centre of the cell), written by flow/eco4/eco4.tcl"
set fp [open $dump/pins.tsv w]
puts $fp "# inst\tpin\tnet\tio, written by flow/eco4/eco4.tcl"
foreach i [$block getInsts] {
    set m [$i getMaster]
    set mn [$m getName]
    if {[string match sg13g2_fill* $mn]} continue
    set b [$i getBBox]
    set kind [expr {[$m isBlock] ? "block" : "cell"}]
    puts $fh [join [list [$i getName] $mn [um [expr {([$b xMin] + [$b xMax]) / 2}]] [um [expr {([$b yMin] + [$b yMax]) / 2}]] $kind] \t]
    foreach it [$i getITerms] {
        if {[$it getSigType] in {POWER GROUND}} continue
        set net [$it getNet]
        if {$net eq "NULL"} continue
        puts $fp [join [list [$i getName] [[$it getMTerm] getName] [$net getName] [$it getIoType]] \t]
    }
}
close $fh
close $fp
set fh [open $dump/ports.tsv w]
puts $fh "# port\tnet\tio, written by flow/eco4/eco4.tcl"
foreach bt [$block getBTerms] {
    if {[$bt getSigType] in {POWER GROUND}} continue
    puts $fh [join [list [$bt getName] [[$bt getNet] getName] [$bt getIoType]] \t]
}
close $fh
note "dump: instances, pins and ports written for the plan"

# ------------------------------------------------------------- plan
# Every pin of this stage must move. A net whose remaining wire would still
# cover a pin that leaves it (metal of the net on Metal1 or Metal2 within
# 0.25 um of the pin, a wire that runs over it to other pins) is routed
# anew. Where the cut back would take shapes on Via3 and above, which stay
# as they are, those shapes stay joined to the net as a stub.
# covered returns 1 for a covered pin, 2 for a stub, and 0 otherwise.
proc covered {shapes gone keep} {
    set live [cut_back $shapes $gone $keep]
    set upper 0
    if {[llength [cut_back $shapes $gone $keep 0]] != [llength $live]} {
        set lower [cut_back $shapes $gone $keep 0]
        foreach s $live { if {[is_upper $s] && $s ni $lower} { set upper 2 } }
    }
    foreach s $live {
        foreach b [metal_boxes $s] {
            lassign $b l x1 y1 x2 y2
            if {$l ni {Metal1 Metal2}} continue
            foreach g $gone {
                lassign $g gl gx1 gy1 gx2 gy2
                if {$gl ni {Metal1 Metal2}} continue
                if {$x1 <= $gx2 + 250 && $gx1 - 250 <= $x2 && $y1 <= $gy2 + 250 && $gy1 - 250 <= $y2} { return 1 }
            }
        }
    }
    return $upper
}

# The stub of a net whose cut back keeps shapes on Via3 and above: each
# kept via on Via3 or above whose Metal3 pad the cut left bare gets back the
# Metal3 shapes that touched that pad, so that the pad keeps its area.
proc restore_pads {shapes live} {
    while 1 {
        set more {}
        foreach s $live {
            if {[lindex $s 1] ne "via" || ![is_upper $s]} continue
            foreach b [metal_boxes $s] {
                if {[lindex $b 0] ne "Metal3"} continue
                foreach t $shapes {
                    if {$t in $live || $t in $more || [lindex $t 1] ne "seg" || [lindex $t 2] ne "Metal3"} continue
                    if {[touches_any [list $b] [metal_boxes $t]]} { lappend more $t }
                }
            }
        }
        if {![llength $more]} { return $live }
        set live [concat $live $more]
        if {![llength [lmap p [bare_pads $live] { if {[lindex $p 1] ne "Metal3"} continue; set p }]]} { return $live }
    }
}
if {[catch {exec python3 $::env(ECO4_PLANNER) $::env(ECO4_SETTINGS) $dump $::env(ECO4_TERMS) $out $::env(ECO4_EARLIER_USED)} result]} {
    puts $result
    fail "the plan failed"
}
# the pins that each existing net loses
set leaving [dict create]
set fh [open $out/plan.tsv]
foreach line [split [read $fh] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "net\t*" $line]} continue
    lassign [split $line \t] - cell pin netname
    set it [[$block findInst $cell] findITerm $pin]
    set old [$it getNet]
    if {$old ne "NULL" && [$old getName] ne $netname} { dict lappend leaving [$old getName] $it }
}
close $fh
set anew {}
set stubs {}
dict for {name iterms} $leaving {
    set net [$block findNet $name]
    set gone {}
    foreach it $iterms { lappend gone {*}[iterm_boxes $it] }
    set cover [covered [dict get $wires_before $name] $gone [pins_of_net $net $iterms]]
    if {$cover == 0} continue
    if {$cover == 2} { lappend stubs $name; continue }
    # every pin of this stage must move, so a covered net is routed anew,
    # which its shapes on Via3 and above may not be
    if {[llength [lmap t [dict get $wires_before $name] { if {![is_upper $t]} continue; set t }]]} {
        fail "$name covers a pin that leaves it and has shapes on Via3 and above"
    }
    lappend anew $name
}
puts $result
foreach line [split $result \n] { if {[string match plan:* $line]} { puts $::report $line } }
note "plan: [llength $anew] nets would still cover a pin that leaves them, and are routed anew[expr {[llength $anew] ? ": [join $anew {, }]" : ""}]"
note "plan: [llength $stubs] nets keep shapes on Via3 and above that led to a pin that leaves them, as a stub[expr {[llength $stubs] ? ": [join $stubs {, }]" : ""}]"
set fh [open $out/used_spares.tsv]
foreach line [split [read $fh] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] cell master cluster role use
    dict set used $cell $use
}
close $fh

# ------------------------------------------------------------- apply
# Pins move in the plan's order. A net that loses a pin has its wire cut
# back to its other pins; dont_touch nets and cells are opened for the
# move and closed again.
set lost [dict create]
set gained [dict create]
set ::reopen [dict create]
set ::reinst [dict create]
set new_nets [dict create]
set fh [open $out/plan.tsv]
set moves 0
foreach line [split [read $fh] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set f [split $line \t]
    if {[lindex $f 0] eq "net" && [llength $f] == 2} {
        set netname [lindex $f 1]
        if {[$block findNet $netname] ne "NULL"} { fail "new net $netname exists already" }
        dict set new_nets $netname [odb::dbNet_create $block $netname]
        continue
    }
    if {[lindex $f 0] ne "pin" || [llength $f] != 4} { fail "unparsed plan line: $line" }
    lassign $f - cell pin netname
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { fail "plan names no cell $cell" }
    set it [$inst findITerm $pin]
    if {$it eq "NULL"} { fail "$cell has no pin $pin" }
    set net [$block findNet $netname]
    if {$net eq "NULL"} { fail "plan names no net $netname" }
    set old [$it getNet]
    if {$old eq $net} { fail "$cell/$pin is on $netname already" }
    foreach n [list $old $net] {
        if {$n ne "NULL" && [$n isDoNotTouch]} { $n setDoNotTouch 0; dict set ::reopen [$n getName] $n }
    }
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; dict set ::reinst [$inst getName] $inst }
    if {$old ne "NULL"} {
        $it disconnect
        if {![dict exists $new_nets [$old getName]]} { dict lappend lost [$old getName] $it }
    }
    $it connect $net
    if {![dict exists $new_nets $netname]} { dict lappend gained $netname $it }
    incr moves
}
close $fh
note "apply: $moves pins moved, [dict size $new_nets] new nets; [dict size $lost] existing nets lose pins, [dict size $gained] gain pins"

# Cut back: shapes on the pins that left, then dead ends; a tie net left
# with no load loses its wire and its tie cell's output
set cut_removed [dict create]
set tie_nets_gone {}
dict for {name iterms} $lost {
    set net [$block findNet $name]
    set shapes [dict get $wires_before $name]
    set gone {}
    foreach it $iterms { lappend gone {*}[iterm_boxes $it] }
    set joined [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    set keep [pins_of_net $net $joined]
    set loads 0
    foreach it [$net getITerms] { if {[$it getIoType] eq "INPUT"} { incr loads } }
    if {$loads == 0 && [string match spare_*_net $name]} {
        set w [$net getWire]
        if {$w ne "NULL"} { odb::dbWire_destroy $w }
        foreach it [$net getITerms] { $it disconnect }
        dict set cut_removed $name [llength $shapes]
        lappend tie_nets_gone $name
        odb::dbNet_destroy $net
        continue
    }
    if {$name in $anew} {
        encode_shapes $net {}
        dict set cut_removed $name [llength $shapes]
        dict set gained $name {}
        continue
    }
    if {$name in $stubs} {
        # the shapes on Via3 and above stay joined to the pins that stay:
        # each counts as a pin for the cut
        set upper_pins [lmap t $shapes { if {![is_upper $t]} continue; metal_boxes $t }]
        set live [restore_pads $shapes [cut_back $shapes $gone [concat $keep $upper_pins]]]
        puts $::report "cut back: $name keeps a stub on Via3 and above"
    } else {
        set live [cut_back $shapes $gone $keep]
    }
    # a cut that leaves a via's pad bare on Metal2 or Metal3 (under the
    # minimum area): a spare net is routed anew, a design net stops the stage
    set bare [lmap p [bare_pads $live] { if {$p in [bare_pads $shapes]} continue; set p }]
    if {[llength $bare]} {
        if {![string match spare_* $name]} { fail "the cut back of $name leaves bare via pads: $bare" }
        encode_shapes $net {}
        dict set cut_removed $name [llength $shapes]
        dict set gained $name {}
        lappend anew $name
        puts $::report "cut back: $name would leave [llength $bare] bare via pads; routed anew"
        continue
    }
    encode_shapes $net $live
    dict set cut_removed $name [expr {[llength $shapes] - [llength $live]}]
}
note "cut back: [dict size $cut_removed] nets, [tcl::mathop::+ 0 {*}[dict values $cut_removed]] shapes removed; [llength $tie_nets_gone] tie nets left without a load removed with their wire[expr {[llength $tie_nets_gone] ? ": [join $tie_nets_gone {, }]" : ""}]"
dict for {name count} $cut_removed { puts $::report "cut back: $name, $count shapes removed" }

# Nets that the settings route anew, each named by a pin of the start: a
# net that gains pins and whose wire lies where a branch finds no room
if {![regexp {"route_anew":\s*\[([^]]*)\]} $settings -> entries]} { fail "no route_anew in the settings" }
set route_anew [lmap {- ref} [regexp -all -inline {"pin":\s*"([^"]*)"} $entries] { set ref }]
foreach ref $route_anew {
    lassign [split $ref /] cell pin
    set it [[$block findInst $cell] findITerm $pin]
    if {$it eq "NULL"} { fail "route_anew names no pin $ref" }
    set net [$it getNet]
    set name [$net getName]
    if {![dict exists $gained $name]} { fail "route_anew: $name gains no pin" }
    set count [llength [dict get $wires_before $name]]
    encode_shapes $net {}
    dict set lost $name {}
    lappend anew $name
    puts $::report "cut back: $name, $count shapes removed, routed anew (settings)"
}
note "route anew: [llength $route_anew] nets by the settings[expr {[llength $route_anew] ? ", named by [join $route_anew {, }]" : ""}]"

# Branches: each existing net that gains pins and keeps a wire gets them on
# a net of its own (eco4_branch_K), routed to a port pin that lies on one of
# the net's segments; the net's held copy leaves a gap round that pin, and
# the branch's wire joins the net's afterwards.
# The join pin is 1 um long, with 0.5 um of gap on each side in the held
# copy, and stands 1 um more from the segment's ends, so that the pieces
# left on either side keep the layer's minimum area
set pin_half 500
set pin_gap  500
set pin_end  2000
# A join point that reaches the net's driver only through Metal4 or above
# counts 200 um more: the branch's gates would then see the branch's metal
# alone while Metal3 is etched
set unguarded_penalty 200000
set branches {}
set whole {}
set k 0
dict for {name iterms} $gained {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} { lappend whole $net; continue }
    set sx 0; set sy 0
    foreach it $iterms {
        set r [$it getBBox]
        set sx [expr {$sx + ([$r xMin] + [$r xMax]) / 2}]
        set sy [expr {$sy + ([$r yMin] + [$r yMax]) / 2}]
    }
    set n [llength $iterms]
    set nshapes [shapes_of $net]
    set drivers {}
    foreach it [$net getITerms] { if {[$it getIoType] eq "OUTPUT"} { lappend drivers [iterm_boxes $it] } }
    set guarded [lower_reach $nshapes $drivers]
    set candidates [join_points $nshapes [expr {$sx / $n}] [expr {$sy / $n}] [expr {$pin_half + $pin_gap}] $pin_end \
                        $guarded $unguarded_penalty]
    # a short net (a few um between two cells) has no such segment: its
    # pieces beside the gap may then be short, which the held copy alone
    # shows (see the round loop)
    if {![llength $candidates]} {
        set candidates [join_points $nshapes [expr {$sx / $n}] [expr {$sy / $n}] [expr {$pin_half + $pin_gap}] \
                            [expr {$pin_half + $pin_gap}] $guarded $unguarded_penalty]
    }
    if {![llength $candidates]} { fail "$name has no Metal2 or Metal3 segment where a branch may join it" }
    set branch [odb::dbNet_create $block eco4_branch_$k]
    $branch setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} { $branch setNonDefaultRule [$net getNonDefaultRule] }
    foreach it $iterms { $it disconnect; $it connect $branch }
    lappend branches [dict create net $net branch $branch iterms $iterms candidates $candidates choice 0 bterm NULL sw NULL]
    incr k
}
note "branches: [llength $branches] nets gain pins by a branch; [llength $whole] nets that gain pins have no wire left and are routed whole[expr {[llength $whole] ? ": [join [lmap n $whole { $n getName }] {, }]" : ""}]"

proc place_join {index} {
    set b [lindex $::branches $index]
    set net [dict get $b net]
    set choice [dict get $b choice]
    if {$choice >= [llength [dict get $b candidates]]} { fail "[$net getName]: no join point left for its branch" }
    lassign [lindex [dict get $b candidates] $choice] seg px py horizontal
    lassign $seg id kind lname x1 y1 x2 y2 layer
    if {[dict get $b bterm] ne "NULL"} { odb::dbBTerm_destroy [dict get $b bterm] }
    set bt [odb::dbBTerm_create [dict get $b branch] "eco4_join_$index"]
    $bt setIoType INPUT
    set bp [odb::dbBPin_create $bt]
    set h $::pin_half
    set g [expr {$::pin_half + $::pin_gap}]
    if {$horizontal} {
        odb::dbBox_create $bp $layer [expr {$px - $h}] $y1 [expr {$px + $h}] $y2
        set pieces [list [list $x1 $y1 [expr {$px - $g}] $y2] [list [expr {$px + $g}] $y1 $x2 $y2]]
    } else {
        odb::dbBox_create $bp $layer $x1 [expr {$py - $h}] $x2 [expr {$py + $h}]
        set pieces [list [list $x1 $y1 $x2 [expr {$py - $g}]] [list $x1 [expr {$py + $g}] $x2 $y2]]
    }
    $bp setPlacementStatus PLACED
    dict set b bterm $bt
    dict set b seg_id $id
    dict set b layer $layer
    dict set b pieces $pieces
    dict set b point [list $px $py $lname]
    lset ::branches $index $b
}

# The held copy of a net: its shapes as special wiring of the net, with the
# gap of its branch's join point
proc hold_net {net {gap {}}} {
    set sw [odb::dbSWire_create $net ROUTED]
    foreach s [shapes_of $net] {
        lassign $s id kind name x1 y1 x2 y2 obj vx vy flag
        if {$gap ne "" && $id == [dict get $gap seg_id]} {
            foreach p [dict get $gap pieces] {
                lassign $p a b c d
                if {$c > $a && $d > $b} { odb::dbSBox_create $sw [dict get $gap layer] $a $b $c $d NONE }
            }
            continue
        }
        if {$kind eq "via"} {
            odb::dbSBox_create $sw $obj $vx $vy NONE
        } else {
            odb::dbSBox_create $sw $obj $x1 $y1 $x2 $y2 NONE
        }
    }
    set w [$net getWire]
    $w detach
    $net setSpecial
    return [list $net $w $sw]
}

for {set i 0} {$i < [llength $branches]} {incr i} { place_join $i }
set routed [concat [dict values $new_nets] $whole [lmap b $branches { dict get $b branch }]]
set routed_names [lmap n $routed { $n getName }]
set held [dict create]
set branch_of [dict create]
foreach b $branches { dict set branch_of [[dict get $b net] getName] $b }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $routed_names} continue
    if {[$net getWire] eq "NULL"} continue
    set gap [expr {[dict exists $branch_of [$net getName]] ? [dict get $branch_of [$net getName]] : {}}]
    dict set held [$net getName] [hold_net $net $gap]
}
note "route: [dict size $held] existing nets held as special wiring; [llength $routed] nets to route on $route_layers"

# ------------------------------------------------------------- route
# Rounds: a branch whose wire is in a violation moves to its next join
# point, and only the nets that moved are routed again.
source $::env(ECO4_FASTROUTE)
set_net_routing -layers $route_layers [get_nets $routed_names]
set_nets_to_route $routed_names
global_route
proc violations {file} {
    set found {}
    if {![file exists $file]} { return $found }
    set fh [open $file]
    set current {}
    foreach line [split [read $fh] \n] {
        if {[string match "violation type:*" $line]} {
            if {[llength $current]} { lappend found $current }
            set current [list [string trim [lindex [split $line :] 1]]]
        } elseif {[regexp {srcs:\s*(.*)} $line -> srcs]} {
            lappend current [lmap s $srcs { regsub {^net:} $s {} }]
        } elseif {[regexp {bbox = (.*)} $line -> box]} {
            lappend current $box
        }
    }
    if {[llength $current]} { lappend found $current }
    close $fh
    return $found
}
set own_overlaps {}
proc own_branch {a b} {
    foreach {x y} [list $a $b $b $a] {
        if {[regexp {^eco4_branch_(\d+)$} $x -> index] && [[dict get [lindex $::branches $index] net] getName] eq $y} { return 1 }
    }
    return 0
}
set round 0
while 1 {
    incr round
    set drc $out/eco4_route_drc_$round.rpt
    # no diode may be added: antennas are checked after the route, and a
    # branch with a violation moves like one with a rule violation
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 -top_routing_layer $top_layer -skip_antennas
    set found [violations $drc]
    set antenna_file $out/eco4_antenna_$round.rpt
    set antennas [check_antennas -report_file $antenna_file]
    note "route: round $round, $antennas antenna violations"
    if {$antennas} {
        set fh [open $antenna_file]
        set text [read $fh]
        close $fh
        foreach n $routed_names {
            if {[string first $n $text] >= 0} { lappend found [list Antenna [list $n] {}] }
        }
        if {![llength $found]} { fail "$antennas antenna violations on no net of this stage: see $antenna_file" }
    }
    note "route: round $round, [llength $found] violations"
    if {![llength $found]} break
    set again {}
    set held_only 0
    foreach v $found {
        puts $::report "route: round $round: $v"
        # a violation among held nets alone lies in a held copy's gap
        # pieces, which are whole again once the wires come back; the rule
        # check on the whole top after the merge judges them
        if {![llength [lmap n [lindex $v 1] { if {$n ni $routed_names} continue; set n }]]} { incr held_only; continue }
        # a branch against its own net's held copy is one net once joined;
        # the rule check on the whole top after the merge judges it too
        set pair [lindex $v 1]
        if {[llength $pair] == 2 && [own_branch [lindex $pair 0] [lindex $pair 1]]} {
            foreach n $pair { if {![string match eco4_branch_* $n] && $n ni $own_overlaps} { lappend own_overlaps $n } }
            incr held_only
            continue
        }
        foreach n [lindex $v 1] {
            if {[regexp {^eco4_branch_(\d+)$} $n -> index] && $index ni $again} { lappend again $index }
        }
    }
    if {$held_only == [llength $found]} {
        note "route: round $round, the $held_only violations lie among held nets alone, or between a branch and its own net"
        break
    }
    if {$round >= 8} {
        dict for {name entry} $held {
            lassign $entry net w sw
            odb::dbSWire_destroy $sw
            $net clearSpecial
            $w attach $net
        }
        write_def $out/eco4_failed.def
        fail "[llength $found] routing violations after round $round: see $drc and eco4_failed.def"
    }
    # violations among nets routed whole alone: the router's next call goes
    # on from its wires
    if {![llength $again]} {
        note "route: round $round, the violations lie on nets routed whole; the router goes on from its wires"
        continue
    }
    global_route -start_incremental
    foreach index $again {
        set b [lindex $branches $index]
        set net [dict get $b net]
        dict set b choice [expr {[dict get $b choice] + 1}]
        lset branches $index $b
        # the net's held copy goes back to its wire, and is held again with
        # the new gap
        lassign [dict get $held [$net getName]] n w sw
        odb::dbSWire_destroy $sw
        $net clearSpecial
        $w attach $net
        set bw [[dict get $b branch] getWire]
        if {$bw ne "NULL"} { odb::dbWire_destroy $bw }
        place_join $index
        dict set held [$net getName] [hold_net $net [lindex $branches $index]]
        note "route: [$net getName] moves its join point to choice [dict get [lindex $branches $index] choice] at [dict get [lindex $branches $index] point]"
    }
    global_route -end_incremental
}

# Every held wire back
dict for {name entry} $held {
    lassign $entry net w sw
    odb::dbSWire_destroy $sw
    $net clearSpecial
    $w attach $net
}
# Each branch's wire joins its net's; its pins go back to the net. The
# net's segment under the join is split at the branch's contact point (a
# via's centre, or the end of a segment's centre line), so that the branch
# starts at a vertex of the net's wire; the two halves cover the segment
# exactly, and the compare counts them as the segment.
set joins {}
set splits [dict create]
foreach b $branches {
    set net [dict get $b net]
    set branch [dict get $b branch]
    set shapes [shapes_of $branch]
    if {![llength $shapes]} { fail "[$branch getName] has no wire" }
    puts $::report "branch: [$branch getName] of [$net getName]: [join [lmap t $shapes { lrange $t 1 6 }] {; }]"
    set seg [lindex [lindex [dict get $b candidates] [dict get $b choice]] 0]
    lassign $seg sid skind sname x1 y1 x2 y2 slayer
    set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
    set h [expr {$horizontal ? ($y2 - $y1) / 2 : ($x2 - $x1) / 2}]
    # the router's dead ends go (a via stack that lands on nothing)
    set pins [concat [lmap it [dict get $b iterms] { iterm_boxes $it }] [list [list [list $sname $x1 $y1 $x2 $y2]]]]
    set before_dead [llength $shapes]
    set shapes [drop_dead_ends $shapes $pins]
    if {[llength $shapes] < $before_dead} { puts $::report "branch: [$branch getName]: [expr {$before_dead - [llength $shapes]}] shapes of dead ends dropped" }
    # branch wire that runs inside the segment, along it, is the segment's
    # own metal: it goes
    set shapes [lmap t $shapes {
        lassign $t tid tkind tname tx1 ty1 tx2 ty2
        if {$tkind eq "seg" && $tname eq $sname && $tx1 >= $x1 && $tx2 <= $x2 && $ty1 >= $y1 && $ty2 <= $y2} continue
        set t
    }]
    set contact {}
    foreach t $shapes {
        lassign $t tid tkind tname tx1 ty1 tx2 ty2 tobj vx vy
        if {$tkind eq "via"} {
            foreach mb [metal_boxes $t] {
                if {[boxes_touch $mb [list $sname $x1 $y1 $x2 $y2]]} { set contact [list $vx $vy] }
            }
        } elseif {$tname eq $sname && [boxes_touch [list $tname $tx1 $ty1 $tx2 $ty2] [list $sname $x1 $y1 $x2 $y2]]} {
            set th [expr {min($tx2 - $tx1, $ty2 - $ty1) / 2}]
            foreach {ex ey} [list [expr {$tx1 + $th}] [expr {$ty1 + $th}] [expr {$tx2 - $th}] [expr {$ty2 - $th}]] {
                if {$ex >= $x1 && $ex <= $x2 && $ey >= $y1 && $ey <= $y2} { set contact [list $ex $ey] }
            }
        }
        if {[llength $contact]} break
    }
    if {![llength $contact]} { fail "[$branch getName] does not reach [$net getName]'s segment" }
    lassign $contact cx cy
    set on_line [expr {$horizontal ? $cy == $y1 + $h && $cx > $x1 + $h && $cx < $x2 - $h : $cx == $x1 + $h && $cy > $y1 + $h && $cy < $y2 - $h}]
    set kept {}
    foreach t [shapes_of $net] { if {[lindex $t 0] != $sid} { lappend kept $t } }
    if {$on_line} {
        if {$horizontal} {
            set halves [list [list 0 seg $sname $x1 $y1 [expr {$cx + $h}] $y2 $slayer 0 0 0] [list 0 seg $sname [expr {$cx - $h}] $y1 $x2 $y2 $slayer 0 0 0]]
        } else {
            set halves [list [list 0 seg $sname $x1 $y1 $x2 [expr {$cy + $h}] $slayer 0 0 0] [list 0 seg $sname $x1 [expr {$cy - $h}] $x2 $y2 $slayer 0 0 0]]
        }
        encode_shapes $net [concat $kept $halves]
        dict set splits [$net getName] [list [lrange $seg 1 6] [lmap x $halves { lrange $x 1 6 }]]
    }
    append_shapes $net $shapes
    odb::dbWire_destroy [$branch getWire]
    foreach it [dict get $b iterms] { $it disconnect; $it connect $net }
    odb::dbBTerm_destroy [dict get $b bterm]
    odb::dbNet_destroy $branch
    lassign [dict get $b point] px py lname
    lappend joins "[$net getName] at ([um $cx], [um $cy]) on $lname, choice [dict get $b choice], [llength $shapes] shapes[expr {$on_line ? ", segment split there" : ", off the segment's centre line"}]"
}
foreach line $joins { puts $::report "join: $line" }
dict for {name net} $::reopen { if {[$block findNet $name] ne "NULL"} { $net setDoNotTouch 1 } }
dict for {name inst} $::reinst { $inst setDoNotTouch 1 }
foreach name [dict keys $new_nets] {
    if {[regexp {^eco[34]_(clock|reset|scan_en)_} $name]} { [$block findNet $name] setDoNotTouch 1 }
}
dict for {name use} $used {
    if {[string match tree_* $use]} { [$block findInst $name] setDoNotTouch 1 }
}

# ------------------------------------------------------------- compare
# Every existing net's shapes against the start's: a net that lost pins
# may only have lost shapes, a net that gained pins only gained them, and
# every other net is unchanged. Every new shape lies on Metal1 to Metal3.
set changed {}
set rerouted {}
set new_shapes {}
set cut_shapes {}
set layers [dict create]
dict for {name before} $wires_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {$name ni $tie_nets_gone} { lappend changed "$name (gone)" }
        continue
    }
    set a [geometry_of $before]
    set b [geometry_of [shapes_of $net]]
    if {[dict exists $splits $name]} {
        # the split segment's halves stand for it
        lassign [dict get $splits $name] whole halves
        set b [lsort [concat [lmap s $b { if {$s in $halves} continue; set s }] [list $whole]]]
    }
    if {$a eq $b} continue
    set removed [lmap s $a { if {$s in $b} continue; set s }]
    set added   [lmap s $b { if {$s in $a} continue; set s }]
    set may_lose [dict exists $lost $name]
    set may_gain [dict exists $gained $name]
    if {([llength $removed] && !$may_lose) || ([llength $added] && !$may_gain)} { lappend changed $name }
    lappend rerouted "$name: [llength $removed] shapes cut back, [llength $added] added"
    foreach s $added { dict incr layers [lindex $s 1]; lappend new_shapes [concat $name $s] }
    foreach s $removed { lappend cut_shapes [concat $name $s] }
}
dict for {name before} $special_before {
    if {[special_shapes [$block findNet $name]] ne $before} { lappend changed "$name (supply)" }
}
foreach name [dict keys $new_nets] {
    foreach s [geometry_of [shapes_of [$block findNet $name]]] { dict incr layers [lindex $s 1]; lappend new_shapes [concat $name $s] }
    lappend rerouted "$name: new"
}
# The shapes that the change added and cut, for the pictures and the record
set fh [open $out/changed_shapes.tsv w]
puts $fh "# Shapes that the eco4 stage added (+) and cut back (-), written by flow/eco4/eco4.tcl\n# sign\tnet\tseg or via\tlayer or via\tx1\ty1\tx2\ty2 (database units)"
foreach entry $new_shapes { puts $fh [join [concat + $entry] \t] }
foreach entry $cut_shapes { puts $fh [join [concat - $entry] \t] }
close $fh
foreach line $rerouted { puts $::report "rerouted: $line" }
note "compare: [llength $changed] existing nets changed other than by the plan[expr {[llength $changed] ? ": [join [lrange $changed 0 20] {, }]" : ""}]"
note "compare: [llength $rerouted] nets rerouted (the plan's), new shapes by layer or via: [join [lmap {k v} [lsort -stride 2 -index 0 $layers] { string cat $k " " $v }] {, }]"
set outside [lmap k [dict keys $layers] { if {$k in $allowed_shapes || [regexp {^Via[12]_} $k]} continue; set k }]
if {[llength $outside]} { fail "new shapes on [join $outside {, }]" }
if {[llength $changed]} { fail "existing wires changed" }
set unrouted [lmap n [dict keys $new_nets] { if {[[$block findNet $n] getWire] ne "NULL"} continue; set n }]
if {[llength $unrouted]} { fail "new nets without wire: [join $unrouted {, }]" }
# A stub's shapes end in dead ends, and a branch that crossed its own
# net's held copy overlaps it: both are expected on those nets alone.
sta::redirect_string_begin
set faults [check_wiring -verbose]
set listing [sta::redirect_string_end]
set expected 0
set others {}
foreach line [split $listing \n] {
    if {![regexp {^(\w+) (\S+) } $line -> kind name]} continue
    if {($kind eq "DeadEnd" && $name in $stubs) || ($kind eq "Overlap" && $name in $own_overlaps)} {
        incr expected
        puts $::report "check: $line (expected)"
    } else {
        lappend others $line
    }
}
note "check: check_wiring, $faults faults, $expected of them dead ends of the stubs or overlaps of a branch with its own net"
if {$faults != $expected || [llength $others]} {
    foreach line $others { puts $::report "check: $line" }
    write_db $out/eco4_failed.odb
    fail "[expr {$faults - $expected}] wiring faults besides the expected ones"
}
detailed_route -check_only -output_drc $out/eco4_check_drc.rpt
set markers 0
set expected 0
foreach v [violations $out/eco4_check_drc.rpt] {
    lassign $v kind names box
    if {[llength $names] == 1 && (($kind eq "DeadEnd" && $names in $stubs) || ($kind eq "Overlap" && $names in $own_overlaps))} {
        incr expected
    } else {
        incr markers
        puts $::report "check: rule check: $v"
    }
}
note "check: the router's rule check on the whole top, $markers violations besides $expected dead ends of the stubs or overlaps of a branch with its own net"
if {$markers} { fail "$markers violations: see eco4_check_drc.rpt" }

# ------------------------------------------------------------- timing after
set timing_after [timing_figures]
proc worst {values k} {
    set w INF
    dict for {name v} $values {
        set x [lindex $v $k]
        if {$x in {INF -INF ""}} continue
        if {$w eq "INF" || $x < $w} { set w $x }
    }
    return $w
}
set labels {D "setup" D "hold" SCD "scan setup" SCD "scan hold" SCE "scan_en setup" SCE "scan_en hold" RESET_B "recovery" RESET_B "removal"}
for {set k 0} {$k < 8} {incr k} {
    set most 0.0; set at -
    dict for {name v} $timing_before {
        if {![dict exists $timing_after $name]} continue
        set x [lindex $v $k]; set y [lindex [dict get $timing_after $name] $k]
        if {$x in {INF -INF ""} || $y in {INF -INF ""}} continue
        if {abs($y - $x) > abs($most)} { set most [expr {$y - $x}]; set at $name }
    }
    note [format "timing: %s slack at %s, extracted here: worst %s -> %s ns; registers moved by at most %+.1f ps (%s)" \
        [lindex $labels [expr {2 * $k + 1}]] [lindex $labels [expr {2 * $k}]] [worst $timing_before $k] [worst $timing_after $k] [expr {1000 * $most}] $at]
}
foreach k {8 9} label {"clock arrival, late" "clock arrival, early"} {
    set most 0.0; set at -
    dict for {name v} $timing_before {
        set x [lindex $v $k]; set y [lindex [dict get $timing_after $name] $k]
        if {$x in {INF -INF ""} || $y in {INF -INF ""}} continue
        if {abs($y - $x) > abs($most)} { set most [expr {$y - $x}]; set at $name }
    }
    note [format "timing: %s: registers moved by at most %+.1f ps (%s)" $label [expr {1000 * $most}] $at]
}
# Every sink of a touched tree net, before and after
set tree_sinks 0
foreach {name iterms} [concat $gained $lost] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {![regexp {^(clknet_|reset_tree_|scan_en_tree_)} $name]} continue
    foreach it [$net getITerms] {
        if {[$it getIoType] ne "INPUT"} continue
        set inst [[$it getInst] getName]
        if {![dict exists $timing_after $inst]} continue
        set a [dict get $timing_after $inst]
        set b [expr {[dict exists $timing_before $inst] ? [dict get $timing_before $inst] : {- - - - - - - - - -}}]
        puts $::report "tree sink: $name $inst/[[$it getMTerm] getName]: before $b; after $a"
        incr tree_sinks
    }
}
note "timing: $tree_sinks sinks of touched tree nets timed again at both corners (tree sink lines)"
# Every register whose D input the plan moves, before and after
set moved_d 0
set fh [open $out/plan.tsv]
foreach line [split [read $fh] \n] {
    if {![string match "pin\t*" $line]} continue
    lassign [split $line \t] - cell pin netname
    if {$pin ne "D" || ![dict exists $timing_after $cell]} continue
    set a [dict get $timing_after $cell]
    set b [dict get $timing_before $cell]
    note [format "timing: moved D input %s: setup %s -> %s ns, hold %s -> %s ns" $cell [lindex $b 0] [lindex $a 0] [lindex $b 1] [lindex $a 1]]
    incr moved_d
}
close $fh

# ------------------------------------------------------------- finish
set moved 0
set added 0
foreach i [$block getInsts] {
    set name [$i getName]
    if {![dict exists $existing $name]} { incr added; continue }
    lassign [dict get $existing $name] loc master status orient
    if {[$i getLocation] ne $loc || [[$i getMaster] getName] ne $master || [$i getOrient] ne $orient} { incr moved }
}
set removed 0
dict for {name entry} $existing { if {[$block findInst $name] eq "NULL"} { incr removed } }
note "finish: $added cells added, $removed removed, $moved moved or changed, fill included"
if {$added || $moved || $removed} { fail "cells added, moved or removed" }
write_db $out/6_1_fill.odb
file copy -force $::env(ECO4_BASE_SDC) $out/6_1_fill.sdc
note "routed database written"
close $report
