# Thuban-TDEC decoder engine sign-off, release 1.2
include = "signoff/tdec_engine.limits.toml"
design = "$build/src/release_1_2/designs/tdec_engine.json"

[vars]
build = "build"
set = "patch"

[files]
synth = "$build/tdec_engine/synth/tdec_engine.v"
def = "$build/tdec_engine/$set/tdec_engine.def"
gds = "$build/tdec_engine/$set/tdec_engine.gds"

# Release 1.2 changes only the top, so the engine's final set is release 1.1's patch set, the same
# file (SET_tdec_engine_release_1_2 in the Makefile). The sign-off compares no layout with itself
# ("frozen.start is the final layout itself"), so the engine is judged against the base of its one
# ECO, release 1.0's ECO set, as in release 1.1.
[frozen]
start = "$build/tdec_engine/eco/tdec_engine.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*_dff*"]
reason = "the spare flip-flops of release 1.1 are new cells whose clock pins are tied low; they join no clock tree"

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

# Targets of release 1.1's ECO, which the engine of release 1.2 keeps: spare cells added, no base cell
# removed, resized or moved
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
