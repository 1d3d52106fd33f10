# ============================================================================
# uwd_tile_eco4.toml  --  sign-off configuration of the tile in revision 0x07
# ============================================================================

# The tile with spares of release 1.4 (the eco2 stage's layout, unchanged
# since), tested where it stands in the top's bench at revision 0x07: the
# top's RTL and the bench come from revision 0x07's patched copy
# (designs/uwd_tile_eco4.json). Every other setting, the [frozen]
# comparison against release 1.3's final tile included, is
# uwd_tile_eco2.toml's.

include = "signoff/uwd_tile.limits.toml"
name    = "uwd_tile-eco4"
design  = "designs/uwd_tile_eco4.json"

[files]
synth = "build/uwd_tile/results/1_synth.v"
def   = "build/uwd_tile_eco2/results/6_final.def"
gds   = "build/uwd_tile_eco2/results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/uwd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uwd_tile_shift.sdc"]

# Port budgets of the tile, derived in its constraints from the top's floorplan.
# Shift mode's 10 ns budgets lie above these.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.5]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# The tile is tested where it stands, in the top's bench, which holds the SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Both levels share one test interface; the tile has no reset synchroniser
# for test_mode to bypass, so the port has no load here.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchroniser; the port keeps the test interface of both levels alike"

# ---------------------------------------------------------------- the spares
# Release 1.3's tile stays as it is: ports, pins, outline, the place of
# every cell, the clock tree, every cell and connection, and every shape on
# Metal4 and Metal5 with their vias. Only the spare clusters are new.
[frozen]
start  = "build/uwd_tile/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["Via3", "Metal4", "Via4", "Metal5"]
except = ["spare_*"]
reason = "the spare clusters (cells spare_*, their tie nets and the banks' gated nets) are the only change: spares for a later metal-only change"

# The stage's bounds (architecture, Release 1.4): no cell moved or removed,
# no more cells added than the placed cluster list holds (the eco2 stage's
# plan report).
[[goal]]
figure = "cells_added"
max    = 391

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
