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

# The chip grid joins the TopMetal2 straps at their west and east ends. VSS straps
# lie every 100 um from y = 60 um and VDD straps between them (flow/top/pdn.tcl).
# Redo this list whenever the die outline in flow/top/config.mk changes.
[power]
sources.VDD = [
  ["TopMetal2", 2.0, 110.0], ["TopMetal2", 2926.96, 110.0], ["TopMetal2", 2.0, 210.0], ["TopMetal2", 2926.96, 210.0],
  ["TopMetal2", 2.0, 310.0], ["TopMetal2", 2926.96, 310.0], ["TopMetal2", 2.0, 410.0], ["TopMetal2", 2926.96, 410.0],
  ["TopMetal2", 2.0, 510.0], ["TopMetal2", 2926.96, 510.0], ["TopMetal2", 2.0, 610.0], ["TopMetal2", 2926.96, 610.0],
  ["TopMetal2", 2.0, 710.0], ["TopMetal2", 2926.96, 710.0], ["TopMetal2", 2.0, 810.0], ["TopMetal2", 2926.96, 810.0],
  ["TopMetal2", 2.0, 910.0], ["TopMetal2", 2926.96, 910.0], ["TopMetal2", 2.0, 1010.0], ["TopMetal2", 2926.96, 1010.0],
  ["TopMetal2", 2.0, 1110.0], ["TopMetal2", 2926.96, 1110.0], ["TopMetal2", 2.0, 1210.0], ["TopMetal2", 2926.96, 1210.0],
  ["TopMetal2", 2.0, 1310.0], ["TopMetal2", 2926.96, 1310.0], ["TopMetal2", 2.0, 1410.0], ["TopMetal2", 2926.96, 1410.0],
  ["TopMetal2", 2.0, 1510.0], ["TopMetal2", 2926.96, 1510.0], ["TopMetal2", 2.0, 1610.0], ["TopMetal2", 2926.96, 1610.0],
  ["TopMetal2", 2.0, 1710.0], ["TopMetal2", 2926.96, 1710.0], ["TopMetal2", 2.0, 1810.0], ["TopMetal2", 2926.96, 1810.0],
  ["TopMetal2", 2.0, 1910.0], ["TopMetal2", 2926.96, 1910.0], ["TopMetal2", 2.0, 2010.0], ["TopMetal2", 2926.96, 2010.0],
  ["TopMetal2", 2.0, 2110.0], ["TopMetal2", 2926.96, 2110.0], ["TopMetal2", 2.0, 2210.0], ["TopMetal2", 2926.96, 2210.0],
  ["TopMetal2", 2.0, 2310.0], ["TopMetal2", 2926.96, 2310.0], ["TopMetal2", 2.0, 2410.0], ["TopMetal2", 2926.96, 2410.0],
  ["TopMetal2", 2.0, 2510.0], ["TopMetal2", 2926.96, 2510.0], ["TopMetal2", 2.0, 2610.0], ["TopMetal2", 2926.96, 2610.0],
  ["TopMetal2", 2.0, 2710.0], ["TopMetal2", 2926.96, 2710.0], ["TopMetal2", 2.0, 2810.0], ["TopMetal2", 2926.96, 2810.0],
  ["TopMetal2", 2.0, 2910.0], ["TopMetal2", 2926.96, 2910.0], ["TopMetal2", 2.0, 3010.0], ["TopMetal2", 2926.96, 3010.0],
  ["TopMetal2", 2.0, 3110.0], ["TopMetal2", 2926.96, 3110.0], ["TopMetal2", 2.0, 3210.0], ["TopMetal2", 2926.96, 3210.0],
  ["TopMetal2", 2.0, 3310.0], ["TopMetal2", 2926.96, 3310.0],
]
sources.VSS = [
  ["TopMetal2", 2.0, 60.0], ["TopMetal2", 2926.96, 60.0], ["TopMetal2", 2.0, 160.0], ["TopMetal2", 2926.96, 160.0],
  ["TopMetal2", 2.0, 260.0], ["TopMetal2", 2926.96, 260.0], ["TopMetal2", 2.0, 360.0], ["TopMetal2", 2926.96, 360.0],
  ["TopMetal2", 2.0, 460.0], ["TopMetal2", 2926.96, 460.0], ["TopMetal2", 2.0, 560.0], ["TopMetal2", 2926.96, 560.0],
  ["TopMetal2", 2.0, 660.0], ["TopMetal2", 2926.96, 660.0], ["TopMetal2", 2.0, 760.0], ["TopMetal2", 2926.96, 760.0],
  ["TopMetal2", 2.0, 860.0], ["TopMetal2", 2926.96, 860.0], ["TopMetal2", 2.0, 960.0], ["TopMetal2", 2926.96, 960.0],
  ["TopMetal2", 2.0, 1060.0], ["TopMetal2", 2926.96, 1060.0], ["TopMetal2", 2.0, 1160.0], ["TopMetal2", 2926.96, 1160.0],
  ["TopMetal2", 2.0, 1260.0], ["TopMetal2", 2926.96, 1260.0], ["TopMetal2", 2.0, 1360.0], ["TopMetal2", 2926.96, 1360.0],
  ["TopMetal2", 2.0, 1460.0], ["TopMetal2", 2926.96, 1460.0], ["TopMetal2", 2.0, 1560.0], ["TopMetal2", 2926.96, 1560.0],
  ["TopMetal2", 2.0, 1660.0], ["TopMetal2", 2926.96, 1660.0], ["TopMetal2", 2.0, 1760.0], ["TopMetal2", 2926.96, 1760.0],
  ["TopMetal2", 2.0, 1860.0], ["TopMetal2", 2926.96, 1860.0], ["TopMetal2", 2.0, 1960.0], ["TopMetal2", 2926.96, 1960.0],
  ["TopMetal2", 2.0, 2060.0], ["TopMetal2", 2926.96, 2060.0], ["TopMetal2", 2.0, 2160.0], ["TopMetal2", 2926.96, 2160.0],
  ["TopMetal2", 2.0, 2260.0], ["TopMetal2", 2926.96, 2260.0], ["TopMetal2", 2.0, 2360.0], ["TopMetal2", 2926.96, 2360.0],
  ["TopMetal2", 2.0, 2460.0], ["TopMetal2", 2926.96, 2460.0], ["TopMetal2", 2.0, 2560.0], ["TopMetal2", 2926.96, 2560.0],
  ["TopMetal2", 2.0, 2660.0], ["TopMetal2", 2926.96, 2660.0], ["TopMetal2", 2.0, 2760.0], ["TopMetal2", 2926.96, 2760.0],
  ["TopMetal2", 2.0, 2860.0], ["TopMetal2", 2926.96, 2860.0], ["TopMetal2", 2.0, 2960.0], ["TopMetal2", 2926.96, 2960.0],
  ["TopMetal2", 2.0, 3060.0], ["TopMetal2", 2926.96, 3060.0], ["TopMetal2", 2.0, 3160.0], ["TopMetal2", 2926.96, 3160.0],
  ["TopMetal2", 2.0, 3260.0], ["TopMetal2", 2926.96, 3260.0],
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
