# ============================================================================
# columns.tcl  --  delay-line and tree registers at bit-slice sites
# ============================================================================

# Tap 0 lies under the north band, where the samples enter, and tap k one tap
# pitch (8 to 9 rows) further south. Each tap's sample bits (I and Q of one weight) and
# product bits (real and imaginary part of one weight) share a column, on
# alternate rows, LSB west: about 9 sample and 17 product columns. A tree node's
# registers sit in the free rows at the middle of the taps that it sums, and
# the roots, squarers and output registers in the band under the north edge.
# The rest of the tile is placed around these fixed registers.

# The hook is sourced inside a procedure, so the script keeps its state in a
# namespace of its own.
namespace eval ::uwd_columns {

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    # Rows, north first
    set rows [lsort -integer -decreasing -command {apply {{a b} {
        expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
    }}} [$block getRows]]
    set row_count [llength $rows]
    set site_w    [[[lindex $rows 0] getSite] getWidth]

    proc bare {name} { string map {\\ {}} $name }

    # ------------------------------------------------------------- registers
    # line(sample|product) -> {tap bit inst ..}; group(name) -> {index inst ..}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [bare [$inst getName]]
        if {[regexp {^(sample|product)_tap\[(\d+)\]\[(\d+)\]} $name -> line tap bit]} {
            lappend line_regs($line) [list $tap $bit $inst]
        } elseif {[regexp {^((tree|out)_[a-z0-9_]+)(\[(\d+)\])?(\$|$)} $name -> group - - index]} {
            lappend group_regs($group) [list [expr {$index eq "" ? 0 : $index}] $inst]
        }
    }

    # Widths of each tap, which can differ along a line
    foreach line {sample product} {
        foreach entry $line_regs($line) {
            lassign $entry tap bit
            set key $line,$tap
            if {![info exists tap_width($key)] || $bit >= $tap_width($key)} { set tap_width($key) [expr {$bit + 1}] }
        }
    }
    set taps         [llength [array names tap_width sample,*]]

    # Pitch of the stronger scan flop, so that repair can upsize a fixed
    # register where it stands
    set flop_w [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]
    foreach entry [concat $line_regs(sample) $line_regs(product)] {
        set flop_w [expr {max($flop_w, [[[lindex $entry 2] getMaster] getWidth])}]
    }
    set sample_cols  [expr {([tcl::mathfunc::max {*}[lmap key [array names tap_width sample,*] { set tap_width($key) }]] + 1) / 2}]
    set product_cols [expr {([tcl::mathfunc::max {*}[lmap key [array names tap_width product,*] { set tap_width($key) }]] + 1) / 2}]
    set columns      [expr {$sample_cols + $product_cols}]

    # ------------------------------------------------------------- sites
    set placed {}
    proc place_at {inst x row} {
        variable rows
        variable placed
        set row_obj [lindex $rows $row]
        $inst setOrient [$row_obj getOrient]
        $inst setLocation $x [lindex [$row_obj getOrigin] 1]
        $inst setPlacementStatus FIRM
        lappend placed [list $inst $x [lindex [$row_obj getOrigin] 1] $row]
    }

    proc snap {x} {
        variable core
        variable site_w
        expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}
    }

    # Tree node groups have a sign register for each node: tree_X_negative_Y_sS
    set node_groups {}
    foreach group [array names group_regs] {
        if {[regexp {^tree_([a-z]+)_([iq])_(s\d+)$} $group -> kind part stage]} {
            set sign "tree_${kind}_negative_${part}_${stage}"
            if {[info exists group_regs($sign)] && [llength $group_regs($sign)] > 1} {
                lappend node_groups [list $group $sign $kind $part]
            }
        }
    }
    set node_names [concat {*}[lmap entry $node_groups { lrange $entry 0 1 }]]
    set north_count 0
    foreach group [array names group_regs] {
        if {$group ni $node_names} { incr north_count [llength $group_regs($group)] }
    }

    # North band: its registers on alternate rows, and 8 rows for the
    # squarers. The rows under it are shared out evenly among the taps, so a
    # tap's band is 8 or 9 rows and the spare rows lie between the taps.
    set north_slots [expr {[$core dx] / $flop_w}]
    set north_band  [expr {2 * (($north_count + $north_slots - 1) / $north_slots) + 8}]
    set pitch       [expr {double($row_count - $north_band) / $taps}]
    if {$pitch < 8} {
        error "columns: $row_count rows give a tap pitch of $pitch rows; 8 is the least"
    }

    # Columns: a third of the spare width west of the sample group, between
    # the groups and east of the product group, for the trees' leaves
    set spare      [expr {[$core dx] - $columns * $flop_w}]
    set column_x   {}
    for {set column 0} {$column < $columns} {incr column} {
        set gap [expr {$column < $sample_cols ? 1 : 2}]
        lappend column_x [snap [expr {[$core xMin] + $gap * $spare / 3 + $column * $flop_w}]]
    }

    # First row of a tap's band
    proc band_row {tap} {
        variable north_band
        variable pitch
        expr {$north_band + int($tap * $pitch)}
    }

    # ------------------------------------------------------------- delay lines
    # Bit b and b + width/2 of a tap (the two parts of one weight) share column
    # b, on rows 1 and 3 of the tap's band.
    foreach {line first_column} [list sample 0 product $sample_cols] {
        foreach entry $line_regs($line) {
            lassign $entry tap bit inst
            set half   [expr {($tap_width($line,$tap) + 1) / 2}]
            set column [expr {$first_column + $bit % $half}]
            set row    [expr {[band_row $tap] + ($bit < $half ? 1 : 3)}]
            place_at $inst [lindex $column_x $column] $row
        }
    }

    # ------------------------------------------------------------- tree nodes
    # Rows 5 (I) and 7 (Q) of the band at the middle of the node's taps, the
    # coherent node one band north of the differential one so that equal spans
    # do not collide; coherent nodes from the west column, differential nodes
    # ending at the east column.
    foreach entry $node_groups {
        lassign $entry group sign kind part
        set nodes  [llength $group_regs($sign)]
        set width  [expr {[llength $group_regs($group)] / $nodes}]
        set leaves [expr {$kind eq "coh" ? $taps : $taps - 1}]
        set span   [expr {($leaves + $nodes - 1) / $nodes}]
        set first  [expr {$kind eq "coh" ? 0 : $columns - $width - 1}]
        set offset [expr {$part eq "i" ? 5 : 7}]
        set middle [expr {$kind eq "coh" ? $span / 2 - 1 : $span / 2}]
        foreach item $group_regs($group) {
            lassign $item index inst
            set node [expr {$index / $width}]
            set row  [expr {[band_row [expr {$node * $span + $middle}]] + $offset}]
            place_at $inst [lindex $column_x [expr {$first + 1 + $index % $width}]] $row
        }
        foreach item $group_regs($sign) {
            lassign $item node inst
            set row [expr {[band_row [expr {$node * $span + $middle}]] + $offset}]
            place_at $inst [lindex $column_x $first] $row
        }
    }

    # ------------------------------------------------------------- north band
    # Output registers from the east end, under the out_ pins; roots, squarers
    # and energy sums from the west end, in data-flow order.
    set slot_count [expr {int([$core dx] / $flop_w)}]
    set slot_x0    [expr {[$core xMin] + ([$core dx] - $slot_count * $flop_w) / 2}]
    set taken      {}

    proc north_fill {groups from_east} {
        variable group_regs
        variable slot_count
        variable slot_x0
        variable flop_w
        variable taken
        variable north_band
        foreach group $groups {
            if {![info exists group_regs($group)]} continue
            foreach item [lsort -integer -index 0 $group_regs($group)] {
                for {set row 1} {$row < $north_band} {incr row 2} {
                    set found -1
                    for {set step 0} {$step < $slot_count} {incr step} {
                        set slot [expr {$from_east ? $slot_count - 1 - $step : $step}]
                        if {"$row,$slot" ni $taken} { set found $slot; break }
                    }
                    if {$found >= 0} break
                }
                if {$found < 0} { error "columns: the north band is full at $group" }
                lappend taken "$row,$found"
                place_at [lindex $item 1] [snap [expr {$slot_x0 + $found * $flop_w}]] $row
            }
        }
    }

    set outputs {}
    foreach group [lsort [array names group_regs]] {
        if {[string match out_* $group]} { lappend outputs $group }
    }
    set roots {
        tree_coh_i_s2 tree_coh_q_s2 tree_msq_i_s3 tree_msq_q_s3
        tree_diff_i_s3 tree_diff_q_s3 tree_diff_negative_i_s3 tree_diff_negative_q_s3
        tree_energy_s1 tree_energy_s2 tree_energy_s3
    }
    foreach group [lsort [array names group_regs]] {
        if {[string match tree_* $group] && $group ni $node_names && $group ni $roots} { lappend roots $group }
    }
    north_fill $outputs 1
    north_fill $roots 0

    # ------------------------------------------------------------- record
    set sites [open $::env(RESULTS_DIR)/uwd_tile_sites.tsv w]
    puts $sites "# instance\tx_um\ty_um\trow"
    foreach entry $placed {
        lassign $entry inst x y row
        puts $sites [format "%s\t%.3f\t%.3f\t%d" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $row]
    }
    close $sites

    puts [format "columns: %d registers fixed; %d taps of %.2f rows under a north band of %d rows; %d columns" \
              [llength $placed] $taps $pitch $north_band $columns]
}
