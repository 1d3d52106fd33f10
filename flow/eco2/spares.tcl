# ============================================================================
# spares.tcl  --  spare clusters into a routed level, existing wires held
# ============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(ECO2_OUT)
set dump     $out/dump
file mkdir $out $dump

# ------------------------------------------------------------- design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ECO2_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO2_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO2_BASE_ODB)
source $platform/setRC.tcl

set fh [open $::env(ECO2_SETTINGS)]
set text [read $fh]
close $fh
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $out/spares_report.txt w]
proc note {text} {
    puts "eco2: $text"
    puts $::report $text
    flush $::report
}
proc fail {text} {
    note "FAIL: $text"
    error "eco2: $text"
}
proc setting_on {text key} {
    if {![regexp "\"$key\":\\s*(true|false)" $text -> value]} { fail "no $key in the settings" }
    return [expr {$value eq "true"}]
}
proc um {v} { format %.3f [expr {$v / double($::dbu)}] }

# ------------------------------------------------------------- the start
# Every existing cell with its place, and every net's wire shape by shape
proc wire_shapes {net} {
    set w [$net getWire]
    if {$w eq "NULL"} { return none }
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    set shapes {}
    $itr begin $w
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set kind [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
        } else {
            set kind [[$shape getTechLayer] getName]
        }
        lappend shapes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}
proc special_shapes {net} {
    set shapes {}
    foreach sw [$net getSWires] {
        foreach sb [$sw getWires] {
            if {[$sb isVia]} {
                foreach b [$sb getViaBoxes] {
                    lappend shapes [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
                }
            } else {
                lappend shapes [list [[$sb getTechLayer] getName] [$sb xMin] [$sb yMin] [$sb xMax] [$sb yMax]]
            }
        }
    }
    return $shapes
}
set existing [dict create]
foreach i [$block getInsts] {
    dict set existing [$i getName] [list [$i getLocation] [[$i getMaster] getName] [$i getPlacementStatus] [$i getOrient]]
}
set wires_before [dict create]
set special_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict set special_before [$net getName] [special_shapes $net]
        continue
    }
    dict set wires_before [$net getName] [wire_shapes $net]
}
note "start: [dict size $existing] cells, [dict size $wires_before] signal and clock nets, [dict size $special_before] supply nets"

# ------------------------------------------------------------- histogram
# The level's cells by master, and the buffers and inverters of each tree by
# master (traced back from the flops' CLK, RESET_B and SCE pins), from which
# the settings choose the clusters' kinds
set fh [open $out/histogram.txt w]
puts $fh "# Cells of [$block getName] by master, written by flow/eco2/spares.tcl from the start database"
set hist [dict create]
foreach i [$block getInsts] {
    set m [[$i getMaster] getName]
    if {[string match sg13g2_fill* $m] || [[$i getMaster] isBlock]} continue
    dict incr hist $m
}
foreach {m c} [lsort -stride 2 -index 1 -integer -decreasing $hist] { puts $fh "cell\t$m\t$c" }
proc driver_of {net} {
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
    return ""
}
foreach {tree pin} {clock CLK reset RESET_B scan_en SCE} {
    set seen [dict create]
    set kinds [dict create]
    set todo {}
    foreach i [$block getInsts] {
        if {![string match sg13g2_sdfrbpq* [[$i getMaster] getName]]} continue
        set it [$i findITerm $pin]
        if {$it ne "NULL" && [$it getNet] ne "NULL"} { lappend todo [$it getNet] }
    }
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set d [driver_of $net]
        if {$d eq ""} continue
        set i [$d getInst]
        set m [[$i getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $m]} continue
        dict incr kinds $m
        foreach it [$i getITerms] {
            if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getMTerm] getName] in {A CLK}} { lappend todo [$it getNet] }
        }
    }
    foreach {m c} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { puts $fh "tree\t$tree\t$m\t$c" }
}
close $fh

# ------------------------------------------------------------- timing before
# The registers' setup slack at the slow corner, hold slack at the fast
# corner and clock arrival, on wires extracted here, before and after the
# spares, so that the stage reports what their wires moved.
proc timing_figures {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set values [dict create]
    foreach i [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq* [[$i getMaster] getName]]} continue
        if {[string match spare_* [$i getName]]} continue
        set d [get_pins [$i getName]/D]
        set c [get_pins [$i getName]/CLK]
        dict set values [$i getName] [list [get_property $d slack_max] [get_property $d slack_min] [get_property $c arrival_max_rise]]
    }
    # each signal port's worst setup and hold slack, which its Liberty arcs
    # carry (the paths that start or end at it)
    foreach bt [$::block getBTerms] {
        if {[$bt getSigType] in {POWER GROUND CLOCK}} continue
        set port [get_ports -quiet [$bt getName]]
        if {$port eq ""} continue
        dict set values "port:[$bt getName]" [list [get_property $port slack_max] [get_property $port slack_min] ""]
    }
    return $values
}
# The functional mode's sign-off constraints, read as the flat timing
# reads them: the tree counts as built, on-chip variation
set ::clock_tree_built 1
foreach sdc $::env(ECO2_TIMING_SDC) { source $sdc }
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set timing_before [timing_figures]
# With slack_from_signoff, the nets to keep clear are found on the level's
# release sign-off run's parasitics, max RC at slow and min RC at fast: the
# weakly driven nets' slack there is up to 0.56 ns below the nominal
# extraction's; else on the nominal extraction.
if {[setting_on $text slack_from_signoff]} { foreach corner {slow fast} {
    set spef $::env(ECO2_SIGNOFF_SPEF_[string toupper $corner])
    if {![file exists $spef]} { fail "no sign-off parasitics $spef: run the level's release sign-off first" }
    read_spef -corner $corner $spef
} }

# ------------------------------------------------------------- keep-clear nets
# Port nets; nets on a path with under slack_clear_ns of setup or hold
# slack at either corner; and nets on a setup path within slack_near_ns of
# the level's worst setup slack, whose slack the sign-off figures report.
# Every path through a net passes its driver, so the driver pin's worst
# slack is the net's.
foreach key {slack_clear_ns slack_near_ns} {
    if {![regexp "\"$key\":\\s*(\[0-9.\]+)" $text -> value]} { fail "no $key in the settings" }
    set $key $value
}
set slacks {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set d ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set d $it; break } }
    set smax INF; set smin INF
    if {$d ne ""} {
        set pin [get_pins "[[$d getInst] getName]/[[$d getMTerm] getName]"]
        set smax [get_property $pin slack_max]
        set smin [get_property $pin slack_min]
    }
    lappend slacks [list $net $smax $smin]
}
set worst INF
foreach entry $slacks {
    set smax [lindex $entry 1]
    if {$smax ne "INF" && ($worst eq "INF" || $smax < $worst)} { set worst $smax }
}
set near [expr {$worst + $slack_near_ns}]
set keep [dict create]
set ports 0; set critical 0; set close 0
foreach entry $slacks {
    lassign $entry net smax smin
    set name [$net getName]
    if {[llength [$net getBTerms]]} { dict set keep $name port; incr ports; continue }
    if {($smax ne "INF" && $smax < $slack_clear_ns) || ($smin ne "INF" && $smin < $slack_clear_ns)} {
        dict set keep $name [format "slack %s/%s" $smax $smin]
        incr critical
    } elseif {$smax ne "INF" && $smax < $near} {
        dict set keep $name [format "setup slack %s, worst %s" $smax $worst]
        incr close
    }
}
note [format "keep clear: %d port nets, %d nets on paths with under %.0f ps of slack at either corner, %d nets on setup paths within %.0f ps of the worst setup slack (%.3f ns)" \
    $ports $critical [expr {1000 * $slack_clear_ns}] $close [expr {1000 * $slack_near_ns}] $worst]
set cone 0
set clocked 0
set extremes 0
set port_registers [dict create]
if {[setting_on $text keep_port_cones]} {
# The nets of each port's combinational cone, from an input port to the
# registers it reaches and from the registers to an output port: their
# delays make the level's Liberty arcs. The settings name the ports whose
# cones are left out (the clocks, and the reset and scan_en trees, whose
# leaf nets reach every flop).
if {![regexp {"cone_ports_left_out":\s*\[([^\]]*)\]} $text -> left_out]} { fail "no cone_ports_left_out in the settings" }
set left_out [regsub -all {[",]} $left_out " "]
# ports whose cone is kept clear but not the clocks of the registers it
# reaches (the scan_en tree reaches every flop)
if {![regexp {"cone_clocks_left_out":\s*\[([^\]]*)\]} $text -> clocks_left_out]} { fail "no cone_clocks_left_out in the settings" }
set clocks_left_out [regsub -all {[",]} $clocks_left_out " "]
proc stops_cone {master} {
    expr {[$master isBlock] || [regexp {^sg13g2_(sdf|dfr|dll|dlh|slgcp|lgcp)} [$master getName]]}
}
foreach bt [$block getBTerms] {
    set net [$bt getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bt getName] in $left_out} continue
    set input [expr {[$bt getIoType] eq "INPUT"}]
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo]} {
        set n [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen [$n getName]]} continue
        dict set seen [$n getName] 1
        if {![dict exists $keep [$n getName]]} {
            dict set keep [$n getName] "cone of [$bt getName]"
            incr cone
        }
        foreach it [$n getITerms] {
            set i [$it getInst]
            if {[stops_cone [$i getMaster]]} {
                if {![[$i getMaster] isBlock] && [$bt getName] ni $clocks_left_out} { dict set port_registers [$i getName] $i }
                continue
            }
            if {$input && [$it isInputSignal]} {
                foreach o [$i getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] } }
            } elseif {!$input && [$it isOutputSignal]} {
                foreach o [$i getITerms] { if {[$o isInputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] } }
            }
        }
    }
}
# The registers whose clock arrives within clock_extreme_ns of the latest
# or the earliest: their clock paths make the level's insertion delay, and
# the clock tree path arcs of its Liberty views.
if {![regexp {"clock_extreme_ns":\s*([0-9.]+)} $text -> clock_extreme]} { fail "no clock_extreme_ns in the settings" }
set arrivals {}
foreach i [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$i getMaster] getName]]} continue
    lappend arrivals [list $i [lindex [dict get $timing_before [$i getName]] 2]]
}
set late [tcl::mathfunc::max {*}[lmap a $arrivals { lindex $a 1 }]]
set early [tcl::mathfunc::min {*}[lmap a $arrivals { lindex $a 1 }]]
set extremes 0
foreach a $arrivals {
    lassign $a i t
    if {$t >= $late - $clock_extreme || $t <= $early + $clock_extreme} { dict set port_registers [$i getName] $i; incr extremes }
}
note [format "keep clear: the clock paths of %d registers whose clock arrives within %.0f ps of the latest (%.3f ns) or earliest (%.3f ns), slow" \
    $extremes [expr {1000 * $clock_extreme}] $late $early]

# The clock nets from the clock port to each register of those cones: their
# delay is in the same arcs (clock to output, setup and hold at the ports)
set clocked 0
dict for {name i} $port_registers {
    set todo {}
    foreach pin {CLK} {
        set it [$i findITerm $pin]
        if {$it ne "NULL" && [$it getNet] ne "NULL"} { lappend todo [$it getNet] }
    }
    while {[llength $todo]} {
        set n [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $keep [$n getName]] && [string match "clock of*" [dict get $keep [$n getName]]]} continue
        if {![dict exists $keep [$n getName]]} { incr clocked }
        dict set keep [$n getName] "clock of a port register"
        foreach it [$n getITerms] {
            if {![$it isOutputSignal]} continue
            set d [$it getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$d getMaster] getName]]} continue
            foreach in [$d getITerms] {
                if {[$in isInputSignal] && [[$in getMTerm] getName] in {A CLK} && [$in getNet] ne "NULL"} { lappend todo [$in getNet] }
            }
        }
    }
}
note "keep clear: $cone more nets in the ports' combinational cones (ports left out: [join $left_out {, }]), $clocked clock nets to [dict size $port_registers] registers of those cones"
}
set fh [open $out/keep_clear.txt w]
puts $fh "# Nets that spare clusters keep clear of: port nets, nets on paths with under [expr {1000 * $slack_clear_ns}] ps of slack, nets on setup paths within [expr {1000 * $slack_near_ns}] ps of the worst, nets in the ports' combinational cones"
dict for {name why} $keep { puts $fh "$name\t$why" }
close $fh

# ------------------------------------------------------------- dump for the plan
set fh [open $dump/die.tsv w]
set die [$block getDieArea]
puts $fh [join [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
close $fh
set fh [open $dump/rows.tsv w]
foreach row [$block getRows] {
    set b [$row getBBox]
    set site [$row getSite]
    puts $fh [join [list [um [$b yMin]] [um [$b xMin]] [um [$b xMax]] [$row getOrient] [um [$site getWidth]] [um [$site getHeight]]] \t]
}
close $fh
# Placement blockages (hard and soft) count as taken sites
set fh [open $dump/blockages.tsv w]
puts $fh "# x1\ty1\tx2\ty2\tsoft"
foreach b [$block getBlockages] {
    set box [$b getBBox]
    puts $fh [join [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$b isSoft]] \t]
}
close $fh
set fh [open $dump/instances.tsv w]
foreach i [$block getInsts] {
    set m [$i getMaster]
    set mn [$m getName]
    set b [$i getBBox]
    if {[string match sg13g2_fill* $mn]} {
        set kind fill
    } elseif {[$m isBlock]} {
        set kind block
    } elseif {[string match sg13g2_sdfrbpq* $mn]} {
        set kind register
    } else {
        set kind cell
    }
    puts $fh [join [list [$i getName] $mn [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]] $kind] \t]
}
close $fh
# Wire shapes on Metal1 to Metal3 of every net, supply included ("s"); the
# keep-clear nets are flagged "k"
set fh [open $dump/shapes.tsv w]
foreach net [$block getNets] {
    set name [$net getName]
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set k [dict exists $keep $name]
    set boxes {}
    if {$special} {
        foreach s [dict get $special_before $name] { lappend boxes $s }
    } else {
        set w [$net getWire]
        if {$w eq "NULL"} continue
        set shape [odb::dbShape]
        set itr [odb::dbWireShapeItr]
        $itr begin $w
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] vx vy
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach b [$via getBoxes] {
                    set l [$b getTechLayer]
                    if {$l eq "NULL"} continue
                    lappend boxes [list [$l getName] [expr {$vx + [$b xMin]}] [expr {$vy + [$b yMin]}] [expr {$vx + [$b xMax]}] [expr {$vy + [$b yMax]}]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set flags [expr {$special ? "s" : ""}][expr {$k ? "k" : ""}]
    if {$flags eq ""} { set flags - }
    foreach s $boxes {
        lassign $s layer x1 y1 x2 y2
        if {$layer in {Metal1 Metal2 Metal3}} {
            puts $fh [join [list $layer [um $x1] [um $y1] [um $x2] [um $y2] $name $flags] \t]
        }
    }
}
close $fh
note "dump: instances, rows and shapes written for the plan"

# ------------------------------------------------------------- plan
if {[catch {exec python3 $::env(ECO2_PLANNER) $::env(ECO2_SETTINGS) $::env(ECO2_CELL_LEF) $dump $out} result]} {
    puts $result
    fail "the plan failed"
}
puts $result
set fh [open $out/plan_report.txt]
foreach line [split [read $fh] \n] { if {[string match plan:* $line]} { puts $::report $line } }
close $fh

# ------------------------------------------------------------- apply
source $::env(ECO2_FASTROUTE)
global_route -start_incremental
set fh [open $out/plan.tsv]
set spares {}
set spare_nets [dict create]
set fills_removed 0
foreach line [split [read $fh] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set f [split $line \t]
    if {[lindex $f 0] eq "cell"} {
        lassign $f - name master x y orient
        if {[$block findInst $name] ne "NULL"} { fail "cell $name exists already" }
        set m [[ord::get_db] findMaster $master]
        if {$m eq "NULL"} { fail "no master $master" }
        set i [odb::dbInst_create $block $m $name]
        $i setOrient $orient
        $i setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $i setPlacementStatus PLACED
        lappend spares $i
    } elseif {[lindex $f 0] eq "pin"} {
        lassign $f - cell pin netname
        set i [$block findInst $cell]
        if {$i eq "NULL"} { fail "pin of unknown cell $cell" }
        if {![dict exists $spare_nets $netname]} {
            if {[$block findNet $netname] ne "NULL"} { fail "net $netname exists already" }
            dict set spare_nets $netname [odb::dbNet_create $block $netname]
        }
        set it [$i findITerm $pin]
        if {$it eq "NULL"} { fail "$cell has no pin $pin" }
        $it connect [dict get $spare_nets $netname]
    } else {
        fail "unparsed plan line: $line"
    }
}
close $fh
# Fill goes only where a spare cell stands
set fill_at [dict create]
foreach i [$block getInsts] {
    if {![string match sg13g2_fill* [[$i getMaster] getName]]} continue
    set b [$i getBBox]
    dict lappend fill_at [$b yMin] [list [$b xMin] [$b xMax] $i]
}
foreach s $spares {
    set sb [$s getBBox]
    if {![dict exists $fill_at [$sb yMin]]} continue
    set keep_row {}
    foreach entry [dict get $fill_at [$sb yMin]] {
        lassign $entry x1 x2 i
        if {$x1 < [$sb xMax] && $x2 > [$sb xMin]} {
            odb::dbInst_destroy $i
            incr fills_removed
        } else {
            lappend keep_row $entry
        }
    }
    dict set fill_at [$sb yMin] $keep_row
}
global_connect
note "apply: [llength $spares] spare cells, [dict size $spare_nets] spare nets; $fills_removed fill cells removed under them"

# ------------------------------------------------------------- route
# Only the spare nets are routed, on Metal1 to Metal3. Every existing net
# is held: its wire is set aside and its metal stands as special wiring of
# the same net while the router works, then the wire comes back.
set_net_routing -layers $::env(ECO2_NET_LAYERS) [get_nets [dict keys $spare_nets]]
global_route -end_incremental
set held {}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $spare_nets [$net getName]]} continue
    set w [$net getWire]
    if {$w eq "NULL"} continue
    set sw [odb::dbSWire_create $net ROUTED]
    $itr begin $w
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $sw $via $x $y NONE
        } else {
            odb::dbSBox_create $sw [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $w detach
    $net setSpecial
    lappend held [list $net $w $sw]
}
note "route: [llength $held] existing nets held as special wiring"
# the detailed router's top layer too: it may lift a wire above the global
# route's layers to get round a held wire
set top_layer [lindex [split $::env(ECO2_NET_LAYERS) -] end]
detailed_route -output_drc $out/spares_route_drc.rpt -droute_end_iter 64 -verbose 1 -top_routing_layer $top_layer
foreach entry $held {
    lassign $entry net w sw
    odb::dbSWire_destroy $sw
    $net clearSpecial
    $w attach $net
}
set markers 0
if {[file exists $out/spares_route_drc.rpt]} {
    set fh [open $out/spares_route_drc.rpt]
    foreach line [split [read $fh] \n] { if {[string match violation* $line]} { incr markers } }
    close $fh
}
note "route: detailed routing done, $markers violations"
if {$markers} { fail "$markers routing violations: see spares_route_drc.rpt" }

# ------------------------------------------------------------- compare
# Every existing net's wire against the start's, shape by shape; the spare
# nets' shapes by layer
set changed {}
dict for {name shapes} $wires_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend changed "$name (gone)"; continue }
    if {[wire_shapes $net] ne $shapes} { lappend changed $name }
}
dict for {name shapes} $special_before {
    if {[special_shapes [$block findNet $name]] ne $shapes} { lappend changed "$name (supply)" }
}
note "compare: [llength $changed] of [expr {[dict size $wires_before] + [dict size $special_before]}] existing nets changed[expr {[llength $changed] ? ": [join [lrange $changed 0 20] {, }]" : ""}]"
set layers [dict create]
set unrouted {}
dict for {name net} $spare_nets {
    set shapes [wire_shapes $net]
    if {$shapes eq "none"} { lappend unrouted $name; continue }
    foreach s $shapes { dict incr layers [lindex $s 0] }
}
note "compare: spare net shapes by layer or via: [join [lmap {k v} [lsort -stride 2 -index 0 $layers] { string cat $k " " $v }] {, }]"
set allowed [split $::env(ECO2_ALLOWED_SHAPES) " "]
set outside [lmap k [dict keys $layers] { if {$k in $allowed || [regexp {^Via[12]} $k]} continue; set k }]
if {[llength $unrouted]} { fail "[llength $unrouted] spare nets without wires: [join $unrouted {, }]" }
if {[llength $outside]} { fail "spare nets use [join $outside {, }]" }
if {[llength $changed]} { fail "existing wires changed" }

# ------------------------------------------------------------- timing after
proc worst {values k} {
    set w INF
    dict for {name v} $values {
        set port [string match port:* $name]
        if {$port != ($k >= 3)} continue
        set x [lindex $v [expr {$k >= 3 ? $k - 3 : $k}]]
        if {$x in {INF -INF ""}} continue
        if {$w eq "INF" || $x < $w} { set w $x }
    }
    return $w
}
set timing_after [timing_figures]
set shifts {0 {} 1 {} 2 {} 3 {} 4 {}}
set most {0 {0 -} 1 {0 -} 2 {0 -} 3 {0 -} 4 {0 -}}
dict for {name v} $timing_before {
    set a [dict get $timing_after $name]
    if {[string match port:* $name]} {
        # ports: k 3 setup, 4 hold
        foreach k {0 1} {
            set x [lindex $v $k]; set y [lindex $a $k]
            if {$x in {INF -INF ""} || $y in {INF -INF ""}} continue
            set delta [expr {$y - $x}]
            dict lappend shifts [expr {$k + 3}] $delta
            if {abs($delta) > abs([lindex [dict get $most [expr {$k + 3}]] 0])} { dict set most [expr {$k + 3}] [list $delta $name] }
        }
        continue
    }
    foreach k {0 1 2} {
        set x [lindex $v $k]; set y [lindex $a $k]
        if {$x in {INF -INF ""} || $y in {INF -INF ""}} continue
        set delta [expr {$y - $x}]
        dict lappend shifts $k $delta
        if {abs($delta) > abs([lindex [dict get $most $k] 0])} { dict set most $k [list $delta $name] }
    }
}
foreach {k label} {0 "setup slack, slow" 1 "hold slack, fast" 2 "clock arrival, slow" 3 "ports' setup slack, slow" 4 "ports' hold slack, fast"} {
    set list [dict get $shifts $k]
    set mean [expr {[llength $list] ? [tcl::mathop::+ 0.0 {*}$list] / [llength $list] : 0}]
    note [format "timing: %s, extracted here: worst %s -> %s ns; registers moved by at most %+.1f ps (%s), mean %+.2f ps" \
        $label [worst $timing_before $k] [worst $timing_after $k] [expr {1000 * [lindex [dict get $most $k] 0]}] \
        [lindex [dict get $most $k] 1] [expr {1000 * $mean}]]
}

# ------------------------------------------------------------- finish
filler_placement $::env(ECO2_FILL_CELLS)
set moved 0
foreach i [$block getInsts] {
    set name [$i getName]
    if {![dict exists $existing $name]} continue
    lassign [dict get $existing $name] loc master status orient
    if {[string match sg13g2_fill* $master]} continue
    if {[$i getLocation] ne $loc || [[$i getMaster] getName] ne $master || [$i getOrient] ne $orient} { incr moved }
}
set removed 0
dict for {name entry} $existing {
    if {[string match sg13g2_fill* [lindex $entry 1]]} continue
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set kinds [dict create]
foreach s $spares { dict incr kinds [[$s getMaster] getName] }
note "finish: [llength $spares] cells added, $removed removed, $moved moved or changed; by master: [join [lmap {m c} [lsort -stride 2 -index 0 $kinds] { string cat $m " " $c }] {, }]"
if {$moved || $removed} { fail "existing cells moved or removed" }
write_db $out/6_1_fill.odb
# The flow's constraints go on unchanged
file copy -force $::env(ECO2_BASE_SDC) $out/6_1_fill.sdc
note "routed database written"
close $report
