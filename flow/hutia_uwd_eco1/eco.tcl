# ============================================================================
# eco.tcl  --  revision 0x02 as an ECO on release 1.2's top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(ECO_OUT)
file mkdir $out

# ------------------------------------------------------------- design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $platform/setRC.tcl
source $::env(ECO_CELLS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $out/eco_report.txt w]
proc note {text} {
    puts "eco1: $text"
    puts $::report $text
    flush $::report
}
proc fail {text} {
    note "FAIL: $text"
    error "eco1: $text"
}

# ------------------------------------------------------------- helpers
# The database holds the brackets of hierarchical names escaped.
proc esc {name} { string map {[ \\[ ] \\]} $name }
proc inst {name} {
    set i [$::block findInst [esc $name]]
    if {$i eq "NULL"} { fail "no cell $name in the start database" }
    return $i
}
proc pin_net {inst_name pin} {
    set it [[inst $inst_name] findITerm $pin]
    if {$it eq "NULL" || [$it getNet] eq "NULL"} { fail "$inst_name/$pin has no net" }
    return [$it getNet]
}
proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc loads_of {net} {
    set n 0
    foreach it [$net getITerms] { if {[$it isInputSignal]} { incr n } }
    return $n
}
proc driver_iterm {net} {
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
    return ""
}
# Connect a pin to a net; a dont_touch net is opened for the connection and
# closed again (a connection to a held net is refused).
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    lappend ::touched_nets $net
}
proc leave_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $net setDoNotTouch 1 }
    lappend ::touched_nets $net
}
set ::touched_nets {}

# ------------------------------------------------------------- the start
# Every existing cell and its place, for the comparison at the end; the
# clock nets' wires, for the same.
remove_fillers
source $::env(ECO_TOP_HOOKS)/fastroute.tcl
global_route -start_incremental
set existing {}
foreach i [$block getInsts] {
    dict set existing [$i getName] [list [$i getLocation] [[$i getMaster] getName] [$i getPlacementStatus] [$i isDoNotTouch]]
}
note "start: [dict size $existing] cells without fill"
# Free room in each unit that gets cells: the rows' area inside the box of
# the unit's cells, less the cells' area there
foreach unit {u_apb u_cfg u_sched u_context u_peak} {
    set xs {}; set ys {}; set used 0
    foreach i [$block getInsts] {
        if {[string first "${unit}." [$i getName]] != 0} continue
        set b [$i getBBox]
        lappend xs [$b xMin] [$b xMax]; lappend ys [$b yMin] [$b yMax]
    }
    set x1 [tcl::mathfunc::min {*}$xs]; set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]; set y2 [tcl::mathfunc::max {*}$ys]
    set rows 0.0
    foreach row [$block getRows] {
        set rb [$row getBBox]
        set ox [expr {min($x2, [$rb xMax]) - max($x1, [$rb xMin])}]
        set oy [expr {min($y2, [$rb yMax]) - max($y1, [$rb yMin])}]
        if {$ox > 0 && $oy > 0} { set rows [expr {$rows + double($ox) * $oy}] }
    }
    foreach i [$block getInsts] {
        set b [$i getBBox]
        set ox [expr {min($x2, [$b xMax]) - max($x1, [$b xMin])}]
        set oy [expr {min($y2, [$b yMax]) - max($y1, [$b yMin])}]
        if {$ox > 0 && $oy > 0} { set used [expr {$used + double($ox) * $oy}] }
    }
    set um2 [expr {double($dbu) * $dbu}]
    note [format "room: %-9s box %.0f x %.0f um at (%.0f, %.0f): %.0f um2 of rows, %.0f um2 free (%.0f%%)" $unit \
        [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {$rows / $um2}] [expr {($rows - $used) / $um2}] [expr {100.0 * ($rows - $used) / $rows}]]
}

proc clock_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend nets $net; continue }
        set d [driver_iterm $net]
        if {$d eq ""} continue
        set m [[[$d getInst] getMaster] getName]
        if {[string match *slgcp* $m]} { lappend nets $net; continue }
    }
    return $nets
}
# The clock network: every net reached from the clock ports through
# buffers, inverters and gates.
proc clock_network {} {
    set todo {}
    foreach port {clk pclk} {
        set bt [$::block findBTerm $port]
        if {$bt ne "NULL"} { lappend todo [$bt getNet] }
    }
    set seen [dict create]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            set i [$it getInst]
            set m [[$i getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $m]} {
                set o [driver_iterm_of_inst $i]
            } elseif {[string match *slgcp* $m] && [[$it getMTerm] getName] eq "CLK"} {
                set o [$i findITerm GCLK]
            } else continue
            if {$o ne "" && [$o getNet] ne "NULL"} { lappend todo [$o getNet] }
        }
    }
    return [dict values $seen]
}
proc driver_iterm_of_inst {i} {
    foreach it [$i getITerms] { if {[$it isOutputSignal]} { return $it } }
    return ""
}
# Every shape of a net's wire: layer or via, and box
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
set clock_before [dict create]
foreach net [clock_network] {
    dict set clock_before [$net getName] [wire_shapes $net]
}
# A checksum of every signal net's wire, to list those rerouted
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set wires_before [$net getName] [zlib crc32 [wire_shapes $net]]
}
note "start: [dict size $clock_before] clock nets"

# Clock arrival at each band leaf net's driver, before any change, from the
# start's own extraction.
set_propagated_clock [all_clocks]
read_spef $::env(ECO_BASE_SPEF)
# The clk flops' late arrivals at the slow corner on wires extracted here,
# before and after the ECO, for the shift of their mean
proc extracted_arrivals {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set values [dict create]
    foreach i [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq* [[$i getMaster] getName]]} continue
        if {[string match *pclk* [[[$i findITerm CLK] getNet] getName]]} continue
        dict set values [$i getName] [get_property [lindex [get_pins [$i getName]/CLK] 0] arrival_max_rise]
    }
    return $values
}
set arrivals_start [extracted_arrivals]
read_spef $::env(ECO_BASE_SPEF)
set band_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_leaf_*_clk_band_* $name]} continue
    set d [driver_iterm $net]
    set pin "[[$d getInst] getName]/[[$d getMTerm] getName]"
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    lappend band_nets [list $net $arrival [centre $d]]
}
note "start: [llength $band_nets] band leaf nets"

# ------------------------------------------------------------- ports of the terms
proc q_net {register} {
    set prefix "[esc $register]\$"
    set found {}
    foreach i [$::block getInsts] {
        if {[string first $prefix [$i getName]] == 0 && [string match sg13g2_sdfrbpq* [[$i getMaster] getName]]} {
            lappend found $i
        }
    }
    if {[llength $found] != 1} { fail "[llength $found] cells are the register $register" }
    set it [[lindex $found 0] findITerm Q]
    if {[$it getNet] eq "NULL"} { fail "$register has no output net" }
    return [$it getNet]
}
set port [dict create]
dict set port request    [q_net u_cfg.u_req_sync.q]
dict set port xfer_ack   [q_net u_cfg.xfer_ack]
dict set port xfer_write [q_net u_apb.xfer_write]
for {set b 0} {$b < 10} {incr b} {
    dict set port xfer_address\[$b\] [q_net "u_apb.xfer_address\[$b\]"]
}
for {set b 0} {$b < 20} {incr b} {
    dict set port xfer_wdata\[$b\] [q_net "u_apb.xfer_wdata\[$b\]"]
    dict set port energy_2\[$b\] [q_net "u_peak.g_stage\[2\].stage_value\[[expr {42 + $b}]\]"]
    set reg [inst "u_cfg.xfer_rdata\[$b\]\$_DFF_PP0_"]
    dict set port rdata_d_old\[$b\] [[$reg findITerm D] getNet]
}
for {set b 0} {$b < 2} {incr b} {
    dict set port act_profile\[$b\] [q_net "u_sched.act_profile\[$b\]"]
}
dict set port block_enable   [pin_net {u_sched.u_block_gate.u_gate} GATE]
dict set port slot_enable_0  [pin_net {u_context.g_slot[0].u_slot_gate.u_gate} GATE]
dict set port slot_enable_1  [pin_net {u_context.g_slot[1].u_slot_gate.u_gate} GATE]
dict set port stage_enable_1 [pin_net {u_peak.g_stage[1].u_stage_gate.u_gate} GATE]
dict set port stage_enable_2 [pin_net {u_peak.g_stage[2].u_stage_gate.u_gate} GATE]
dict set port detect_d_old   [pin_net {u_peak.detect_3$_DFF_PP0_} D]

# The landing slot: the register that selects the slot's threshold into
# threshold_1, read from the start's multiplexer of bit 0.
dict set port land_slot [q_net {u_context.slot[0]}]

# The decode of uwd_apb: word 7 of a profile enters through one NAND4, whose
# output is ANDed into the error term. Its inputs are checked here.
set nand [inst _27748_]
if {[[$nand getMaster] getName] ne "sg13g2_nand4_1"} { fail "_27748_ is not the decode's NAND4" }
set decode_and [inst _27749_]
if {[[[$decode_and findITerm A2] getNet] getName] ne [[[$nand findITerm Y] getNet] getName]} {
    fail "the decode's NAND4 does not drive _27749_/A2"
}
dict set port profile_word_n [[$nand findITerm Y] getNet]
dict set port upper_zero     [[$nand findITerm A] getNet]
dict set port address_7_n    [[$nand findITerm C] getNet]
dict set port address_8      [[$nand findITerm D] getNet]
note "decode: _27748_ inputs A [[dict get $port upper_zero] getName], C [[dict get $port address_7_n] getName], D [[dict get $port address_8] getName]"

# ------------------------------------------------------------- the new cells
set new_cells {}
set new_nets [dict create]
set deferred {}
foreach entry $::eco1_cells {
    lassign $entry name master pins
    set name [esc $name]
    if {[$block findInst $name] ne "NULL"} { fail "cell $name exists already" }
    # Registers become scan flops; their scan pins are joined below.
    if {$master eq "sg13g2_dfrbpq_1"} { set master sg13g2_sdfrbpq_1 }
    set m [[ord::get_db] findMaster $master]
    if {$m eq "NULL"} { fail "no master $master" }
    set i [odb::dbInst_create $block $m $name]
    lappend new_cells $i
    foreach {pin net} $pins {
        set it [$i findITerm $pin]
        if {[string match port:* $net]} {
            set key [string range $net 5 end]
            if {$key in {rst_n scan_en} || [string match clk_* $key] || [string match *_new* $key] || [string match rdata_d_new* $key]} {
                lappend deferred [list $it $key]
                continue
            }
            if {![dict exists $port $key]} { fail "port $key of the terms is not bound" }
            join_net $it [dict get $port $key]
        } else {
            set key [esc [string range $net 4 end]]
            if {![dict exists $new_nets $key]} {
                if {[$block findNet $key] ne "NULL"} { fail "net $key exists already" }
                dict set new_nets $key [odb::dbNet_create $block $key]
            }
            $it connect [dict get $new_nets $key]
        }
    }
}
note "cells: [llength $new_cells] new cells of the terms, [dict size $new_nets] new nets"

# Outputs: the new D inputs and the decode net take the place of the old
# on the registers and the AND; the old nets stay, now read by the terms.
set outputs [dict create]
set clock_pins [dict create]
set reset_pins {}
set scan_pins {}
foreach entry $deferred {
    lassign $entry it key
    if {$key eq "rst_n"} { lappend reset_pins $it; continue }
    if {$key eq "scan_en"} { lappend scan_pins $it; continue }
    if {[string match clk_* $key]} { dict set clock_pins $key $it; continue }
    # an output of the terms
    set net [odb::dbNet_create $block "eco1_n_[string map {[ _ ] {}} $key]"]
    $it connect $net
    dict set outputs $key $net
}
set ::rewired {}
for {set b 0} {$b < 20} {incr b} {
    set reg [inst "u_cfg.xfer_rdata\[$b\]\$_DFF_PP0_"]
    lappend ::rewired [$reg findITerm D]
    leave_net [$reg findITerm D]
    join_net [$reg findITerm D] [dict get $outputs rdata_d_new\[$b\]]
}
set reg [inst {u_peak.detect_3$_DFF_PP0_}]
lappend ::rewired [$reg findITerm D] [$decode_and findITerm A2]
leave_net [$reg findITerm D]
join_net [$reg findITerm D] [dict get $outputs detect_d_new]
leave_net [$decode_and findITerm A2]
join_net [$decode_and findITerm A2] [dict get $outputs profile_word_new_n]
note "terms: 20 read data inputs, the detection register's input and the decode's AND input moved to the new terms"
# No existing cell goes dead: each net that lost a pin still has a load.
set dead {}
foreach net [lsort -unique $::touched_nets] {
    set d [driver_iterm $net]
    if {$d ne "" && [dict exists $existing [[$d getInst] getName]] && [loads_of $net] == 0} {
        lappend dead [[$d getInst] getName]
    }
}
if {[llength $dead]} { fail "cells left without a load: [join $dead {, }]" }
note "terms: cells with a new input: [join [lsort -unique [lmap it $::rewired { [$it getInst] getName }]] {, }]; none left without a load"

# Scan pins of the new flops
set new_flops {}
foreach i $new_cells {
    if {[[$i getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend new_flops $i
        lappend scan_pins [$i findITerm SCE]
    }
}
note "flops: [llength $new_flops] new scan flops, [llength $reset_pins] RESET_B pins, [llength $scan_pins] SCE pins"

# ------------------------------------------------------------- place
# Each new cell at the mean of its connected pins' cells, existing ones
# fixed, by rounds; then legalised with every existing cell locked.
set pos [dict create]
foreach i $new_cells { dict set pos [$i getName] {} }
for {set round 0} {$round < 30} {incr round} {
    foreach i $new_cells {
        set sx 0.0; set sy 0.0; set n 0
        foreach it [$i getITerms] {
            set net [$it getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[loads_of $net] > 40} continue
            foreach other [$net getITerms] {
                set o [$other getInst]
                if {$o eq $i} continue
                set oname [$o getName]
                if {[dict exists $pos $oname]} {
                    set p [dict get $pos $oname]
                    if {$p eq ""} continue
                } else {
                    set p [inst_centre $o]
                }
                set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}]; incr n
            }
        }
        if {$n} { dict set pos [$i getName] [list [expr {$sx / $n}] [expr {$sy / $n}]] }
    }
}
foreach i $new_cells {
    set p [dict get $pos [$i getName]]
    if {$p eq ""} { fail "[$i getName] has no placed neighbour" }
    $i setLocation [expr {int([lindex $p 0])}] [expr {int([lindex $p 1])}]
    $i setPlacementStatus PLACED
}

# New cells keep off the sites under the clock nets' Metal1 and Metal2:
# the clock wires are held, and a pin under them has no way in. Each such
# shape becomes a placement blockage while new cells are legalised.
proc clock_keepouts {} {
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    set boxes {}
    set m1 [[ord::get_db_tech] findLayer Metal1]
    set m2 [[ord::get_db_tech] findLayer Metal2]
    set grow [expr {int(0.48 * $::dbu)}]
    foreach name [dict keys $::clock_before] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set w [$net getWire]
        if {$w eq "NULL"} continue
        $itr begin $w
        while {[$itr next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {$layer ne $m1 && $layer ne $m2} continue
            lappend boxes [odb::dbBlockage_create $::block [expr {[$shape xMin] - $grow}] [$shape yMin] [expr {[$shape xMax] + $grow}] [$shape yMax]]
        }
    }
    return $boxes
}
proc legalise {} {
    lock_existing
    set boxes [clock_keepouts]
    detailed_placement
    foreach b $boxes { odb::dbBlockage_destroy $b }
}
proc lock_existing {} {
    foreach i [$::block getInsts] {
        if {[dict exists $::existing [$i getName]]} {
            $i setPlacementStatus LOCKED
        }
    }
}
proc restore_existing {} {
    foreach i [$::block getInsts] {
        set name [$i getName]
        if {[dict exists $::existing $name]} {
            $i setPlacementStatus [lindex [dict get $::existing $name] 2]
        }
    }
}
legalise
note "place: [llength $new_cells] cells legalised"

# ------------------------------------------------------------- clock
# Buffers of the new gated trees: a root buffer beside each gate and leaf
# buffers over groups of at most 8 flops, as the unit's gated trees.
set ::next_index 0
proc make_buffer {name master x y} {
    set m [[ord::get_db] findMaster $master]
    if {[$::block findInst $name] ne "NULL" || [$::block findNet ${name}_net] ne "NULL"} { fail "$name or ${name}_net exists already" }
    set i [odb::dbInst_create $::block $m $name]
    $i setLocation [expr {int($x)}] [expr {int($y)}]
    $i setPlacementStatus PLACED
    lappend ::new_cells $i
    set net [odb::dbNet_create $::block ${name}_net]
    [$i findITerm X] connect $net
    return $i
}
# Groups of at most 8 by halving across the longer side of their extent
proc groups {items} {
    if {[llength $items] <= 8} { return [list $items] }
    set xs {}; set ys {}
    foreach it $items { lassign [centre $it] x y; lappend xs $x; lappend ys $y }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap it $items { list $it [lindex [centre $it] $axis] }]]
    set sorted [lmap e $sorted { lindex $e 0 }]
    # halves in multiples of 8 where possible, so that leaves stay full
    set n [llength $sorted]
    set half [expr {int(ceil($n / 2.0 / 8.0)) * 8}]
    if {$half >= $n} { set half [expr {$n / 2}] }
    concat [groups [lrange $sorted 0 [expr {$half - 1}]]] [groups [lrange $sorted $half end]]
}
proc mean_point {items} {
    set sx 0.0; set sy 0.0
    foreach it $items { lassign [centre $it] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
    list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}

# Gated trees
set target $::env(ECO_CLOCK_TARGET_NS)
set offset $::env(ECO_GATE_TO_FLOP_NS)
set taken [dict create]
set gate_report {}
set ::gate_names {}
foreach {key gate_name} {
    clk_cfg_0 {u_cfg.g_profile[0].u_floor_gate.u_gate}
    clk_cfg_1 {u_cfg.g_profile[1].u_floor_gate.u_gate}
    clk_cfg_2 {u_cfg.g_profile[2].u_floor_gate.u_gate}
    clk_cfg_3 {u_cfg.g_profile[3].u_floor_gate.u_gate}
    clk_sched {u_sched.u_block_floor_gate.u_gate}
    clk_slot_0 {u_context.g_slot[0].u_slot_floor_gate.u_gate}
    clk_slot_1 {u_context.g_slot[1].u_slot_floor_gate.u_gate}
    clk_stage_1 {u_peak.g_stage[1].g_floor.u_floor_gate.u_gate}
    clk_stage_2 {u_peak.g_stage[2].g_floor.u_floor_gate.u_gate}
} {
    set gate [inst $gate_name]
    lappend ::gate_names $gate_name
    set gate_name [esc $gate_name]
    lassign [inst_centre $gate] gx gy
    # The band leaf net with room for a load whose arrival best meets the
    # target, within reach of the gate
    set best ""
    set best_cost 1e9
    foreach entry $band_nets {
        lassign $entry net arrival at
        set loads [expr {[loads_of $net] + ([dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0)}]
        if {$loads >= 8} continue
        set dist [expr {(abs([lindex $at 0] - $gx) + abs([lindex $at 1] - $gy)) / double($::dbu)}]
        if {$dist > $::env(ECO_TAP_REACH_UM)} continue
        set cost [expr {abs($arrival + $offset - $target) + $dist * 0.0005}]
        if {$cost < $best_cost} { set best_cost $cost; set best $entry }
    }
    if {$best eq ""} { fail "no band leaf net with room within $::env(ECO_TAP_REACH_UM) um of $gate_name" }
    lassign $best net arrival at
    dict incr taken [$net getName]
    join_net [dict get $clock_pins $key] $net
    # Tree behind the gate
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach it [$gclk getITerms] { if {[$it isInputSignal]} { lappend sinks $it } }
    foreach it $sinks { $it disconnect }
    # A chain of up to three root buffers: the tap search below keeps as
    # many as the arrival needs and removes the rest.
    set chain {}
    set feed $gclk
    for {set k 0} {$k < 3} {incr k} {
        set b [make_buffer "eco1_clkbuf_${k}_[incr ::next_index]" $::env(ECO_CLOCK_ROOT) $gx $gy]
        [$b findITerm A] connect $feed
        set feed [[$b findITerm X] getNet]
        lappend chain $b
    }
    set ::eco_chain($gate_name) $chain
    set ::eco_leaf_pins($gate_name) {}
    set leaves 0
    foreach group [groups $sinks] {
        lassign [mean_point $group] x y
        set leaf [make_buffer "eco1_clkbuf_leaf_[incr ::next_index]" $::env(ECO_CLOCK_LEAF) $x $y]
        [$leaf findITerm A] connect [[[lindex $chain 0] findITerm X] getNet]
        lappend ::eco_leaf_pins($gate_name) [$leaf findITerm A]
        foreach it $group { $it connect [[$leaf findITerm X] getNet] }
        incr leaves
    }
    lappend gate_report [format "first tap of %s: %s (%d loads, arrival %.3f ns, %.0f um); %d leaves for %d flops" \
        $gate_name [$net getName] [loads_of $net] $arrival [expr {(abs([lindex $at 0] - $gx) + abs([lindex $at 1] - $gy)) / double($dbu)}] $leaves [llength $sinks]]
}
foreach line $gate_report { note "clock: $line" }

# ------------------------------------------------------------- reset and scan_en
# A placed sub-tree of at most 8 loads a net from each tree's source,
# named and held like the tree.
proc subtree {prefix source pins} {
    set level 0
    set items $pins
    # Indices from 9000 on, beyond the tree's own
    set index 9000
    set cells {}
    while {[llength $items] > 1 || $level == 0} {
        set next {}
        foreach group [groups $items] {
            lassign [mean_point $group] x y
            set b [make_buffer "${prefix}_${level}_[incr index]" $::env(ECO_TREE_BUFFER) $x $y]
            foreach it $group { $it connect [[$b findITerm X] getNet] }
            lappend next [$b findITerm A]
            lappend cells $b
        }
        set items $next
        incr level
    }
    join_net [lindex $items 0] $source
    foreach b $cells {
        [[$b findITerm X] getNet] setDoNotTouch 1
        $b setDoNotTouch 1
    }
    note "trees: $prefix: [llength $pins] new pins, $level levels, [llength $cells] buffers from [$source getName] ([loads_of $source] loads)"
    return $cells
}
# Each sub-tree hangs on its tree's root buffer, beside the tree's source:
# on the scan_en port's own net it would change the port's load and its
# antenna figures in the LEF, which integration reads.
set reset_source [[[inst reset_tree_root] findITerm X] getNet]
set scan_source  [[[inst scan_en_tree_root] findITerm X] getNet]
subtree reset_tree $reset_source $reset_pins
subtree scan_en_tree $scan_source $scan_pins

# ------------------------------------------------------------- scan
# Each unit's new flops join the link of a clk chain nearest their mean:
# a flop of the same unit whose scan input is another flop's output.
proc chain_insert {unit flops} {
    lassign [mean_point [lmap f $flops { $f findITerm Q }]] mx my
    set best ""; set best_d 1e18
    foreach i [$::block getInsts] {
        if {[string first "${unit}." [$i getName]] != 0} continue
        if {[[$i getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} continue
        if {[dict exists $::existing [$i getName]] == 0} continue
        set scd [[$i findITerm SCD] getNet]
        if {$scd eq "NULL"} continue
        set d [driver_iterm $scd]
        if {$d eq "" || ![string match sg13g2_sdfrbpq* [[[$d getInst] getMaster] getName]]} continue
        if {[string first "${unit}." [[$d getInst] getName]] != 0} continue
        lassign [inst_centre $i] x y
        set dist [expr {abs($x - $mx) + abs($y - $my)}]
        if {$dist < $best_d} { set best_d $dist; set best $i }
    }
    if {$best eq ""} { fail "no chain link in $unit" }
    set link [[$best findITerm SCD] getNet]
    set from [[driver_iterm $link] getInst]
    # Nearest neighbour order from the link's driver
    set order {}
    set left $flops
    set at [inst_centre $from]
    while {[llength $left]} {
        set bi 0; set bd 1e18
        for {set k 0} {$k < [llength $left]} {incr k} {
            lassign [inst_centre [lindex $left $k]] x y
            set dd [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
            if {$dd < $bd} { set bd $dd; set bi $k }
        }
        set f [lindex $left $bi]
        lappend order $f
        set at [inst_centre $f]
        set left [lreplace $left $bi $bi]
    }
    set previous $link
    foreach f $order {
        join_net [$f findITerm SCD] $previous
        set previous [[$f findITerm Q] getNet]
    }
    leave_net [$best findITerm SCD]
    join_net [$best findITerm SCD] $previous
    note "scan: [llength $flops] flops of $unit between [$from getName] and [$best getName] ([expr {$best_d / $::dbu}] um from their mean)"
}
foreach unit {u_cfg u_sched u_context u_peak} {
    set flops {}
    foreach f $new_flops { if {[string first "${unit}." [$f getName]] == 0} { lappend flops $f } }
    chain_insert $unit $flops
}

# ------------------------------------------------------------- legalise again
legalise
set moved 0
foreach i [$block getInsts] {
    set name [$i getName]
    if {![dict exists $existing $name]} continue
    lassign [dict get $existing $name] loc master
    if {[$i getLocation] ne $loc} { incr moved }
}
if {$moved} { fail "$moved existing cells moved in legalisation" }
note "place: [llength $new_cells] new cells legal, 0 existing cells moved"

# ------------------------------------------------------------- hold everything else
# Existing cells, the clock network and the trees stay as they are; repair
# acts on the new cells and nets.
foreach i [$block getInsts] {
    if {[dict exists $existing [$i getName]]} { $i setDoNotTouch 1 }
}
foreach net [clock_network] {
    if {[dict exists $clock_before [$net getName]]} { $net setDoNotTouch 1 }
}

# ------------------------------------------------------------- repair
# Slew, capacitance and hold on the new nets, wires estimated from the
# placement; the existing cells, clock nets and trees are held.
proc new_flop_pins {pin} {
    lmap f $::new_flops { string cat [$f getName] / $pin }
}
proc clock_summary {label} {
    set all {}
    set new {}
    foreach i [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq* [[$i getMaster] getName]]} continue
        set a [get_property [get_pins [$i getName]/CLK] arrival_max_rise]
        if {$a eq "" || $a eq "INF" || $a eq "-INF"} continue
        # pclk flops apart
        if {[string match *pclk* [[[$i findITerm CLK] getNet] getName]]} continue
        lappend all $a
        if {![dict exists $::existing [$i getName]]} { lappend new $a }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set old [lmap a $all { set a }]
    note [format "%s: clk flops %d, arrival %.3f to %.3f ns, mean %.4f ns; new flops %d, %.3f to %.3f ns, mean %.3f ns" \
        $label [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
        [llength $new] [tcl::mathfunc::min {*}$new] [tcl::mathfunc::max {*}$new] [expr {[tcl::mathop::+ {*}$new] / [llength $new]}]]
}
foreach i [$block getInsts] {
    if {![dict exists $existing [$i getName]]} continue
    if {[$i isDoNotTouch] == 0} { $i setDoNotTouch 1 }
}

# Tap by measured arrival: each gate tries the band leaf nets with room
# nearest its predicted arrival and keeps the one whose flops' mean lies
# nearest the existing flops' mean, inside their spread.
proc arrivals {insts} {
    lmap i $insts { get_property [get_pins [$i getName]/CLK] arrival_max_rise }
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
estimate_parasitics -placement
set old_flops {}
foreach i [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$i getMaster] getName]]} continue
    if {![dict exists $existing [$i getName]]} continue
    if {[string match *pclk* [[[$i findITerm CLK] getNet] getName]]} continue
    lappend old_flops $i
}
set old_arrivals [arrivals $old_flops]
set old_mean [mean $old_arrivals]
set old_low  [tcl::mathfunc::min {*}$old_arrivals]
set old_high [tcl::mathfunc::max {*}$old_arrivals]
note [format "clock: existing clk flops %d at placement estimate: %.3f to %.3f ns, mean %.4f ns" [llength $old_flops] $old_low $old_high $old_mean]
proc gate_flops {gate} {
    set flops {}
    set todo [list [[$gate findITerm GCLK] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]; set todo [lrange $todo 1 end]
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            set i [$it getInst]
            if {[string match sg13g2_buf* [[$i getMaster] getName]]} { lappend todo [[$i findITerm X] getNet]; continue }
            lappend flops $i
        }
    }
    return $flops
}
proc set_depth {gate_name depth} {
    set gate_name [esc $gate_name]
    set feed [[[lindex $::eco_chain($gate_name) [expr {$depth - 1}]] findITerm X] getNet]
    foreach pin $::eco_leaf_pins($gate_name) {
        if {[$pin getNet] ne $feed} { $pin disconnect; $pin connect $feed }
    }
}
# The nets where each unit's release 1.2 gates hang
set unit_taps [dict create]
foreach i [$block getInsts] {
    if {[[$i getMaster] getName] ne "sg13g2_slgcp_1" || ![dict exists $existing [$i getName]]} continue
    regexp {^(u_[a-z]+)\.} [$i getName] -> unit
    if {![info exists unit]} continue
    dict lappend unit_taps $unit [[$i findITerm CLK] getNet]
    unset unit
}
foreach gate_name $::gate_names {
    set gate [inst $gate_name]
    regexp {^(u_[a-z]+)\.} $gate_name -> unit
    set clkpin [$gate findITerm CLK]
    set current [$clkpin getNet]
    lassign [inst_centre $gate] gx gy
    set flops [gate_flops $gate]
    set candidates {}
    foreach entry $band_nets {
        lassign $entry net arrival at
        if {$net ne $current && [loads_of $net] >= 8} continue
        set dist [expr {(abs([lindex $at 0] - $gx) + abs([lindex $at 1] - $gy)) / double($::dbu)}]
        if {$dist <= $::env(ECO_TAP_REACH_UM) || [lsearch -exact [dict get $unit_taps $unit] $net] >= 0} {
            lappend candidates [list [expr {abs($arrival + $offset - $target)}] $net]
        }
    }
    set tried {}
    set best ""; set best_cost 1e9
    foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {$::env(ECO_TAP_TRIES) - 1}]] {
        set net [lindex $entry 1]
        if {[$clkpin getNet] ne $net} {
            leave_net $clkpin
            join_net $clkpin $net
        }
        foreach depth {1 2 3} {
            set_depth $gate_name $depth
            estimate_parasitics -placement
            set a [arrivals $flops]
            set m [mean $a]
            set lo [tcl::mathfunc::min {*}$a]; set hi [tcl::mathfunc::max {*}$a]
            set cost [expr {abs($m - $old_mean) + 4 * (max(0, $old_low - $lo) + max(0, $hi - $old_high))}]
            lappend tried [format "%s/%d %.3f-%.3f" [$net getName] $depth $lo $hi]
            if {$cost < $best_cost} { set best_cost $cost; set best [list $net $depth $m $lo $hi] }
        }
    }
    lassign $best net depth m lo hi
    if {[$clkpin getNet] ne $net} {
        leave_net $clkpin
        join_net $clkpin $net
    }
    set_depth $gate_name $depth
    # The chain's unused buffers go
    foreach b [lrange $::eco_chain([esc $gate_name]) $depth end] {
        set o [[$b findITerm X] getNet]
        if {[loads_of $o]} {
            foreach it [$o getITerms] { if {[$it isInputSignal] && [lsearch -exact [lrange $::eco_chain([esc $gate_name]) $depth end] [$it getInst]] < 0} { fail "a used chain buffer would go" } }
        }
    }
    foreach b [lrange $::eco_chain([esc $gate_name]) $depth end] {
        set o [[$b findITerm X] getNet]
        set idx [lsearch -exact $::new_cells $b]
        set ::new_cells [lreplace $::new_cells $idx $idx]
        odb::dbInst_destroy $b
        odb::dbNet_destroy $o
    }
    note [format "clock: %s on %s, %d root buffers: flops %.3f to %.3f ns, mean %.3f ns (%d tried)" $gate_name [$net getName] $depth $lo $hi $m [llength $tried]]
    puts "eco1: tried [join $tried {, }]"
}
estimate_parasitics -placement
clock_summary "placement, slow"
# The repairs reach only the new paths: every existing net without a new
# cell on it is held for them too (the placement estimate of the existing
# wires would otherwise pad existing paths).
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $wires_before [$net getName]] || [$net isDoNotTouch]} continue
    set touches_new 0
    foreach it [$net getITerms] {
        if {![dict exists $existing [[$it getInst] getName]]} { set touches_new 1; break }
    }
    if {!$touches_new} { $net setDoNotTouch 1; lappend held_nets $net }
}
note "repair: [llength $held_nets] existing nets without a new cell held"
set before [llength [$block getInsts]]
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -hold_missed_only
foreach net $held_nets { $net setDoNotTouch 0 }
legalise
note "repair: [expr {[llength [$block getInsts]] - $before}] cells added by design and hold repair"
# Worst setup (slow) and hold (fast) at the new registers' inputs and the
# inputs that gained a term
proc new_ends_timing {wires} {
    foreach corner {slow fast} {
        set check [expr {$corner eq "slow" ? "max" : "min"}]
        set ends [concat [new_flop_pins D] [new_flop_pins SCD]]
        lappend ends {*}[lmap b {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} { string cat [esc "u_cfg.xfer_rdata\[$b\]\$_DFF_PP0_"] /D }]
        lappend ends "[esc {u_peak.detect_3$_DFF_PP0_}]/D"
        set path [lindex [find_timing_paths -to [get_pins $ends] -path_delay $check -corner $corner] 0]
        note [format "timing: new ends, %s wires, %s corner, worst %s slack %.3f ns (%s)" $wires $corner \
            [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
new_ends_timing placement

write_db $out/eco_placed.odb
note "placed database written"

# ------------------------------------------------------------- route
# The nets whose pins changed lost their wires; global routing updates
# them, and detailed routing wires them with the rest loaded as they are.
# The new nets keep to Metal2 and Metal3, under the clock trunks and band
# trees of Metal4 and Metal5: a new wire beside a clock wire adds coupling
# to the clock that integration balanced to.
set new_net_names {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $wires_before [$net getName]]} { lappend new_net_names [$net getName] }
}
set_net_routing -layers $::env(ECO_NEW_NET_LAYERS) [get_nets $new_net_names]
note "route: [llength $new_net_names] new nets kept to $::env(ECO_NEW_NET_LAYERS)"
global_route -end_incremental
# The router moves sound wires to make way. Every clock net whose pins
# did not change is held: its wire is set aside and its metal stands as
# special wiring of the same net while the router works, then the wire
# comes back as it was.
set taps [lsort -unique [lmap g $::gate_names { [[[inst $g] findITerm CLK] getNet] getName }]]
set held {}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [clock_network] {
    set name [$net getName]
    if {![dict exists $clock_before $name] || $name in $taps} continue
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
note "route: [llength $held] clock nets held as special wiring while the router works"
detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach entry $held {
    lassign $entry net w sw
    odb::dbSWire_destroy $sw
    $net clearSpecial
    $w attach $net
}
set faults [check_wiring]
note "route: detailed routing done, wiring check: $faults faults"

# The clock nets' wires against the start's, shape by shape
set changed {}
foreach net [clock_network] {
    set name [$net getName]
    if {![dict exists $clock_before $name]} continue
    if {[wire_shapes $net] ne [dict get $clock_before $name]} { lappend changed $name }
}
set other [lmap n $changed { if {$n in $taps} continue; set n }]
note "route: [llength $changed] of [dict size $clock_before] clock nets rewired: [llength [lmap n $changed { if {$n in $taps} { set n } else continue }]] taps of the new gates ([join $taps {, }]), [llength $other] others[expr {[llength $other] ? ": [join $other {, }]" : ""}]"

# The clk flops' arrivals on the extracted wires against the start's
set arrivals_end [extracted_arrivals]
new_ends_timing extracted
set shifts {}
set new_values {}
dict for {name value} $arrivals_end {
    if {[dict exists $arrivals_start $name]} {
        lappend shifts [expr {$value - [dict get $arrivals_start $name]}]
    } else {
        lappend new_values $value
    }
}
set old_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals_start]] / double([dict size $arrivals_start])}]
set all_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals_end]] / double([dict size $arrivals_end])}]
note [format "clock: extracted, slow: clk flops' mean %.4f -> %.4f ns (%+.1f ps); existing flops moved %+.1f to %+.1f ps, mean %+.1f ps; new flops %.3f to %.3f ns" \
    $old_mean $all_mean [expr {1000 * ($all_mean - $old_mean)}] [expr {1000 * [tcl::mathfunc::min {*}$shifts]}] [expr {1000 * [tcl::mathfunc::max {*}$shifts]}] \
    [expr {1000 * [tcl::mathop::+ {*}$shifts] / [llength $shifts]}] [tcl::mathfunc::min {*}$new_values] [tcl::mathfunc::max {*}$new_values]]

# Every existing net whose wire changed, listed
set rerouted {}
dict for {name crc} $wires_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend rerouted "$name (gone)"; continue }
    if {[zlib crc32 [wire_shapes $net]] != $crc} { lappend rerouted $name }
}
set pins_changed [lsort -unique [lmap n $::touched_nets { $n getName }]]
set list [open $out/eco_rerouted.txt w]
puts $list "# Existing nets whose wires the ECO changed: [llength $rerouted] of [dict size $wires_before]"
puts $list "# net<TAB>cause: pins (it gained or lost a pin) or moved (the router made way)"
set moved_nets 0
foreach name [lsort $rerouted] {
    set cause [expr {$name in $pins_changed ? "pins" : "moved"}]
    if {$cause eq "moved"} { incr moved_nets }
    puts $list "$name\t$cause"
}
close $list
note "route: [llength $rerouted] of [dict size $wires_before] existing nets rewired: [expr {[llength $rerouted] - $moved_nets}] gained or lost a pin, $moved_nets moved to make way (listed in eco_rerouted.txt)"

# ------------------------------------------------------------- finish
filler_placement $::env(ECO_FILL_CELLS)
foreach i [$block getInsts] {
    set name [$i getName]
    if {![dict exists $existing $name]} continue
    lassign [dict get $existing $name] loc master status touch
    $i setPlacementStatus $status
    $i setDoNotTouch $touch
    if {[$i getLocation] ne $loc || [[$i getMaster] getName] ne $master} { fail "$name moved or changed from $master" }
}
set added 0
set kinds [dict create]
foreach i [$block getInsts] {
    if {[dict exists $existing [$i getName]]} continue
    set m [[$i getMaster] getName]
    if {[string match sg13g2_fill* $m]} continue
    incr added
    dict incr kinds $m
}
set missing 0
dict for {name entry} $existing { if {[$block findInst $name] eq "NULL"} { incr missing } }
note "finish: $added cells added, $missing removed, 0 moved; by master: [join [lmap {m c} [lsort -stride 2 -index 0 $kinds] { string cat $m " " $c }] {, }]"
if {$missing} { fail "$missing existing cells are gone" }
# The terms' cells, for the cell classes (names without escapes)
set list [open $out/eco_terms_cells.txt w]
puts $list "# Cells of the ECO's terms (uwd_eco1_terms, synthesised alone)"
foreach entry $::eco1_cells { puts $list [lindex $entry 0] }
close $list

# The new flops' clock pins, as the flat timing names them, for the clock
# latency report's window
set list [open $out/eco_new_flops.txt w]
puts $list "# Clock pins of the flops that the ECO added"
foreach f [lsort [lmap f $new_flops { $f getName }]] { puts $list "[string map {\\ {}} $f]/CLK" }
close $list
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
note "routed database written"
close $report
