# Motmot-XEC

Motmot-XEC is the X-propagating evaluation cluster of the emulator compute chip. It evaluates the gates of an
emulated design in four-state form, so that the emulator shows the same unknowns as a four-state simulator. The
cluster (`xec_cluster`) holds eight copies of one hardened tile (`xec_tile`) with 16 evaluation lanes each, a
32-net broadcast bus between the tiles, four 256x64 SRAMs for the X plane of mapped memories, and a configuration
ring. It is built in ASAP7 for 850 MHz at SS (0.63 V, 100 C) with 5% OCV.

![routed cluster](runs/cluster-route-6.png)

The picture shows the routed cluster with each tile's own cells: the lanes as vertical slices in alternating blues,
the tile's shared logic in purple along its spine edge, the memory unit in orange between the SRAMs at the west
end, the spine in red, and the operation inputs' hold buffers in olive along the outer edges.

Release 1.0 is commit `34494e4`, built by one `make signoff` from a clean checkout (`runs/release-1.0.rst`). The
tile is signed off: SIGNOFF PASS at `xec_tile` in every mode. The design as a whole is **not signed off**. The
cluster ends SIGNOFF OPEN, 30 checks passing, with slack open on column 2's inputs in shift, a limit of the
command's port-budget reference that the project's flat timing stands in for. The project's own checks pass: flat
timing in every mode at SS and FF, the scan flush, shift-mode IR and the targets. `signoff run --release` gives
SIGNOFF PASS at the tile and SIGNOFF FAIL at the cluster, whose open row fails under the release bars. Only
SIGNOFF PASS is signed off. Every open item stands in `signoff/pending` with its figure.

Since release 1.0 the cluster's flow repairs hold at global route and by the ECO stage on extraction, not after the
clock tree (`runs/cluster-route-7.rst`, commit `6dd6dbf`). The cluster then has 6,431 hold cells instead of
8,404, with the same sign-off verdict, and the flat timing, scan flush, shift-mode IR and targets pass on it. The
make rules for the cluster's GDS and chain definition were fixed as well (commit `4676c41`). Neither change is in
a release yet.

## Targets

Figures come from release 1.0 (`34494e4`). Its netlists are identical to those of tile-route-3 and
cluster-route-6, whose records give the reports, and every figure of the release equals theirs (`runs/index.rst`
has the table of runs). "flat timing" is `make flat-timing` on the final netlists and parasitics of both levels
(flat-timing-2, repeated by the release).

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | tile +152.8 ps; cluster +48.6 ps; flat +75.9 ps at SS, +252.5 ps at FF | tile-route-3, cluster-route-6, flat-timing-2 |
| hold | 8 ps at the cluster, the tile closes with 14 ps, at SS, TT and FF | tile +1.3 ps at FF in every mode; cluster +6.1 ps at FF in func and capture; flat +6.1 ps at FF and +30.0 ps at SS in func and capture, +6.4 ps at FF in shift over all four phases; sign-off reads -267.4 ps in shift on column 2's inputs (see Open) | tile-route-3, cluster-route-6, flat-timing-2 |
| skew | 100 ps over every register of the cluster | 99.4 ps at SS and 78.3 ps at FF over the clk_core registers in func and capture; at most 86.1 ps over each phase in shift at SS | flat timing, cluster-route-6 |
| insertion delay | 595 ps from the corner pin (395 top, 200 tile) | 559.5 ps mean at SS; tile alone 189.9 ps | flat timing, tile-route-3 |
| port budgets | operations 530 ps, memory 470 ps, results 590 ps, ring 40% | met in func and capture at every corner, port registers within the clocks check's spread | cluster-route-6 |
| SLVT share | at most 28% of instances | tile 2.00%; cluster 1.91% of 219,400 placed cells, tiles included | `make targets` on tile-route-3, cluster-route-6 |
| tile utilization | 52% of the routed tile | 52.1% routed | tile-route-3 |
| outline | tile at most 7,100 um2, cluster at most 74,000 um2 | tile 102.60 x 69.12 um (7,091.7 um2); cluster 479.952 x 153.900 um (73,864.6 um2) | tile-route-3, cluster-route-6 |
| channels | at most 10 um | widest 9.720 um | `make targets` on cluster-route-6 |
| static IR drop | 3% at 1.25 times the workload: 0.4% tile, 2.0% top | tile 0.334% (VDD), 0.317% (VSS) at 9.19 mW; cluster 1.37% (VDD), 1.12% (VSS) at 93.8 mW, SRAMs at 3 mW each; in shift: tile 0.100%, cluster 0.373% | tile-route-3, cluster-route-6, `make ir-shift` |
| throughput | 8 x LANES = 128 operations per cycle | 128 (`FIGURE ops_per_cycle` of the workload run) | bench |
| tile cells | planned 24,000 | 25,383 routed, taps aside | tile-route-3 |
| top cells | planned 13,000 | 16,332 routed, taps aside, of them 8,404 hold buffers (14,360 and 6,431 in cluster-route-7) | cluster-route-6 |

The lane count is 16, the value whose placed tile comes nearest the planned 24,000 cells (`runs/lanes.rst`). The
top's own logic needs few cells (2,264 synthesized); most of its routed cells are port buffers and the short hold
delay of the operation inputs, which the plan foresaw. The scan flush passes through the 4 chains of the tile and
the 19 of the cluster (177,863 bits, no miss). The IR figures at the cluster rest on the SRAMs' 3 mW and their
typical-only timing view, and are estimates.

## RTL freeze

The RTL is frozen at commit `5354327`. Later RTL changes need a reason from a report, a review or a failing test,
and are recorded with it. Coverage of the benches is 100% of lines and of branches, the shift run included.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xec_pkg` holds `LANES` |
| `tb/` | the self-checking testbench of `xec_cluster`, the scan-phase bench, the four-state bench, the scan flush bench, simulation models of the few kit cells that the RTL instantiates |
| `model/` | the cycle-level reference model and the generator of the test cases |
| `tests/cases/` | test inputs written by the project (generated by `model/gen_cases.py`), and bad inputs for the project's checks |
| `constraints/` | SDC for `func`, `shift` and `capture` at each level, and the tile exceptions that the flat timing reads |
| `flow/` | the Tcl flow of each level: synthesis, scan swap and stitching, floorplan, power grid, placement, clock trees, routing, the ECO stage, final database, timing views; make fragments of the project's checks |
| `scripts/` | the project's own checks: floorplan and scan targets, shift-mode exception proof, four-state reset, scan phases, scan flush, flat timing, shift-mode IR, SLVT share and channels, the bump map |
| `signoff/` | sign-off configuration of both levels, with the locked limits, and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off record |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`, which is
read where it lies. The constraints source `/opt/signoff/sdc.tcl` for `at_mean_arrival`, which the port budgets
count from.

The test command is `make ci` (about 15 minutes). It runs:

- `signoff lock`, and `signoff run --only lock,design,bench,coverage,mutants` on the cluster and
  `--only lock,design,bench,mutants` on the tile (the tile is tested where it stands, as `dut.u_tile_n0`);
- the four-state reset check in Icarus (`scripts/fourstate_check.sh`) and the scan-phase check from every start
  state of the phase counter (`scripts/scan_clocks_check.sh`), each also on its bad input;
- the tile flow through placement and scan stitching, the floorplan and scan check (`scripts/check_floorplan.py`)
  and the proof of the shift-mode hold exceptions of both levels (`scripts/shift_exception_proof.py`, the
  cluster's on a cluster stitched on views of the stitched tile and followed into the tile), each also on its
  bad input;
- `signoff run --early` on the stitched tile and on the synthesized cluster, the latter with early views of the
  placed tile.

`make signoff` rebuilds both levels from a clean checkout to GDS (several hours) and runs the sign-off command and the
project's checks: `make scan-flush`, `make flat-timing`, `make ir-shift` and `make targets`. Only SIGNOFF PASS
from the command is signed off; where the command cannot judge an item (a `tool:` row in `signoff/pending`), the
project's smallest own check that covers it is named in the row. `make handoff` builds the hand-off views of both
levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, scan chain tables and
ScanDEF held to the scan flush, IR results of both modes, and a read-back of each view into the tool that uses it.

## Open

Every miss stands in `signoff/pending` with its figure. In short:

- Column 2's operation and scan inputs miss hold in shift at the cluster's sign-off (-267.4 ps at SS). Phase 2
  clocks no register at the top, and the command's `at_mean_arrival` leaves the hardened tiles' registers out of
  its mean, so their budget has no reference register and counts from the clock's source. A shift-mode exception,
  proved by `scripts/shift_exception_proof.py`, is refused by the command as a clocked port's hold cut. The row
  starts with `tool:`, and the flat timing, which counts the budget from the registers' own mean arrival and
  meets hold in every phase, stands in for it. The row was tried again in release 1.0 with signoff 1.6d, whose
  `sdc.tcl` still leaves block instances out of the mean (-267.4 ps at SS).
- The flat timing cuts the SI checks of every scan flop whose SE the mode holds at 0 (func and capture), because
  such a flop takes D alone and OpenSTA times the kit's unconditioned SI check regardless. With it the flat timing
  passes in every mode (`runs/flat-timing-2.rst`). Sign-off at the cluster met the slowest of those scan inputs
  with +52.0 ps on the tile's views where the flat timing had read -11.6 ps. The tile's views hold scalar
  constraints taken at a sharp input edge, and that input's first cell, a delay cell, takes 61.7 ps longer at the
  72 ps edge with which the top drives it, so the views can read such an input up to about 60 ps fast.
- The global-route estimate puts the top's clock tree 45 to 60 ps later than extraction at FF, by a different
  amount at each column. On cluster-route-6 the operation inputs ended 4 to 34 ps above the 6 ps hold margin
  once extracted (`runs/cluster-hold-1.rst`); cluster-route-7 was not measured so. Calibrating that estimate
  against the extraction is the next step.
- The ECO stage (`flow/NAME/eco.tcl`, `runs/tile-eco-3.rst`) steps the detailed router through an interface
  that OpenROAD does not document (`detailed_route -single_step_dr`, `drt::step_dr`). The tile's `eco.tcl` and
  `report.tcl` still read the SDC before the SPEF, so their port budgets take a reference register chosen
  without parasitics; the tile's sign-off passes regardless, and the order is to follow the cluster's with the
  next tile build.
- Mutants: 30 of 30 caught over all modules, 18 of 20 in control logic. The two survivors are clock-gate enables
  stuck on, whose registers are read only under a separate valid bit, so they change only power. The shift run
  (`+test=scan_shift`) is an extra bench, because it holds only before scan stitching: on the final netlist the
  top's registers take scan data in shift.
- The hand-off of release 1.0 (`make handoff`) is built from its own databases, and every step and read-back
  passes. Its first run failed at the IR step, because the cluster's GDS had been streamed again; the make rules
  that caused it are fixed after the release (`runs/release-1.0.rst`).
  The 36 cluster drivers without parasitics in the read-back sessions are the outputs of the clock tree's 36 dummy
  loads (`clkload0` to `clkload35`), which have no net. Each mode's SDC was read at TT by hand on the release's
  hand-off (6 sessions, all passing), and `make handoff` now reads it there too. A test tool reading the chain
  tables or ScanDEF and a comparison of LEF obstructions were not tried.
