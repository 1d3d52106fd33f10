# ============================================================================
# slice_report.tcl  --  scripted registers against their bit-slice sites
# ============================================================================

# Each register that the column script fixed is looked up in the layout and
# its distance from its site given in rows (vertical) and um (horizontal).
# The limit is two rows. The last line is SLICE PASS, or SLICE FAIL with the
# reason and exit status 1: a register further than the limit or missing
# from the layout, a missing database or sites file, a sites line that does
# not parse, or a sites file that names no register.

set limit_rows 2

proc fail {reason} {
    puts "SLICE FAIL: $reason"
    exit 1
}

foreach name {SLICE_ODB SLICE_SITES} {
    if {![info exists ::env($name)]} { fail "$name names no file" }
}
set odb       $::env(SLICE_ODB)
set site_file $::env(SLICE_SITES)
if {![file isfile $odb]} { fail "no database $odb" }
if {![file isfile $site_file]} { fail "no sites file $site_file" }
if {[catch {read_db $odb} message]} { fail "cannot read $odb: $message" }

set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getRows]]} { fail "$odb has no rows" }
set dbu   [$block getDbUnitsPerMicron]
set row_h [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Each line: instance, x and y of its site in um, and the row, tab apart
set number_re {^-?[0-9]+(\.[0-9]+)?$}
set sites [open $site_file]
set number  0
set count   0
set missing 0
set over    0
set worst   0.0
set moved   0
puts [format "%-48s %10s %10s %8s %8s" instance site_x site_y rows dx_um]
while {[gets $sites line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    lassign $fields name x y row
    if {[llength $fields] != 4 || $name eq "" || ![regexp $number_re $x]
        || ![regexp $number_re $y] || ![regexp {^[0-9]+$} $row]} {
        close $sites
        fail "unparsed line $number of $site_file: $line"
    }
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
puts "slice report of $odb"
puts [format "registers %d, missing %d, moved %d, beyond %d rows %d, worst %.2f rows" \
          $count $missing $moved $limit_rows $over $worst]
if {!$count} { fail "$site_file names no register" }
if {$missing || $over} { fail "$over registers beyond $limit_rows rows, $missing missing" }
puts "SLICE PASS"
