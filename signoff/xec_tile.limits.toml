# xec_tile: the evaluation tile, hardened once and placed eight times in xec_cluster
kind = "block"
kit = "asap7"

# ceiling at twice the planned 24,000 placed cells
cells = 48000

# 3% static drop at 1.25 times the peak workload is 2.4% at the workload's own power;
# the tile takes 0.4% of it from its M6 pins, the cluster 2.0% from the bumps
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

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

# the column's scan phase, on both clock pins in shift
[[timing.clock]]
name = "clk_scan_ph"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: the specification's 52% tile utilization on the routed tile's 3,485 um2 of
# cells and taps gives a 6,702 um2 core, and the 1.6 um core margin a 7,090 um2 die (103.2 x 68.8 um
# at 3:2); the outline is a ceiling
[[goal]]
figure = "die_area_um2"
max = 7100.0
