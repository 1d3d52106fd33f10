# ============================================================================
# hutia_uwd.toml  --  sign-off configuration of the top partition
# ============================================================================

include = "signoff/hutia_uwd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/hutia_uwd/results/1_synth.v"
def   = "build/hutia_uwd/results/6_final.def"
gds   = "build/hutia_uwd/results/6_final.gds"

# The functional mode's case analysis comes ahead of the flow's constraints.
[[mode]]
name = "func"
sdc  = ["constraints/hutia_uwd_func.sdc", "constraints/hutia_uwd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hutia_uwd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "uwd_tile"
lef  = "build/uwd_tile/views/uwd_tile.lef"
gds  = "build/uwd_tile/results/6_final.gds"
lib  = { slow = "build/uwd_tile/views/uwd_tile_slow.lib", typical = "build/uwd_tile/views/uwd_tile_typ.lib", fast = "build/uwd_tile/views/uwd_tile_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# The drops of the two levels add, so each takes half of the 3% limit: this one in the top grid, from the supply pins to the tile pins.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5
