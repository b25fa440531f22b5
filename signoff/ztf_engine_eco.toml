# ------------------------------------------------------------------
# ztf_engine_eco.toml
# Sign-off configuration of the 138 MHz ECO revision
# ------------------------------------------------------------------
include = "signoff/ztf_engine.limits.toml"
design  = "design.json"
name    = "ztf_engine_eco"

[files]
synth = "build/ztf_engine/1_synth.v"
odb   = "build/ztf_engine_eco/6_final.odb"
gds   = "build/ztf_engine_eco/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/ztf_engine.sdc"]
vars = { ZTF_CLK_PERIOD = "7.246" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ztf_engine.sdc"]

# ---------------------------------------------------------------- revision
# The ECO rounds start from the signed-off 133 MHz database and may only
# size cells and add buffers.
[frozen]
start = "build/ztf_engine/6_final.odb"
keep  = ["logic", "clock_tree", "pins", "pin_order", "outline"]
# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.apb_request", "u_regs.apb_ack"]
reason = "request and acknowledge levels of the four-phase APB handshake between pclk and clk"

[[crossing]]
scheme = "synchroniser"
from   = ["presetn"]
to     = ["u_pclk_reset.u_sync.stage_first"]
reason = "outside pin, taken at both edges by the pclk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_clk_reset.u_sync.stage_first"]
reason = "outside pin, taken at both edges by the clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_reset.u_sync.q"]
to     = ["u_apb.u_engine_reset_sync.stage_first"]
reason = "engine reset level, taken by the APB side's two pclk stages so that its state machine sees it only at pclk edges"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held stable from a pclk cycle before the request rises until the next access, and copied in clk only after the synchronized request is seen high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "loaded with the acknowledge and held until the request is seen low, and taken in pclk only after the synchronized acknowledge is seen high"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the register map ignores the byte address bits, and an access starts on apb_psel, so the access phase flag carries nothing the interface uses"
