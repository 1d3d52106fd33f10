# ============================================================================
# config.mk  --  layout flow settings of the correlator tile
# ============================================================================

UWD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
UWD_TILE := $(UWD_ROOT)/flow/uwd_tile

export UWD_ROOT_DIR = $(UWD_ROOT)
export UWD_TILE_DIR = $(UWD_TILE)

# ------------------------------------------------------------- design
export DESIGN_NAME     = uwd_tile
export DESIGN_NICKNAME = uwd_tile
export PLATFORM        = ihp-sg13g2

export SDC_FILE        = $(UWD_ROOT)/constraints/uwd_tile.sdc
export UWD_FLOW_SDC    = $(SDC_FILE)

# Timed and repaired at both corners; the slow one binds setup, the fast one hold.
export CORNERS         = slow fast

# ------------------------------------------------------------- floorplan
# Fixed outline, derived once in the specification's floorplan section from
# the frozen netlist: width 1 to height 2 at 50%, counted with the scan flops
# that the swap adds and the tie cells, 1,073 sites by 273 rows, with a 2 um
# margin snapped to 5 sites and 1 row. floorplan.tcl reports the utilization
# that the netlist gives in it.
export DIE_AREA  = 0 0 519.840 1039.500
export CORE_AREA = 2.400 3.780 517.440 1035.720

export PRE_FLOORPLAN_TCL  = $(UWD_TILE)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(UWD_TILE)/scan_swap.tcl
export MAKE_TRACKS        = $(UWD_TILE)/tracks.tcl
export FASTROUTE_TCL      = $(UWD_TILE)/fastroute.tcl
export PDN_TCL            = $(UWD_TILE)/pdn.tcl

# ------------------------------------------------------------- place
# Not timing driven: its buffer removal would take the scan enable tree.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(UWD_TILE)/columns.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UWD_TILE)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(UWD_TILE)/pins.tcl

export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# ------------------------------------------------------------- clock tree
# Fan-out limit of 8 from the library binds the tree's leaves too.
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(UWD_TILE)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.03

# ------------------------------------------------------------- route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Fill cells alone: the kit's decap cells break rule M1.b once routed
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
