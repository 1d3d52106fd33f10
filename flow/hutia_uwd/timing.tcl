# ============================================================================
# timing.tcl  --  slow-corner paths of a saved top stage
# ============================================================================

# The ten worst setup paths, then the worst of each path that the floorplan
# is built around: the SRAM read, the read word into the tiles and the tile
# outputs into the peak logic. Slow corner, 5% OCV from the constraints,
# wires estimated from the placement (or the global route, once it exists).

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)

# From the clock tree on, the port budgets count from its mean arrival.
set ::clock_tree_built [string match {[45]_*} [file tail $::env(TIMING_ODB)]]
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[string match 5_* [file tail $::env(TIMING_ODB)]]} {
    source $::env(UWD_TOP_DIR)/fastroute.tcl
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]

puts "=== summary"
report_worst_slack -max
report_tns
report_worst_slack -min

puts "\n=== ten worst setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

puts "\n=== SRAM read: clock to bank register"
report_checks -path_delay max -through [get_pins -of_objects $srams -filter "direction == output"] \
    -fields {fanout cap slew} -digits 3

puts "\n=== read word into the tiles"
report_checks -path_delay max -to [get_pins {u_tile*/in_sample[*]}] \
    -fields {fanout cap slew} -digits 3

puts "\n=== tile outputs into the peak logic"
report_checks -path_delay max -through [get_pins {u_tile*/out_*}] \
    -fields {fanout cap slew} -digits 3

puts "\n=== worst path"
report_checks -path_delay max -fields {fanout cap slew} -digits 3
