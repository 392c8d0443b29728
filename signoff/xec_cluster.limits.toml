# xec_cluster: eight xec_tile, the top logic and four 256x64 SRAMs
kind = "block"
kit = "asap7"

# ceiling at twice the planned 13,000 placed cells of the top's own logic
cells = 26000

# 3% static drop at 1.25 times the peak workload is 2.4% at the workload's own power;
# the cluster takes 2.0% of it from the bumps, the tile 0.4% from its M6 pins
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_scan"
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# four phases of clk_scan, a quarter period apart, one per tile column
[[timing.clock]]
name = "clk_scan_ph*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "op_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "mem_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "res_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# sustained workload: every lane of every tile issues each cycle
[[goal]]
figure = "bench_ops_per_cycle"

[[goal]]
figure = "ops_per_lane_slot"
value = "bench_ops_per_cycle / (8 * bench_lanes)"
min = 1.0

# outline at RTL freeze: four 103.2 um tile columns with the 69.7 um of west end, column gaps and east
# margin, by two 68.8 um tile rows with the 15.7 um of spine and outer strips (482.5 x 153.3 um)
[[goal]]
figure = "die_area_um2"
max = 74000.0
