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

# Port budgets, the top's least share of each path
# Both modes share a split, except the resets, which have input delays in scan shift alone. A table
# holds a whole bus, so scan_in and scan_out carry the core_clk chains' figures, and the constraints
# give bit 4, the ring_clk chain passed from the top's pins, 8.6 ns.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "disp_*"
input_ns = [-0.05, 4.3]
output_ns = [-0.1, 4.3]

[[timing.port]]
name = "res_*"
input_ns = [-0.05, 4.3]
output_ns = [-0.1, 4.3]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.05, 22.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.1, 22.0]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.05, 2.4]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.1, 2.6]

[[timing.port]]
name = "core_rst_n"
modes = ["scan_shift"]
input_ns = [-0.05, 8.6]

[[timing.port]]
name = "ring_rst_n"
modes = ["scan_shift"]
input_ns = [0.0, 8.6]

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
