# ============================================================================
# tile_latency.tcl  --  tile clock port to flop latency, slow corner
# ============================================================================

# The routed tile with its own extracted wires and the functional
# constraints: the arrival at every flop's clock pin, counted from the tile's
# clk port, late and early, with the 5% derates. The top's clock report adds
# these figures to each tile port's arrival.

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TILE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TILE_SPEF)
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

set late  {}
set early {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
set late  [lsort -real $late]
set early [lsort -real $early]

set out [open $::env(TILE_LATENCY_FILE) w]
puts $out [format "flops %d" [llength $late]]
puts $out [format "early_min %.3f" [lindex $early 0]]
puts $out [format "late_min %.3f" [lindex $late 0]]
puts $out [format "late_max %.3f" [lindex $late end]]
close $out
puts [format "tile latency: %d flops, late %.3f to %.3f ns, early from %.3f ns" \
          [llength $late] [lindex $late 0] [lindex $late end] [lindex $early 0]]
