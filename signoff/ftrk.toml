# stanchion-ftrk top level: implementation
include = "signoff/ftrk.limits.toml"
design = "designs/ftrk.json"

[vars]
stage = "6_final"

[files]
synth = "build/top/results/ihp-sg13g2/ftrk/base/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/ftrk/base/$stage.odb"
gds = "build/top/results/ihp-sg13g2/ftrk/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/ftrk.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/ftrk.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ftrk_lane"
lef = "build/lane/ftrk_lane.lef"
gds = "build/lane/results/ihp-sg13g2/ftrk_lane/base/6_final.gds"
lib = { slow = "build/lane/ftrk_lane_slow.lib", typical = "build/lane/ftrk_lane_typ.lib", fast = "build/lane/ftrk_lane_fast.lib" }

# Test ports and the shift mode, beside the specification's functional budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# The chip grid joins the TopMetal2 straps at their west and east ends: VSS straps
# lie every 100 um from y = 60 um and VDD straps between them (flow/top/pdn.tcl)
[power]
sources.VDD = [
  ["TopMetal2", 2.0, 110.0], ["TopMetal2", 2533.36, 110.0], ["TopMetal2", 2.0, 210.0], ["TopMetal2", 2533.36, 210.0],
  ["TopMetal2", 2.0, 310.0], ["TopMetal2", 2533.36, 310.0], ["TopMetal2", 2.0, 410.0], ["TopMetal2", 2533.36, 410.0],
  ["TopMetal2", 2.0, 510.0], ["TopMetal2", 2533.36, 510.0], ["TopMetal2", 2.0, 610.0], ["TopMetal2", 2533.36, 610.0],
  ["TopMetal2", 2.0, 710.0], ["TopMetal2", 2533.36, 710.0], ["TopMetal2", 2.0, 810.0], ["TopMetal2", 2533.36, 810.0],
  ["TopMetal2", 2.0, 910.0], ["TopMetal2", 2533.36, 910.0], ["TopMetal2", 2.0, 1010.0], ["TopMetal2", 2533.36, 1010.0],
  ["TopMetal2", 2.0, 1110.0], ["TopMetal2", 2533.36, 1110.0], ["TopMetal2", 2.0, 1210.0], ["TopMetal2", 2533.36, 1210.0],
  ["TopMetal2", 2.0, 1310.0], ["TopMetal2", 2533.36, 1310.0], ["TopMetal2", 2.0, 1410.0], ["TopMetal2", 2533.36, 1410.0],
  ["TopMetal2", 2.0, 1510.0], ["TopMetal2", 2533.36, 1510.0], ["TopMetal2", 2.0, 1610.0], ["TopMetal2", 2533.36, 1610.0],
  ["TopMetal2", 2.0, 1710.0], ["TopMetal2", 2533.36, 1710.0], ["TopMetal2", 2.0, 1810.0], ["TopMetal2", 2533.36, 1810.0],
  ["TopMetal2", 2.0, 1910.0], ["TopMetal2", 2533.36, 1910.0], ["TopMetal2", 2.0, 2010.0], ["TopMetal2", 2533.36, 2010.0],
  ["TopMetal2", 2.0, 2110.0], ["TopMetal2", 2533.36, 2110.0], ["TopMetal2", 2.0, 2210.0], ["TopMetal2", 2533.36, 2210.0],
  ["TopMetal2", 2.0, 2310.0], ["TopMetal2", 2533.36, 2310.0], ["TopMetal2", 2.0, 2410.0], ["TopMetal2", 2533.36, 2410.0],
  ["TopMetal2", 2.0, 2510.0], ["TopMetal2", 2533.36, 2510.0], ["TopMetal2", 2.0, 2610.0], ["TopMetal2", 2533.36, 2610.0],
  ["TopMetal2", 2.0, 2710.0], ["TopMetal2", 2533.36, 2710.0], ["TopMetal2", 2.0, 2810.0], ["TopMetal2", 2533.36, 2810.0],
]
sources.VSS = [
  ["TopMetal2", 2.0, 60.0], ["TopMetal2", 2533.36, 60.0], ["TopMetal2", 2.0, 160.0], ["TopMetal2", 2533.36, 160.0],
  ["TopMetal2", 2.0, 260.0], ["TopMetal2", 2533.36, 260.0], ["TopMetal2", 2.0, 360.0], ["TopMetal2", 2533.36, 360.0],
  ["TopMetal2", 2.0, 460.0], ["TopMetal2", 2533.36, 460.0], ["TopMetal2", 2.0, 560.0], ["TopMetal2", 2533.36, 560.0],
  ["TopMetal2", 2.0, 660.0], ["TopMetal2", 2533.36, 660.0], ["TopMetal2", 2.0, 760.0], ["TopMetal2", 2533.36, 760.0],
  ["TopMetal2", 2.0, 860.0], ["TopMetal2", 2533.36, 860.0], ["TopMetal2", 2.0, 960.0], ["TopMetal2", 2533.36, 960.0],
  ["TopMetal2", 2.0, 1060.0], ["TopMetal2", 2533.36, 1060.0], ["TopMetal2", 2.0, 1160.0], ["TopMetal2", 2533.36, 1160.0],
  ["TopMetal2", 2.0, 1260.0], ["TopMetal2", 2533.36, 1260.0], ["TopMetal2", 2.0, 1360.0], ["TopMetal2", 2533.36, 1360.0],
  ["TopMetal2", 2.0, 1460.0], ["TopMetal2", 2533.36, 1460.0], ["TopMetal2", 2.0, 1560.0], ["TopMetal2", 2533.36, 1560.0],
  ["TopMetal2", 2.0, 1660.0], ["TopMetal2", 2533.36, 1660.0], ["TopMetal2", 2.0, 1760.0], ["TopMetal2", 2533.36, 1760.0],
  ["TopMetal2", 2.0, 1860.0], ["TopMetal2", 2533.36, 1860.0], ["TopMetal2", 2.0, 1960.0], ["TopMetal2", 2533.36, 1960.0],
  ["TopMetal2", 2.0, 2060.0], ["TopMetal2", 2533.36, 2060.0], ["TopMetal2", 2.0, 2160.0], ["TopMetal2", 2533.36, 2160.0],
  ["TopMetal2", 2.0, 2260.0], ["TopMetal2", 2533.36, 2260.0], ["TopMetal2", 2.0, 2360.0], ["TopMetal2", 2533.36, 2360.0],
  ["TopMetal2", 2.0, 2460.0], ["TopMetal2", 2533.36, 2460.0], ["TopMetal2", 2.0, 2560.0], ["TopMetal2", 2533.36, 2560.0],
  ["TopMetal2", 2.0, 2660.0], ["TopMetal2", 2533.36, 2660.0], ["TopMetal2", 2.0, 2760.0], ["TopMetal2", 2533.36, 2760.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and are stitched after global placement, and the RTL ties the top's own scan outputs low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2", "u_ring_rst_sync.stage1", "u_ring_rst_sync.stage2"]
modes = ["func"]
reason = "each reset pin reaches only its own synchronizer in the top"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "each lane synchronizes the core reset itself, which the lane's own run checks"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pins drive every reset directly while the tester holds the clocks"

[[crossing]]
scheme = "reset"
from = ["u_ring_rst_sync.stage2"]
to = ["u_ring.u_link_ready_sync.stage1", "u_ring.u_link_ready_sync.q"]
modes = ["func"]
reason = "the released ring reset clears the ring's core-side link synchronizer, which releases on clk"

[[crossing]]
scheme = "other"
from = ["u_ring_rst_sync.stage2"]
to = ["u_lane*.cfg_rst_n"]
modes = ["func"]
reason = "each lane takes the released ring reset as a timed cfg_clk input and clears its own core-side link synchronizer with it, which the lane's own run checks"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the released core reset clears the ring's cfg_clk-side ready synchronizer, which releases on cfg_clk"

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
