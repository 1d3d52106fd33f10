# ============================================================================
# scan_stitch.tcl  --  scan chains by location and the enable tree
# ============================================================================

# Settings, set by the caller before sourcing:
#   ::scan_chains         list of {chain clock_port}: one clock domain a chain
#   ::scan_in_port        port name with %d for the chain, such as scan_in[%d]
#   ::scan_out_port       the same for the chain outputs
#   ::scan_enable_port    port that drives every scan enable pin
#   ::scan_exclude        instance name patterns left out of every chain
#   ::scan_buffer         buffer for the chain outputs and the enable tree
# Each chain runs down the west half of its slab of the die and up the east
# half, so it starts and ends at the north edge, where its ports are.

set scan_data_pin   SCD
set scan_enable_pin SCE
set scan_q_pin      Q
set scan_fanout     8

set db    [ord::get_db]
set block [ord::get_db_block]

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a clock pin, through buffers and clock gates
proc scan_clock_of {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Serpentine order over strips of the given height, north to south or back
proc scan_serpentine {items strip descending} {
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set band [expr {$y / $strip}]
        set across [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $across $item]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 {*}[expr {$descending ? "-decreasing" : ""}] $keyed]
    lmap entry $keyed { lindex $entry 2 }
}

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_buffer_at {name master input output x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ------------------------------------------------------------- flops
set site  [[lindex [$block getRows] 0] getSite]
set strip [expr {2 * [$site getHeight]}]

set domains {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm $scan_data_pin] eq "NULL"} continue
    if {[scan_excluded [$inst getName]]} continue
    set clock [scan_clock_of [$inst findITerm CLK]]
    dict lappend domains $clock [list $inst {*}[scan_centre $inst]]
}

# ------------------------------------------------------------- chains
set enable [[$block findBTerm $::scan_enable_port] getNet]
set buffer [$db findMaster $::scan_buffer]

dict for {clock flops} $domains {
    set chains [lmap entry $::scan_chains { if {[lindex $entry 1] eq $clock} { lindex $entry 0 } else continue }]
    if {![llength $chains]} {
        error "scan stitch: [llength $flops] flops on clock '$clock' have no chain"
    }

    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set slabs [llength $chains]
    set slab 0
    foreach chain $chains {
        set first [expr {$slab * $count / $slabs}]
        set last  [expr {($slab + 1) * $count / $slabs - 1}]
        set members [lrange $flops $first $last]
        set half    [expr {[llength $members] / 2}]
        set order   [concat [scan_serpentine [lrange $members 0 $half-1] $strip 1] \
                            [scan_serpentine [lrange $members $half end] $strip 0]]

        set in_bterm [$block findBTerm [format $::scan_in_port $chain]]
        set previous [scan_net_of $in_bterm [format $::scan_in_port $chain]]
        foreach item $order {
            set inst [lindex $item 0]
            [$inst findITerm $scan_data_pin] connect $previous
            set enable_iterm [$inst findITerm $scan_enable_pin]
            if {[$enable_iterm getNet] eq "NULL"} { $enable_iterm connect $enable }
            set previous [scan_net_of [$inst findITerm $scan_q_pin] "[$inst getName]_scan_q"]
        }

        # The RTL ties the output low: its tie cell gives way to a buffer.
        set out_bterm [$block findBTerm [format $::scan_out_port $chain]]
        set out_net   [$out_bterm getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} { incr used }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
        }
        lassign [scan_centre [lindex $order end 0]] x y
        scan_buffer_at "scan_out_buffer_$chain" $buffer $previous $out_net $x $y

        puts "scan chain $chain: [llength $order] flops on $clock"
        incr slab
    }
}

# ------------------------------------------------------------- enable tree
# Leaves of eight loads that lie together, then eight leaves a branch, up to
# the port: each group is cut from a serpentine walk over square-ish strips.
set loads {}
foreach iterm [$enable getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lappend loads [list $iterm {*}[scan_centre [$iterm getInst]]]
}
set core  [$block getCoreArea]
set area  [expr {double([$core dx]) * [$core dy]}]
set level 0
while {[llength $loads] > $scan_fanout} {
    set side  [expr {max(int(sqrt($area * $scan_fanout / [llength $loads])), $strip)}]
    set order [scan_serpentine $loads $side 1]
    set loads {}
    for {set index 0} {$index < [llength $order]} {incr index $scan_fanout} {
        set group [lrange $order $index [expr {$index + $scan_fanout - 1}]]
        # Buffer and net need different names: a netlist reader refuses a
        # cell named like a wire.
        set name  "scan_en_tree_${level}_[expr {$index / $scan_fanout}]"
        set net   [odb::dbNet_create $block ${name}_net]
        set x 0
        set y 0
        foreach item $group {
            lassign $item iterm gx gy
            $iterm disconnect
            $iterm connect $net
            incr x $gx
            incr y $gy
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set inst [scan_buffer_at $name $buffer $enable $net $x $y]
        lappend loads [list [$inst findITerm A] $x $y]
    }
    incr level
}
puts "scan enable tree: $level levels of $::scan_buffer"
