# stanchion-ftrk top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# Planned size, corrected to the first synthesis at two warp pixels per cycle
cells = 62000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_track_cycles"
max = 90000

[[goal]]
figure = "bench_feature_cycles"
max = 2800

[[goal]]
figure = "bench_iteration_overhead_cycles"
max = 32

# Outline at 52% lane utilization on the final layout, stated at RTL freeze (2,862.68 x 3,254.74 um), within 2%
[[goal]]
figure = "die_area_um2"
min = 9131000
max = 9504000
