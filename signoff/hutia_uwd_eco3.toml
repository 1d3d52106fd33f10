# ============================================================================
# hutia_uwd_eco3.toml  --  sign-off configuration of revision 0x03, metal only
# ============================================================================

# Revision 0x03 (STATUS[5] floor_reject, ID 0x03) made on release 1.4's
# routed top in the metal and via layers alone by the eco3 stage
# (architecture, Release 1.5), over the tile with its spares: revision
# 0x03's RTL, bench and synthesis, the stage's routed layout, and the
# [frozen] comparison against release 1.4's final top with the stage's
# goals at the end. The other settings are release 1.4's configuration's.

include = "signoff/hutia_uwd.limits.toml"
name    = "hutia_uwd-eco3"
design  = "eco/eco3/design.json"
patience = 4

[files]
synth = "build/hutia_uwd_eco3/synth/hutia_uwd.v"
def   = "build/hutia_uwd_eco3/results/6_final.def"
gds   = "build/hutia_uwd_eco3/results/6_final.gds"

# The main bench places its accesses during and right after the resets at
# fixed registers; this bench places them at PROFp_FLOOR (Hutia-UWD
# interface, sections 5 and 7). Its copy expects ID[15:8] = 0x03
# (eco/eco3/floor_bench.patch).
[[extra_bench]]
top      = "hutia_uwd_floor_tb"
files    = ["build/hutia_uwd_eco3/src/tb/hutia_uwd_floor_tb.sv"]
plusargs = ["+test=floor_resets"]

# The functional mode's case analysis comes ahead of the flow's constraints.
[[mode]]
name = "func"
sdc  = ["constraints/hutia_uwd_func.sdc", "constraints/hutia_uwd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hutia_uwd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The tile with its spares, judged by its own run (uwd_tile-eco2)
[[macro]]
name   = "uwd_tile"
lef    = "build/uwd_tile_eco2/views/uwd_tile.lef"
gds    = "build/uwd_tile_eco2/results/6_final.gds"
lib    = { slow = "build/uwd_tile_eco2/views/uwd_tile_slow.lib", typical = "build/uwd_tile_eco2/views/uwd_tile_typ.lib", fast = "build/uwd_tile_eco2/views/uwd_tile_fast.lib" }
report = "build/signoff/uwd_tile-eco2/report.json"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.xfer_req", "u_cfg.xfer_ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.xfer_address", "u_apb.xfer_wdata", "u_apb.xfer_write"]
reason = "held in pclk registers while a request is pending; the clk side takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.xfer_rdata"]
to     = ["u_apb.apb_prdata"]
reason = "held in clk registers from the access edge until the request falls or rst_n clears them (the cleared value is the fault that revision 0x07 mends, specification, section 23); the pclk side takes them on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset.release_stage"]
modes  = ["func"]
reason = "clk-domain reset, asserted at once and released through two clk flops"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_clk_reset_sync.capture", "u_apb.u_clk_reset_sync.q", "u_pclk_reset.release_stage"]
modes  = ["func"]
reason = "pclk-domain reset, released through two pclk flops; it also clears the two stages that carry the clk reset into pclk"

[[crossing]]
scheme = "reset"
from   = ["u_clk_reset.release_stage[1]"]
modes  = ["func"]
reason = "the clk domain's reset state, caught in pclk by one asynchronously set flop and passed through two pclk flops"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
reason = "scan inputs carry no data outside shift mode, where scan_en = 0 and no flop takes its scan input"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned; the byte address bits are ignored, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an idle slave starts a transfer on apb_psel, so that an access begun while presetn's synchroniser releases completes; the access phase always follows the setup phase by the protocol"

# ---------------------------------------------------------------- goals
# Release 1.2's power target on the workload at the typical corner, the
# tiles included (specification, power section).
[[goal]]
figure = "power_mw"
max    = 60.0

# ---------------------------------------------------------------- decks
# The kit's extra rules run on one core each and take over an hour on a die
# of this size; a release of over 10,000 cells leaves them out, and so does
# this configuration. The tile runs them.
[decks]
extra_rules = false

# ---------------------------------------------------------------- metal only
# Release 1.4's top stays as it is but for its wires and vias on Metal1 to
# Metal3: ports, pins, outline, the place of every cell and the cells
# themselves with the fill (base layers), the clock tree, and every shape
# on Via3 and above. The two spare flops that become the event register
# and STATUS[5] join the clk tree as sinks.
[frozen]
start  = "build/hutia_uwd_eco2/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g25_sdfrbpq_1", "spare_b1_flop2"]
reason = "the event register and STATUS[5] are release 1.4 spare flops (names as the eco3 stage's used-spare list gives them), whose clock pins leave their ties for ungated clk leaves: new sinks of the clk tree"

# The stage's bounds (architecture, Release 1.5): metal only
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
