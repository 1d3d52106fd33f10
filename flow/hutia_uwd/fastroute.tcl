# ============================================================================
# fastroute.tcl  --  top signal layers and routing capacity
# ============================================================================

# Signals use Metal2 to Metal5; the grid takes TopMetal1 and TopMetal2.
set_routing_layers -signal Metal2-Metal5

# Track reserve for pin access: Metal2 holds the SRAM and cell pins, Metal3
# the cells' escapes. Metal2 and Metal4 also carry every wire through the
# gaps of the lower SRAM row, so their reserve is kept low.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
