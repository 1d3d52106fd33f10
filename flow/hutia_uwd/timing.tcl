# ============================================================================
# timing.tcl  --  setup or hold paths of a saved top stage, one corner
# ============================================================================

# The ten worst paths, then the worst of each path that the floorplan is
# built around: the SRAM read, the read word into the tiles and the tile
# outputs into the peak logic; at the fast corner the hold into the SRAMs.
# One corner a session, 5% OCV from the constraints; wires extracted once
# routed, else from the global route, else from the placement.

set platform $::env(PLATFORM_DIR)
set corner   $::env(TIMING_CORNER)
set check    [expr {$corner eq "fast" ? "min" : "max"}]
set lib      [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
read_liberty $platform/lib/$lib.lib
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $platform/setRC.tcl

# From the clock tree on, the port budgets count from its mean arrival.
set stage [file tail $::env(TIMING_ODB)]
set ::clock_tree_built [string match {[456]_*} $stage]
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {[string match {[6]_*} $stage] || [string match 5_route* $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(TIMING_SPEF)
    read_spef $::env(TIMING_SPEF)
    set wires extracted
} elseif {[string match 5_* $stage]} {
    source $::env(UWD_TOP_DIR)/fastroute.tcl
    source $::env(UWD_TOP_DIR)/grt_layers.tcl
    global_route
    estimate_parasitics -global_routing
    set wires "global route"
} else {
    estimate_parasitics -placement
    set wires placement
}

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]

puts "=== summary: $stage, $corner corner, $wires wires"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

puts "\n=== ten worst paths ($check)"
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end -digits 3

if {$check eq "max"} {
    puts "\n=== SRAM read: clock to bank register"
    report_checks -path_delay max -through [get_pins -of_objects $srams -filter "direction == output"] \
        -fields {fanout cap slew} -digits 3

    puts "\n=== read word into the tiles"
    report_checks -path_delay max -to [get_pins {u_tile*/in_sample[*]}] \
        -fields {fanout cap slew} -digits 3

    puts "\n=== tile outputs into the peak logic"
    report_checks -path_delay max -through [get_pins {u_tile*/out_*}] \
        -fields {fanout cap slew} -digits 3
} else {
    puts "\n=== hold into the SRAMs"
    report_checks -path_delay min -to [get_pins -of_objects $srams -filter "direction == input"] \
        -fields {fanout cap slew} -digits 3
}

puts "\n=== worst path ($check)"
report_checks -path_delay $check -fields {fanout cap slew} -digits 3
