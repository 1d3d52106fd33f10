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

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# The drops of the two levels add, so each takes half of the 3% limit: this one inside the tile, from its Metal5 pins.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5
