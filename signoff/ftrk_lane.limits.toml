# stanchion-ftrk lane: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# Planned size, corrected to the first synthesis at two warp pixels per cycle
cells = 29000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at 52% lane utilization on the final layout, stated at RTL freeze (1,164.22 x 1,160.54 um), within 2%
[[goal]]
figure = "die_area_um2"
min = 1324000
max = 1378000
