# ============================================================================
# uwd_tile.toml  --  sign-off configuration of the correlator tile
# ============================================================================

include = "signoff/uwd_tile.limits.toml"
design  = "designs/uwd_tile.json"

[files]
synth = "build/uwd_tile/results/1_synth.v"
def   = "build/uwd_tile/results/6_final.def"
gds   = "build/uwd_tile/results/6_final.gds"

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
