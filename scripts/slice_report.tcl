# ============================================================================
# slice_report.tcl  --  scripted registers against their bit-slice sites
# ============================================================================

# Each register that the column script fixed is looked up in the layout and
# its distance from its site given in rows (vertical) and um (horizontal).
# The limit is two rows; the script exits 1 when any register is further.

set limit_rows 2

read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_h [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

set sites [open $::env(SLICE_SITES)]
set count   0
set missing 0
set over    0
set worst   0.0
set moved   0
puts [format "%-48s %10s %10s %8s %8s" instance site_x site_y rows dx_um]
while {[gets $sites line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] name x y row
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        puts [format "%-48s %10.3f %10.3f %8s" $name $x $y missing]
        continue
    }
    lassign [$inst getLocation] ix iy
    set rows [expr {abs($iy / double($dbu) - $y) / $row_h}]
    set dx   [expr {abs($ix / double($dbu) - $x)}]
    if {$rows > $worst} { set worst $rows }
    if {$rows > 0 || $dx > 0} { incr moved }
    if {$rows > $limit_rows} {
        incr over
        puts [format "%-48s %10.3f %10.3f %8.2f %8.2f" $name $x $y $rows $dx]
    }
}
close $sites

puts ""
puts "slice report of $::env(SLICE_ODB)"
puts [format "registers %d, missing %d, moved %d, beyond %d rows %d, worst %.2f rows" \
          $count $missing $moved $limit_rows $over $worst]
if {$missing || $over} {
    puts "SLICE FAIL"
    exit 1
}
puts "SLICE PASS"
