# ============================================================================
# pins.tcl  --  every port on the north edge, split by direction
# ============================================================================

# The tiles stand in a row along the top's south edge with their ports
# facing the band above. Inputs and test ports take the west half, next to
# the sample columns; outputs take the east half, next to the output
# registers. The placer orders the pins within each half by the first
# placement.

set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set west [expr {double([$die xMin]) / $dbu}]
set mid  [expr {double([$die xMin] + [$die dx] / 2) / $dbu}]
set east [expr {double([$die xMax]) / $dbu}]

set inputs  [get_ports {clk rst_n in_* prof_* scan_en test_mode scan_in* scan_out*}]
set outputs [get_ports out_*]

set_io_pin_constraint -pin_names $inputs  -region top:$west-$mid
set_io_pin_constraint -pin_names $outputs -region top:$mid-$east
