# ============================================================================
# handoff_netlist.tcl  --  a routed level's netlist, without and with supply pins
# ============================================================================

# Both come from the final database, so that they hold the antenna diodes
# whose pins the extracted parasitics load; the stock flow's netlist leaves
# them out. Fill and decap cells (LEF class CORE SPACER) have supply pins
# alone: the netlist for timing leaves them out, the one with supply pins
# keeps every cell of the layout.

if {![file isfile $::env(NETLIST_ODB)]} { error "handoff netlist: no database $::env(NETLIST_ODB)" }
read_db $::env(NETLIST_ODB)

set spacers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
    }
}

write_verilog -remove_cells $spacers $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(NETLIST_PG_FILE)
puts "handoff netlist: left out of $::env(NETLIST_FILE): $spacers"
