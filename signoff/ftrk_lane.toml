# stanchion-ftrk lane: implementation
include = ["signoff/ftrk_lane.limits.toml", "signoff/ftrk_lane.coverage.toml"]
design = "designs/ftrk_lane.json"

[vars]
stage = "6_final"
# eco: the routed lane after flow/common/eco.tcl; base: the flow's own routed lane, which the ECO reads
variant = "eco"

[files]
synth = "build/lane/results/ihp-sg13g2/ftrk_lane/base/1_2_yosys.v"
odb = "build/lane/results/ihp-sg13g2/ftrk_lane/$variant/$stage.odb"
gds = "build/lane/results/ihp-sg13g2/ftrk_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lane/ftrk_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/ftrk_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# SRAMs of the top, which the bench simulates around the lane
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The lane alone, driven at its own ports: reset release, a third command offered while two are held, and a
# core reset over written rows (tests/cases/lane)
[[extra_bench]]
top = "ftrk_lane_tb"
files = ["tb/lane/ftrk_lane_tb.sv"]
plusargs = ["+seed=1"]

# Port budgets of the lane. Inputs arrive 4 ns after the clock, and outputs leave 3.5 ns
# after it, so a crossing between the top and a lane keeps at least 4 ns outside the lane.
# rin_ready leaves by 3 ns, so that the result chain between two lanes still has 1 ns of wire.
# The earliest input arrival is 0.5 ns after the mean (the released ring reset), and each
# entry below widens that for its ports: core inputs from other lanes and the fetch engine
# by 0.5 ns before it, the core scan inputs from the mean itself.
[[timing.port]]
name = "*"
input_ns = [0.5, 4.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "feat_*"
input_ns = [-0.5, 4.0]

[[timing.port]]
name = "win_*"
input_ns = [-0.5, 4.0]

[[timing.port]]
name = "rin_valid"
input_ns = [-0.5, 4.0]

[[timing.port]]
name = "rin_data*"
input_ns = [-0.5, 4.0]

[[timing.port]]
name = "rout_ready"
input_ns = [-0.5, 4.0]

[[timing.port]]
name = "test_mode"
input_ns = [-0.5, 4.0]

[[timing.port]]
name = "scan_en"
input_ns = [-0.5, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rin_ready"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "ring_*"
input_ns = [-1.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.5, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and are stitched after global placement, and the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin reaches only the lane's reset synchronizer, which releases on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, so the pin drives every core reset directly while the tester holds clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_ring.u_link_ready_sync.stage1", "u_ring.u_link_ready_sync.q"]
reason = "the released ring reset from the top also clears the ring's core-side link synchronizer, which releases on clk"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset clears the ring's cfg_clk-side ready synchronizer, which releases on cfg_clk"

# Ring transfer into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request"]
reason = "toggle that starts a ring transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "configuration word held in the shadows from the toggle until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_ack"]
reason = "toggle that acknowledges a ring transfer"

# Status copy into cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_request"]
reason = "toggle that offers a status word"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
reason = "status word held from the toggle until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_seen"]
reason = "toggle that acknowledges a status word"

# Reserved bits of the level command
[[allow]]
what = "unread_input"
names = ["feat_data[36]", "feat_data[37]", "feat_data[38]", "feat_data[39]", "feat_data[40]", "feat_data[41]", "feat_data[42]", "feat_data[43]", "feat_data[44]", "feat_data[45]", "feat_data[46]", "feat_data[47]"]
reason = "bits 47 to 36 of the level command are reserved and read as zero by the interface's definition"
