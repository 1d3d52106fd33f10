# ============================================================================
# unique_names.tcl  --  cells renamed apart from nets
# ============================================================================

# Buffers added by the layout scripts carry the name of the net that they
# drive. A netlist reader refuses a cell named like a wire, so each such cell
# gets a suffix before the final views are written.
set block   [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "unique names: $renamed cells renamed apart from their nets"
