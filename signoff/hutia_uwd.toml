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
