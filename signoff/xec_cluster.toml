include = ["signoff/xec_cluster.limits.toml", "signoff/xec_cluster.bumps.toml"]
design = "design.json"
patience = 4

# the tile's views: the routed tile's, or in CI the early views of the placed tile
[vars]
tile_views = "build/xec_tile/views"
# the build folders of both levels, which -D points at a trial's
tile_build = "build/xec_tile"
cluster_build = "build/xec_cluster"

[files]
synth = "$cluster_build/synth.v"
odb = "$cluster_build/final.odb"
gds = "$cluster_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xec_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xec_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xec_cluster/capture.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "xec_tile"
lef = "$tile_views/xec_tile.lef"
gds = "$tile_build/final.gds"
lib = { slow = "$tile_views/xec_tile_SS.lib", typical = "$tile_views/xec_tile_TT.lib", fast = "$tile_views/xec_tile_FF.lib" }

# the shift run: scan_en high, clocks parked around its changes, one phase per column. It drives the RTL's
# registers through their functional inputs in shift, which only holds before scan stitching, so it stays out
# of the gate-level runs.
[[extra_bench]]
top = "xec_cluster_tb"
files = ["tb/xec_cluster_tb.sv"]
plusargs = ["+test=scan_shift"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# the bump map is written from the power grid; the committed copy must equal the one just built
[[rebuilt]]
committed = "signoff/xec_cluster.bumps.toml"
built = "$cluster_build/bumps.toml"

# port drivers and loads; the budgets of func and capture are the locked ones, shift takes them too
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# power over the sustained window of the workload run, every lane issuing
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# clock-domain crossings of the top
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_ring_n"]
reason = "in test mode the reset pins bypass their synchronizers and reach the reset pipelines directly; the tester holds them static while capture clocks run"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.u_first", "u_reset_core.u_second"]
reason = "the core reset synchronizer: asserted asynchronously, released through two clk_core flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_reset_ring.u_first", "u_reset_ring.u_second"]
reason = "the ring reset synchronizer: asserted asynchronously, released through two clk_ring flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top.u_update_sync.d"]
reason = "ring_update, registered on clk_ring, is synchronized once into clk_core, and the copy strobe follows from it"

[[crossing]]
scheme = "other"
from = ["u_tile_n*.scan_out", "u_tile_s*.scan_out", "u_ring_top.chain_in"]
reason = "scan chain joins and scan outputs: data moves on them in shift alone, where both ends take the column's phase; with scan_en low no register selects them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the core-clocked part of the west end chain and its ring-clocked registers"
