# ============================================================================
# scan_swap.tcl  --  replace plain flops by their mux-D scan twins
# ============================================================================

# Settings, set by the caller before sourcing:
#   ::scan_map          dict of plain flop -> scan flop
#   ::scan_exclude      instance name patterns that stay plain
#   ::scan_enable_port  port that drives every scan enable pin
#   ::scan_enable_pin   scan enable pin of the scan flops (SCE)
# Pins of the same name are carried over; the scan data pin is left for the
# stitch after global placement.

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm $::scan_enable_port] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_map $plain]} continue

    set name [$inst getName]
    if {[scan_excluded $name]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster [dict get $::scan_map $plain]]
    set scan_inst   [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm $::scan_enable_pin] connect $enable

    if {[$inst isPlaced]} {
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation {*}[$inst getLocation]
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "scan swap: $swapped flops swapped, $kept kept plain"
