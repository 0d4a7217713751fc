# Thuban-TDEC top sign-off
include = "signoff/tdec_top.limits.toml"
design = "designs/tdec_top.json"

[vars]
build = "build"

[files]
synth = "$build/tdec_top/synth/tdec_top.v"
def = "$build/tdec_top/eco/tdec_top.def"
gds = "$build/tdec_top/eco/tdec_top.gds"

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
sdc = ["constraints/tdec_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tdec_top_scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Hardened engine, four placements
# Run the engine's sign-off with build below the project's root, as [vars] gives it. The sign-off
# keeps the hashes of its inputs below the root alone, and this level finds the engine's run by the
# hash of the gds named here.
[[macro]]
name = "tdec_engine"
lef = "$build/tdec_engine/abstract/tdec_engine.lef"
gds = "$build/tdec_engine/eco/tdec_engine.gds"
lib = { slow = "$build/tdec_engine/abstract/tdec_engine_slow.lib", typical = "$build/tdec_engine/abstract/tdec_engine_typ.lib", fast = "$build/tdec_engine/abstract/tdec_engine_fast.lib" }
report = "$build/signoff/tdec_engine/report.json"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "bits 31 to 28 of the descriptor are reserved and ignored, as the interface specification states"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains; in the RTL the engines leave scan_in unread and drive scan_out low, so the top's scan pin stages pass only zeros to scan_out"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through tdec_reset_sync in their own domain, in the top and in each engine"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every clear while the clocks are held"

# The top's synchronized ring reset also drives each engine's ring_rst_n port. Inside the engine
# that port is an asynchronous reset again, released through the engine's own synchronizers; the
# engine's sign-off checks it under its reset entry. This level cannot see into the engine.
[[crossing]]
scheme = "other"
from = ["u_ring_reset_sync.sync*"]
to = ["u_engine*.ring_rst_n"]
reason = "ring_rst_n of each engine is an asynchronous reset input, re-synchronized inside the engine into ring_clk and core_clk and checked by the engine's own sign-off"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_node.request*", "*u_ring_node.ack*", "*u_ring_node.core_ready*", "*u_ring_reset_sync.sync*"]
reason = "ring node handshake: request and ring reset into core_clk, acknowledge and ready into ring_clk, each through tdec_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node.frame_head*", "*u_ring_node.frame_addr*", "*u_ring_node.frame_data*", "*u_ring_node.answer_data*", "*u_ring_node.answer_known*"]
reason = "frame and answer registers hold still from before the request is raised until the acknowledge is seen, and are read only under the synchronized request or acknowledge"

# Runs beyond the twelve that the design description holds
# The bench check runs only those twelve. Coverage and mutants count these as well.
[[extra_bench]]
top = "tdec_top_tb"
files = ["tb/tdec_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset_commit", "+test=ring_short", "+test=ring_long", "+test=clear_on_read", "+test=clear_sweep"]

# Speed grade of release 2.0, 140 MHz
[[goal]]
figure = "period_core_clk_ns"
max = 7.143
