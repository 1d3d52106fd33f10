# ============================================================================
# grt_layers.tcl  --  routing reserve of the top's global route
# ============================================================================

# Every wire between the band and the bank channel crosses the lower SRAM
# row in one of its three gaps, on Metal2 and Metal4, the vertical layers.
# The band's south edge carries the read word and the profiles to the four
# tiles and the tile outputs to the peak logic, on Metal3 and Metal5. The
# reserve that placement kept for pin access (0.45, 0.50, 0.10, 0.15) left
# the gaps about 95 tracks each for up to 105 crossing wires, and the south
# edge a few tracks short. At global route Metal2 and Metal3 take the
# tile's 0.30, with which it routed; Metal4 and Metal5, which reach no cell
# pin, keep 0.05 on Metal5 for its straps' vias and none on Metal4.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05
