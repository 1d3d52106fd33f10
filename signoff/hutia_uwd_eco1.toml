# ============================================================================
# hutia_uwd_eco1.toml  --  sign-off configuration of revision 0x02, the ECO
# ============================================================================

# Revision 0x02 (the energy floor) as an ECO on the routed release 1.2 top:
# the patched RTL (eco/eco1/rtl.patch) and its bench, the patched RTL's
# synthesis for equiv, and the ECO stage's routed layout. The settings of
# the top's own configuration follow, with the [frozen] comparison against
# release 1.2's final layout and the ECO's goals at the end.

include = "signoff/hutia_uwd.limits.toml"
name    = "hutia_uwd-eco1"
design  = "eco/eco1/design.json"
patience = 4

[files]
synth = "build/hutia_uwd_eco1/synth/hutia_uwd.v"
def   = "build/hutia_uwd_eco1/results/6_final.def"
gds   = "build/hutia_uwd_eco1/results/6_final.gds"

# The main bench places its accesses during and right after the resets at
# fixed registers; this bench places them at PROFp_FLOOR (Hutia-UWD
# interface, sections 5 and 7).
[[extra_bench]]
top      = "hutia_uwd_floor_tb"
files    = ["eco/eco1/hutia_uwd_floor_tb.sv"]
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

# ---------------------------------------------------------------- the ECO
# Release 1.2's pins, outline, placement and clock tree stay; integration
# balances the chip to them. The clock tree gains only the new cells'
# clock connections, each listed:
#   eco1_clkbuf_*               root and leaf buffers behind the new gates
#   *floor_gate.u_gate          the nine new clock gates, each on a band leaf
#                               net of its unit with room for a load
#   the floor registers         180 new sinks behind those gates
[frozen]
start  = "build/hutia_uwd/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_clkbuf_*",
          "u_cfg.g_profile*.u_floor_gate.u_gate", "u_sched.u_block_floor_gate.u_gate",
          "u_context.g_slot*.u_slot_floor_gate.u_gate", "u_peak.g_stage*.g_floor.u_floor_gate.u_gate",
          "u_cfg.g_profile*.floor*", "u_sched.ctx_floor*", "u_context.g_slot*.floor_value*",
          "u_peak.floor_1*", "u_peak.floor_2*"]
reason = "revision 0x02 adds the energy floor's registers, their nine clock gates and their gated trees to release 1.2's clock tree, and nothing else"

# The ECO's bounds (architecture, Release 1.3): at most 1,000 cells added,
# none removed or moved.
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
