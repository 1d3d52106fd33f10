# ============================================================================
# fastroute.tcl  --  tile signal layers and routing capacity
# ============================================================================

# Signals stay on Metal2 to Metal4; Metal5 carries the supply pins only.
set_routing_layers -signal Metal2-Metal4

# Track reserve for the detailed router's pin access and vias
set_global_routing_layer_adjustment Metal2-Metal4 0.30
