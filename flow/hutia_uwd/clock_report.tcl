# ============================================================================
# clock_report.tcl  --  clk insertion delay to every flop and SRAM pin
# ============================================================================

# Slow corner, propagated clocks, the flow's constraints with their 5%
# derates; wires extracted once routed, else from the global route, else
# from the placement. Each tile's flops arrive at its clk port's arrival
# plus the tile's own latency, which tile_latency.tcl measured on the
# routed tile. Every figure is the late (setup) arrival.

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(CLOCK_SPEF)
    read_spef $::env(CLOCK_SPEF)
    set wires extracted
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set wires "global route"
} else {
    estimate_parasitics -placement
    set wires placement
}

# ------------------------------------------------------------- tile latency
set tile {}
set file [open $::env(TILE_LATENCY_FILE)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} { dict set tile {*}$line }
}
close $file

# ------------------------------------------------------------- arrivals
set out [open $::env(CLOCK_LIST) w]
puts $out "# pin kind late_arrival_ns"
foreach kind {flop sram tile pclk} { set arrivals($kind) {} }

proc record {out kind name value} {
    lappend ::arrivals($kind) $value
    puts $out [format "%s %s %.3f" $name $kind $value]
}

foreach clock {clk pclk} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
        set cell [get_cells -of_objects $pin]
        set ref  [get_property $cell ref_name]
        set late [get_property $pin arrival_max_rise]
        # Tied clock pins, such as the SRAM's BIST clock, have no arrival
        if {![string is double -strict $late] || abs($late) > 1e6} continue
        if {$clock eq "pclk"} {
            record $out pclk [get_full_name $pin] $late
        } elseif {$ref eq "uwd_tile"} {
            set port($cell) $late
        } elseif {[string match RM_IHPSG13_* $ref]} {
            record $out sram [get_full_name $pin] $late
        } else {
            record $out flop [get_full_name $pin] $late
        }
    }
}
close $out

# ------------------------------------------------------------- report
proc span {values} {
    set values [lsort -real $values]
    list [lindex $values 0] [lindex $values end]
}

puts "clock insertion delay, slow corner, late arrivals, $wires wires"
puts [format "  %-28s %6s %8s %8s %8s" group count min_ns max_ns spread_ns]
set all {}
foreach kind {flop sram} label {"top flops" "SRAM clock pins"} {
    lassign [span $arrivals($kind)] low high
    puts [format "  %-28s %6d %8.3f %8.3f %8.3f" $label [llength $arrivals($kind)] $low $high [expr {$high - $low}]]
    lappend all $low $high
}
foreach cell [lsort [array names port]] {
    set name [get_full_name $cell]
    set low  [expr {$port($cell) + [dict get $tile late_min]}]
    set high [expr {$port($cell) + [dict get $tile late_max]}]
    puts [format "  %-28s %6d %8.3f %8.3f %8.3f  (port %.3f + tile %.3f to %.3f)" "$name flops" \
              [dict get $tile flops] $low $high [expr {$high - $low}] \
              $port($cell) [dict get $tile late_min] [dict get $tile late_max]]
    lappend all $low $high
}
lassign [span $all] low high
puts [format "  %-28s %6s %8.3f %8.3f %8.3f" "clk, all sinks" "" $low $high [expr {$high - $low}]]
lassign [span $arrivals(pclk)] plow phigh
puts [format "  %-28s %6d %8.3f %8.3f %8.3f" "pclk flops" [llength $arrivals(pclk)] $plow $phigh [expr {$phigh - $plow}]]
