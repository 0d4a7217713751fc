# Thuban-TDEC decoder engine sign-off
include = "signoff/tdec_engine.limits.toml"
design = "designs/tdec_engine.json"

[vars]
build = "build"

[files]
synth = "$build/tdec_engine/synth/tdec_engine.v"
def = "$build/tdec_engine/eco/tdec_engine.def"
gds = "$build/tdec_engine/eco/tdec_engine.gds"

# The layout reads the kit's own LEFs, not the flow platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The kit's extra DRC rules run on one core and took 58 minutes on the engine alone (run SO1,
# which passed them). They are left out, as the sign-off's release run does for blocks of over
# 10,000 cells.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/tdec_engine_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tdec_engine_scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets, as seen from the top band
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains; the RTL leaves scan_in unread and drives scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through tdec_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every clear while the clocks are held"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_node.request*", "*u_ring_node.ack*", "*u_ring_node.core_ready*", "*u_ring_reset_sync.sync*"]
reason = "ring node handshake: request and ring reset into core_clk, acknowledge and ready into ring_clk, each through tdec_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node.frame_head*", "*u_ring_node.frame_addr*", "*u_ring_node.frame_data*", "*u_ring_node.answer_data*", "*u_ring_node.answer_known*"]
reason = "frame and answer registers hold still from before the request is raised until the acknowledge is seen, and are read only under the synchronized request or acknowledge"

# Speed grade of release 2.0, 140 MHz
[[goal]]
figure = "period_core_clk_ns"
max = 7.143
