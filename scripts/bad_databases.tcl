# ============================================================================
# bad_databases.tcl  --  faulty copies of a layout for the checks' bad cases
# ============================================================================
# Each copy carries one fault that a check of the project must find. The
# copies are made from the real database, so that each differs from the
# layout as built by its fault alone:
#   shrunk     the core 10% smaller in each direction, the cells unchanged:
#              utilization rises by a quarter, width over height stays
#   stretched  the core 10% wider and 10% lower: about the same area,
#              width over height 21% off the plan
#   moved      the first register of the sites file moved 5 rows, where
#              the slice report allows 2
# BAD_ODB names the layout, BAD_DIR the folder of the copies, BAD_CASES the
# copies to make, and BAD_SITES the slice sites file, for moved. Each copy is
# BAD_DIR/CASE.odb.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "bad databases: $name not set" }
    return $::env($name)
}
set odb   [need BAD_ODB]
set dir   [need BAD_DIR]
set cases [need BAD_CASES]
if {![file isfile $odb]} { error "bad databases: no database $odb" }
file mkdir $dir

# Width and height factors of the core for each outline case
set outlines {shrunk {0.9 0.9} stretched {1.1 0.90909}}

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set built [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Each case changes one thing, writes its copy and undoes the change, so
# that the next case starts from the layout as built.
foreach case $cases {
    if {[dict exists $outlines $case]} {
        lassign [dict get $outlines $case] fx fy
        $block setCoreArea [odb::Rect $case [$core xMin] [$core yMin] \
            [expr {[$core xMin] + round($fx * [$core dx])}] [expr {[$core yMin] + round($fy * [$core dy])}]]
        set new [$block getCoreArea]
        puts [format "bad databases: %s: core %.1f x %.1f um, was %.1f x %.1f um" $case \
                  [expr {double([$new dx]) / $dbu}] [expr {double([$new dy]) / $dbu}] \
                  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
        write_db $dir/$case.odb
        $block setCoreArea [odb::Rect built_$case {*}$built]
    } elseif {$case eq "moved"} {
        set sites [open [need BAD_SITES]]
        set name ""
        while {[gets $sites line] >= 0} {
            if {[string match "#*" $line] || [string trim $line] eq ""} continue
            set name [lindex [split $line "\t"] 0]
            break
        }
        close $sites
        set inst [$block findInst $name]
        if {$name eq "" || $inst eq "NULL"} { error "bad databases: no register of the sites file in $odb" }
        set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
        lassign [$inst getLocation] x y
        # Five rows inward, so that the register stays inside the core
        set step [expr {5 * $row_h}]
        if {$y + $step + $row_h > [$core yMax]} { set step [expr {-$step}] }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $step}]
        puts [format "bad databases: moved: %s from y %.3f to %.3f um, 5 rows" $name \
                  [expr {double($y) / $dbu}] [expr {double($y + $step) / $dbu}]]
        write_db $dir/$case.odb
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    } else {
        error "bad databases: no case $case"
    }
}
