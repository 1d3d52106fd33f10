# ============================================================================
# pins.tcl  --  ports on the west and east edges, beside the band
# ============================================================================

# Samples, configuration, clocks, resets and test enter on the west edge,
# reports leave on the east, all within the band between the tiles and the
# SRAMs, where the logic that they reach is placed. The clocks stand at the
# band's middle height; samples above them, configuration and test below.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Band: from the top of the tiles to the lowest SRAM
set band_low  [[$block getCoreArea] yMin]
set band_high [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "uwd_tile"} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
# The ports keep to the middle two thirds of the band, away from the
# channel, so that the logic that they reach stays in the band.
set low    [expr {double($band_low) / $dbu}]
set high   [expr {double($band_high) / $dbu}]
set middle [expr {($low + $high) / 2}]
set third  [expr {($high - $low) / 3}]
set low    [expr {$middle - $third}]
set high   [expr {$middle + $third}]

proc span {from to} { format "%.2f-%.2f" $from $to }

# ------------------------------------------------------------- west edge
set_io_pin_constraint -region left:[span [expr {$middle + 10}] $high] \
    -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region left:[span [expr {$middle - 10}] [expr {$middle + 10}]] \
    -pin_names [get_ports {clk rst_n pclk presetn}]
set_io_pin_constraint -region left:[span [expr {$low + $third / 2}] [expr {$middle - 10}]] \
    -pin_names [get_ports apb_*]
set_io_pin_constraint -region left:[span $low [expr {$low + $third / 2}]] \
    -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]

# ------------------------------------------------------------- east edge
set_io_pin_constraint -region right:[span [expr {$middle - $third / 2}] [expr {$middle + $third / 2}]] \
    -pin_names [get_ports rpt_*]
