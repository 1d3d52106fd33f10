# ============================================================================
# utilization.tcl  --  core utilization as the flow counts it
# ============================================================================

# The flow's figure: the area of every instance but fill, over the core.
# Taps, decaps and macros count; the flow's fill cells do not.

read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set area  0.0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential]} { incr flops }
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
}

puts "utilization of $::env(UTILIZATION_ODB)"
puts [format "core          %10.1f um2  (%.1f x %.1f um)" $core_area \
          [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "cells         %10d" $cells]
puts [format "sequential    %10d" $flops]
puts [format "buffers       %10d" $buffers]
puts [format "cell area     %10.1f um2" $area]
puts [format "utilization   %10.1f %%" [expr {100.0 * $area / $core_area}]]
